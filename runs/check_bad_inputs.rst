Own checks on bad inputs
========================

The project's two checks of the flow were each run once on an input that must fail.

SLVT share
----------

``scripts/vt_share.tcl`` counts cells by threshold voltage in a netlist or a database and fails
above 28% SLVT. The test netlist has three SLVT cells in five::

   $ tclsh scripts/vt_share.tcl tests/cases/slvt_heavy.v 0.28
   vt_share: tests/cases/slvt_heavy.v cells 5, LVT 1, RVT 1, SLVT 3 (60.0%, limit 28%)
   vt_share: FAIL

The exit code was 1, from tclsh and from openroad alike. The same check later stopped the
partition's own synthesis once, at 28.6% (band_synth_slvt).

Floorplan and scan
------------------

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan, the scan chains and the
flow's routing layers. ``tests/cases/rotate_bank.tcl`` writes a copy of the placed partition with
its first bank turned back to R0, so that its pins face the west edge::

   ok   bank_count                   2 banks
   FAIL bank_orientation             R0 MY (MY puts the pins towards the logic)
   FAIL bank_west_edge               banks flush with the west edge
   FAIL bank_keepout                 1462 cells within 1.62 um of a bank
   ...
   check_floorplan: FAIL (3)

The exit code was 1. The same check passed on the placed partition and the placed top, and it
also failed once when the flow's settings were missing from the environment (can't read
``::env(SIGNAL_LAYERS_BAND)``), which is how a check that can't run must end.

Four-state reset check
----------------------

``scripts/xcheck.sh`` simulates ``brc_top`` in Icarus from an unknown state through both resets
and fails on an unknown control output. On a copy of the RTL whose ``sum_valid`` register only
holds its value, it failed as it must::

   XCHECK unknown control output at cycle 153: sum_valid=x awready=0 wready=0 bvalid=0 bresp=00 arready=0 rvalid=0 rresp=00
   XCHECK FAIL 449

The script's exit code was 1. On the RTL it prints ``XCHECK PASS`` in 20 s.
