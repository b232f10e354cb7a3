The north row's hold share and the partition pins' ramps
========================================================

Two top builds in the working copy on partition run 16 tried the two fixes of this record, and
three clean checkouts ran ``make signoff``: the state before them, each fix, and both.

Top run 21: three delay buffers on the north row's band inputs
--------------------------------------------------------------

Commit 1f5e892 puts a chain of three ``BUFx2_ASAP7_75t_L`` in the port strip behind the port
buffer of each band input of the north row, where top run 20 had one. Top run 21 is top run 20
again from its globally placed database with that placement step, on partition run 16, through
the three ECO rounds.

Flat timing (``make flat-timing``, extracted parasitics, propagated clocks) passed at both
corners. The top's hold share of the north row's band inputs rose from -4.6 ps to +15.1 ps at FF
and from -1.2 ps to +32.8 ps at SS, and its setup share there is 507.2 ps of 550 ps at SS. The
means of the partitions' register clocks moved by less than 0.5 ps from top run 20. Worst per
group and orientation::

   corner  group              or   setup  top    partition  hold   top hold  partition hold  ramp
   SS      band input         R0   114.5   18.2   96.3       99.4   28.7      65.4             55.4
   SS      band input         MY   127.5   24.2  101.4       99.1   27.5      65.2             67.6
   FF      band input         R0   276.8   75.2  201.6       34.1   15.1      18.4            127.4
   FF      band input         MY   284.7   78.6  204.6       34.0   15.2      18.3            135.2

Sign-off of the top passed every item but two: the ramp at one partition pin, and the record,
since the run was not made with ``--record``::

   fail slew/func/SS: 1 pins over; worst u_band1/cfg_tone_upper[10] 0.03557 ns (at most 0.0347)
   fail cell_area_um2: 3665.9, recorded as 3549.4 (within 71)

Setup was +12.4 ps (func, SS), hold +4.5 ps (func, FF), port skew 24.7 ps (clk, SS), clock slew
35.6 ps (TT) and IR drop 1.16%. The last ECO round had put a ``BUFx4f_ASAP7_75t_L`` repeater on
that net beside its driver in the channel between the rows, 34 um from the pin, and the wire
below it took the ramp from 27.3 ps at the repeater to 35.6 ps at the pin. It is the fourth build
in which one partition pin missed this limit (top runs 17, 19 and 21; top run 20 met it).

Top run 22: a buffer at every spine-side partition pin
------------------------------------------------------

The partition is timed with a ``BUFx4_ASAP7_75t_L`` behind 10 fF on each spine-side input, and
its views carry the ramp that this gives at SS (34 to 36 ps) as each pin's limit. Commit 01d4a47
gives each such input that switches a ``BUFx4_ASAP7_75t_L`` of its own at the top's placement,
one micron outside the partition's edge next to the pin: 544 buffers, each within 3.2 um of its
pin after legalization. Slew repairs at placement fell from 180 nets to 43. Top run 22 is top
run 21 again from its globally placed database with both placement changes, on partition run 16.

Sign-off of the top passed every item of the design; it failed only the record, as top run 21
did. The worst partition pin's ramp is 21.0 ps at SS against 34.4 ps (``u_band0/cfg_nco_freq[26]``),
setup +5.8 ps (func, SS), hold +7.6 ps (func, FF), port skew 24.9 ps (clk, SS), clock slew
30.4 ps and IR drop 1.16%, with 3,706 um2 of cells against top run 21's 3,666. Flat timing passed
at both corners. Worst per group and orientation::

   corner  group              or   setup  top    partition  hold   top hold  partition hold  ramp
   SS      band input         R0   115.5   18.3   97.2      101.3   27.9      66.4             55.3
   SS      band input         MY   128.1   24.2  101.7       99.4   27.5      66.0             67.6
   SS      spine to partition R0   247.6  197.7   49.2      179.9   98.9      53.4             18.9
   SS      spine to partition MY   225.5  175.6   49.1      154.3   67.9      53.5             18.8
   SS      partition to spine R0   592.2  563.8   15.1       35.9   35.9      60.5             -
   SS      partition to spine MY   599.0  568.8   15.6       31.0   31.0      60.1             -
   FF      band input         R0   278.7   76.5  202.2       36.5   16.4      19.1            127.6
   FF      band input         MY   286.3   79.8  205.2       35.4   15.9      19.0            135.2
   FF      spine to partition R0   556.3  418.1  134.7       74.6   45.0      20.7             28.7
   FF      spine to partition MY   541.5  403.3  134.7       50.2   23.7      20.7             28.7
   FF      partition to spine R0   707.3  588.9  113.1       23.3   23.3      29.0             -
   FF      partition to spine MY   711.1  590.0  113.3       17.6   17.6      28.8             -

Setup and hold are the crossing's slack, the next columns each level's slack against its
share, and the last the ramp's slack against its budget at the partition pin.

Commit c15acb8: partition run 17, top run 23
--------------------------------------------

``make signoff`` from a clean checkout of c15acb8, the state before both fixes (3 h 19 min at
four threads). ``brc_band`` and ``brc_top`` both gave SIGNOFF PASS, and scan shift, floorplan,
four-state and image checks passed. Partition run 17 repeats partition run 16's figures exactly
(setup +5.8 ps, hold +10.6 ps, clock slew 59.7 ps, IR drop 0.35%). The top gave setup +12.0 ps,
hold +4.9 ps, port skew 25.1 ps (clk, SS), clock slew 32.5 ps and IR drop 1.16%. Flat timing
failed on the north row's band inputs alone, as on top run 20: the top's hold share there was
-4.5 ps at FF and -2.2 ps at SS.

Commit 1f5e892: partition run 18, top run 24
--------------------------------------------

``make signoff`` from a clean checkout of 1f5e892 (3 h 20 min). Partition run 18 repeats run 17.
Top run 24 repeats top run 21's figures to the digit: flat timing passed, and sign-off of the
top failed on the ramp at ``u_band1/cfg_tone_upper[10]`` alone (35.6 ps against 34.7 ps). Every
own check passed.

Commit 01d4a47: partition run 19, top run 25
--------------------------------------------

``make signoff`` from a clean checkout of 01d4a47 (3 h 5 min at four threads for the flow and
eight for sign-off). Every step passed::

   PASS band-eco PASS signoff-brc_band PASS top-eco PASS views PASS signoff-brc_top
   PASS scan-shift PASS flat-timing PASS check-floorplan PASS xcheck PASS check-images
   SIGNOFF PASS brc_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS brc_top: 30 passed; not applicable: frozen, antenna, faults, record

Partition run 19 repeats partition run 16 (its final database is the same file). Top run 25
repeats top run 22: sign-off's figures and its setup and hold reports are the same, and so are
both flat timing logs. The worst partition pin's ramp is 21.0 ps against 34.4 ps at SS. Scan
shift moved a pattern through the 16 top chains (1,666 shift cycles) and the 8 partition chains.
``runs/signoff.csv`` holds this run's figures, which ``--record`` wrote.

Sign-off with ``--release`` on the same databases:

::

   SIGNOFF PASS brc_band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brc_top: 31 passed; not applicable: frozen, antenna, faults

Both ran from the same checkout, whose pending list still held the flat timing row that this
build closed. That row's key is the project's own, and sign-off does not read it.
