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

SLVT share of the final netlists
--------------------------------

``make vt-share`` counts the cells of each level's final netlist by flavour and fails where the
SLVT share exceeds ``SLVT_SHARE_MAX``. On the final netlists of partition run 19 and top run 25
it passed at the limit of 28%, and with the limit set to 1% on the make command line it failed
on the top, as it must::

   vt_share: .../brc_band/eco/final.v cells 43884, LVT 11685, RVT 32090, SLVT 109 (0.2%, limit 1%)
   vt_share: PASS
   vt_share: .../brc_top/eco/final.v cells 24948, LVT 9494, RVT 15033, SLVT 421 (1.7%, limit 1%)
   vt_share: FAIL

The target's exit code was 2. Before this change the script counted no cell in a netlist that
OpenROAD writes, and said so (``vt_share: FAIL, no ASAP7 cells found``).

Power by group
--------------

``scripts/power_groups.py`` prints sign-off's power groups from each level's report. On a report
without power figures (``{}``) it stopped with ``power_groups: /tmp/bad.json has no power figure
clock_power_mw`` and exit code 1.

Cells by unit
-------------

``make unit-cells`` synthesizes each level again with its units kept. With
``SYNTH_FULL_ADDER=FAx9_ASAP7_75t_L``, a cell that the libraries lack, it stopped with exit code
1 (``Module `\FAx9_ASAP7_75t_L' referenced in module ... is not part of the design``), and with
``DESIGN=brc_nowhere`` it stopped at elaboration (``'brc_nowhere' is not a valid top-level
module``). Its check that the units add up to the design was seen to fail only on a small test
design with one module instantiated twice, and its check for an empty unit has not failed yet.

Views read-back
---------------

``make views-readback`` reads the hand-off views back in OpenSTA. On a copy of release 1.0's views
without ``brc_top_slow.spef`` it printed ``views_readback: missing in ...: brc_top_slow.spef`` and
``views_readback: FAIL``, and on a copy whose ``brc_top_slow.lib`` lacks the ``sum_data[0]`` arc it
printed ``views_readback: FAIL no clk to sum_data[0] arc in brc_top_slow.lib``. Both ended with
exit code 1.

Scan shift with a bank gate
---------------------------

``tests/cases/scan_break.tcl`` with ``BREAK=gate`` leaves the ``SE`` pin of one clock gate open.
Release 1.2's bank gates sort first by name and clock only their macros, so the case now opens
the first gate whose ``GCLK`` reaches a scan flop. On partition run 30's placed database it
chose the capture's gate::

   left SE of u_capture\/u_gate\/u_icg open

``make scan-shift`` on that copy and a placed top then failed as it must, on the partition's
chain 4 and the four top chains that pass through it::

   FAIL chain  4: 528 flops, true; no pattern returned; 528 flops; simulation: pattern never returned
   ...
   scan_shift: FAIL

The target's exit code was 2.

Setup floor of the finished top
-------------------------------

The top's last ECO round repairs hold at FF alone, so ``flow/final.tcl`` times the finished top
at SS and fails below ``SETUP_FLOOR`` (the flow's setup margin, 10 ps). Run on release 1.1's
finished top (top run 36) with a floor of 20 ps, it stopped and removed its database::

   Error: final.tcl, 50 final: setup WNS 12.8 ps at the slow corner is below the floor of 20 ps

The exit code of make was 2. The 12.8 ps equals sign-off's setup slack of that build.

Bank report
-----------

``make bank-report`` stops where sign-off's instance power is missing or has no ``instance`` and
``total_w`` columns (``bank_report: /tmp/bad.tsv has no instance and total_w columns``), with
exit code 2 from make both times.
