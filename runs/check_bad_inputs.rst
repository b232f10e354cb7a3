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
