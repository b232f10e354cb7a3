Second make signoff from a clean checkout
=========================================

``make signoff`` ran from a clean checkout of commit 5359a7e, the frozen RTL with the top's
sign-off fixes (08d3e8c, e2f945b) and the locked limits' new die area goal. It built partition
run 14 and top run 16 and gave **SIGNOFF PASS at both levels**, so the top's fixes, first seen on
top run 15 in the working copy, close from committed files. The own checks failed on flat timing
and on the frozen band plan's image check.

The run's parent ``make`` was stopped by mistake while the top's ECO rounds ran. Those rounds
went on to the end, and the later steps ran by a script with the recipe of that commit's
``scripts/checks.mk``, in the same order and with the same arguments. The whole run took about
2 h 30 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``brc_band`` (partition run 14)
     - ``brc_top`` (top run 16)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS
     - +10.6 ps (``cfg_nco_freq[9]``)
     - +11.2 ps
   * - hold at FF
     - +9.9 ps
     - +5.9 ps (``band2_i[3]`` to ``u_band2/in_i[3]``)
   * - clock-pin slew at TT
     - 55.6 ps
     - 34.4 ps
   * - port skew at SS, ``clk``
     - within its limit
     - 37.4 ps against 44.4 ps
   * - IR drop, worst rail
     - 0.33%
     - 1.14% (VSS)
   * - power
     - 41.55 mW
     - 173.1 mW

Partition run 14 differs from run 12 by the ECO's locking of unchanged cells (e2f945b), so its
setup is 1.1 ps better.

Own checks
----------

::

   PASS scan-shift
   FAIL flat-timing
   PASS check-floorplan
   PASS xcheck
   FAIL check-images

Flat timing kept every slack positive but missed two shares, as on top run 15. Worst per group
and orientation at SS, from ``flat_timing.tcl``::

   group              or  setup  top/budget  partition/budget  hold  hold top  hold partition
   band input         R0  129.8  32.0        97.3              60.5  -8.3      64.4
   band input         MY  127.3  35.9        90.5              58.2  -8.1      63.0
   spine to partition R0  188.5  155.1       -12.8             131.2 37.8      79.6
   spine to partition MY  186.8  153.6       -11.0             123.8 41.1      78.6

and at FF the band inputs' top hold share was -5.3 ps (R0) and -5.1 ps (MY). The partition side
of ``cfg_nco_freq``, ``cfg_nco_phase`` and ``phase_corr`` took up to 234.8 ps against 222 ps.
Both have their fixes in commit 35bf232: the budget states each port's driver and load, which
both levels now time with (the top drove these pins from INVx1 cells, with ramps up to 326 ps,
where the partition was timed with a BUFx4 at its pin), and the north row's band inputs get a
second buffer in the port strip.

The image check ran the frozen band plan's model and failed as before (-4.8 dBc at 2225 MHz).
The revised band plan (band_plan_revision) is its fix.
