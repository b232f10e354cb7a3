make signoff on the revised band plan
=====================================

Two clean checkouts of the revised band plan ran ``make signoff``, and a top was built on the
last one's partition in the working copy. None signed the block off.

Commit 11f142d: partition run 15, top run 17
--------------------------------------------

The partition failed one item, on the register that partition run 13 had shown::

   fail slew/func/TT: 60.169 ps (at most 60), u_correlator/count[0]$_SDFF_PN0_/CLK; 1 of 4230 pins over

The split of long leaf nets (11f142d) did not reach it. The register hangs on a trunk net of the
correlator's pipeline clock, 46 um from the trunk's BUFx12, beside eight leaf buffers, and the
split leaves trunk nets to the builder. Commit d3acdde gives such registers a relay beside them;
clock gates keep their place, since the builder balanced the branch behind each.

The top passed setup (+9.6 ps at SS), hold (+7.0 ps at FF), port skew (25.1 ps), clock slew
(35.8 ps), IR drop (1.15%), DRC, LVS, equivalence and gate simulation, and failed::

   fail doc/pin_orders.rst: differs from build/views/pin_orders.rst
   fail slew/func/SS: 1 pins over; worst u_band1/cfg_nco_freq[17] 0.03599 ns (at most 0.0345)
   fail brc_band: build/signoff/brc_band/report.json says FAIL
   fail die_area_um2: 61817 (at most 61771)

* The die was 0.192 um wider than the outline. The spine's east column is rounded up to the
  0.192 um grid, and 140.736 / 0.192 came out a hair above 733 in floating point. The pin order
  tables then moved with the east column. Commit d699a1f rounds with a small allowance.
* The partition pins' ramp limits, which the revised views carry (34 to 36 ps at SS), were met at
  the start of the last ECO round but for eight pins behind the fast round's hold buffers. The
  round repaired those, and one other pin came out at 36.0 ps after routing, since the round sizes
  new wires by wire load models with a 10% margin. The top's ECO round now keeps 25%.

Own checks on top run 17: scan shift PASS (16 chains), floorplan PASS, four-state PASS, image
check PASS. Flat timing passed at SS, where the stated drivers and loads close finding F1: the
partition side of the spine inputs now leaves at least 45.5 ps of its 222 ps share. At FF the
north row's band inputs still miss their top hold share by 0.2 to 2.1 ps, although the second
port buffer moved them from -5.3 ps (top run 16). Worst per group and orientation::

   corner  group              or   setup  top    partition  hold   top hold  partition hold  ramp
   SS      band input         R0   121.8   21.5  100.3       72.6    3.5      66.6            52.4
   SS      band input         MY   158.8   39.7  103.8       70.7    1.8      66.6           112.6
   SS      spine to partition R0   304.7  252.2   47.9      133.6   58.9      55.2             3.9
   SS      spine to partition MY   302.9  234.0   45.5      164.1   78.1      55.0             9.5
   SS      partition to spine R0   592.6  571.2   16.1       43.8   43.8      60.6             -
   SS      partition to spine MY   594.9  570.9   18.1       48.5   48.5      61.4             -
   FF      band input         R0   281.0   77.0  204.0       20.4   -0.4      19.2           123.2
   FF      band input         MY   301.8   86.5  208.9       18.5   -2.1      19.1           167.8
   FF      spine to partition R0   586.5  445.5  133.6       60.0   33.3      20.6            14.1
   FF      spine to partition MY   579.5  443.6  133.8       66.3   40.1      20.3            13.9
   FF      partition to spine R0   711.3  593.0  114.2       17.8   17.8      29.4             -
   FF      partition to spine MY   711.5  593.0  114.7       23.6   23.6      29.6             -

Setup and hold are the crossing's slack, the next columns each level's slack against its
share, and the last the ramp's slack against its budget at the partition pin.

Commit d3acdde: partition run 16
--------------------------------

Partition run 16 gave SIGNOFF PASS (setup +5.8 ps at SS, hold +10.6 ps at FF, clock slew 59.7 ps
at TT, IR drop 0.35%, 42.25 mW), and ``signoff run --release`` on it passed too (29 items). Its
top was stopped once top run 17 had shown the die fault, which it shared.

Commit d699a1f: top run 19
--------------------------

Top run 19 was built in the working copy from commit d699a1f on partition run 16's views (the
clean run of that commit gave the same partition, with every sign-off figure equal, and had not
reached its top when this was written). Its sign-off passed 29 items: setup +11.8 ps at SS, hold
+5.8 ps (func) and +5.4 ps (shift) at FF, port skew 24.9 ps, clock slew 32.2 ps, IR drop 1.16%,
176.3 mW, the die area goal (61,771 um2) and the rebuilt pin orders. It failed::

   fail slew/func/SS: 1 pins over; worst u_band1/cfg_tone_upper[10] 0.04353 ns (at most 0.0347)
   fail cell_area_um2: 3655.3, recorded as 3549.4 (within 71)

The second line only compares with runs/signoff.csv, which this run, made without
``--record``, did not write. The first is the ramp limit again, now 8.8 ps over, on a net that
was clean when the last ECO round started. That round's slew repair put a wire repeater
(``wire7251``, BUFx2 in SLVT) between the spine's BUFx24 and the partition pin, sized by wire
load models, since the incremental global route gives the repair no parasitics of its own. The
25% margin does not reach such a net. The next fix must judge the ECO's new nets on routed
parasitics, or keep weak repeaters off partition pins.

Flat timing, worst per group and orientation::

   corner  group              or   setup  top    partition  hold   top hold  partition hold  ramp
   SS      band input         R0   116.3   19.2   96.6       63.9   -1.1      64.8            57.7
   SS      band input         MY   127.3   24.6  100.1       64.0   -1.2      64.9            68.4
   SS      spine to partition R0   290.7  240.8   47.5      161.6   71.6      55.2            -3.8
   SS      spine to partition MY   242.7  193.5   49.2      123.7   50.5      54.4            11.5
   SS      partition to spine R0   590.8  568.0   14.3       34.9   34.9      59.7             -
   SS      partition to spine MY   597.6  568.1   15.0       34.9   34.9      59.3             -
   FF      band input         R0   277.3   75.7  201.6       13.8   -4.4      18.1           127.7
   FF      band input         MY   284.6   78.8  204.6       13.9   -4.4      18.2           135.5
   FF      spine to partition R0   576.7  438.5  135.0       65.2   33.1      21.8            15.0
   FF      spine to partition MY   547.9  410.2  135.0       33.5   11.2      21.4            25.4
   FF      partition to spine R0   706.2  590.5  112.4       17.6   17.6      28.2             -
   FF      partition to spine MY   709.7  588.2  112.7       21.1   21.1      28.2             -

The partition side of every spine input stays at least 47.5 ps inside its share, so F1 holds on
a second build. The north row's top hold share moved the other way from top run 17 (-4.4 ps at
FF against -2.1), so one buffer in the strip is not a margin that survives a rebuild. Scan shift
passed through all 16 chains.

Top run 20: the last ECO round again
------------------------------------

Top run 20 repeats top run 19's last slow ECO round, fill and final stages on run 19's database,
with BUFx2 and BUFx3 kept out of that round's slew repair at the top (commit 51b9611). The round
found the same 13 slew violations and inserted 15 buffers, and every partition pin then met its
ramp limit: sign-off's electrical check passed, and flat timing's ramp column is positive
everywhere (9.7 ps worst at SS). Setup stayed at +11.8 ps at SS. The first ECO round, which also
repairs slew, has not run with the change; a clean ``make signoff`` of 51b9611 will.

Its sign-off run, made before the pending row was dropped and without ``--record``, passed 29
items (setup +11.8 ps, hold +5.8 ps in ``func`` and +6.2 ps in shift at FF, port skew 24.9 ps,
clock slew 32.2 ps, IR drop 1.16%, DRC, LVS, equivalence, gate simulation, the die area goal and
the rebuilt pin orders) and failed only on those two::

   fail pending/*: nothing fails under the pending row brc_top:electrical: remove the row
   fail cell_area_um2: 3655.9, recorded as 3549.4 (within 71)

Flat timing on top run 20 fails only on the north row's top hold share, -1.2 ps at SS and
-4.6 ps at FF.
