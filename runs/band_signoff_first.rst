First sign-off run of the partition
===================================

The whole check list ran on partition run 11 before its ECO round, from its synthesized netlist,
final database and GDS (``signoff run signoff/brc_band.toml -j 4`` with the run's folder given by
``-D``). It took 14 minutes on four cores::

   FAIL  slack        35 of 36 items passed, 418 s
           fail setup/func/SS: -0.020468 ns (at least 0), u_nco/phase[22]$_DFF_P_/QN to u_nco/u_rotator/cosine[6]$_DFF_P_/D; 3 of 8533 endpoints miss, by 0.03548 ns in all
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for brc_band: run once with --record, and commit it
   SIGNOFF FAIL brc_band (not signed off): 26 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Sign-off read the same worst setup and hold slack as the flow's final session (-20.468 ps at SS,
+7.865 ps at FF), so the flow's extraction and its two-corner session agree with sign-off's one
corner a session here.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Note
   * - lock, placement, size, structure, grid, design, crossings, equiv, lvs, routing, macros
     - pass
     - lvs traces metal and vias to the cells' pins only, and the banks are black boxes
   * - electrical, parasitics, corners, clocks, sdc, exceptions, constrained
     - pass
     - clock slew 55.6 ps (limit 60), skew 64.2 ps, port skew 37.1 ps, latency 243.8 ps
   * - slack
     - fail
     - setup -20.5 ps at SS, three endpoints in the NCO; hold +7.9 ps at FF
   * - coverage, bench, rtl, gatesim, mutants
     - pass
     - tested through the top's testbench as ``u_band0`` to ``u_band3``
   * - power, ir
     - pass
     - 41.5 mW with both banks at 3 mW, drop 2.26 mV (0.32%, limit 1.5%)
   * - drc
     - pass
     - no marker outside the 12 rules that stock blocks break (9,520 markers there), on 36 of 144
       windows
   * - record
     - error
     - no row for the partition in ``runs/signoff.csv`` yet
   * - frozen, antenna, rebuilt, levels, goals, faults
     - not applicable
     -

Other figures: 42,330 cells at synthesis, 43,306 placed cells, 6,316.5 um2 of cell area in a core
of 12,725.2 um2 (55.5%), 190,507 um of signal wire and 403,470 vias.

The ECO round mended the slack (band_eco_first). Unchecked in this run: the DRC windows that were
not drawn, the banks' own layout (fakeram has none), and the partition's timing inside the top,
which only flat timing shows.

After the ECO
-------------

The same check list, run with ``--record`` on the ECO's result (``-D layout=`` its folder), passed
every check in 13.5 minutes, and its figures are now the partition's row in ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed, 307 s
   PASS  drc          3 of 3 items passed, 741 s
   SIGNOFF PASS brc_band: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - setup slack at SS (ps)
     - -20.5
     - +9.5
   * - hold slack at FF (ps)
     - +7.9
     - +9.9
   * - hold slack at SS (ps)
     - +26.2
     - +29.0
   * - clock slew (ps), skew (ps), port skew (ps)
     - 55.6, 64.2, 37.1
     - 55.6, 64.2, 37.3
   * - IR drop
     - 2.26 mV (0.32%)
     - 2.29 mV (0.33%)
   * - power (mW)
     - 41.5
     - 41.6
   * - DRC markers outside the stock rules, router violations
     - 0, 0
     - 0, 0
   * - placed cells, cell area (um2)
     - 43,306, 6,316.5
     - 43,366, 6,320.9

Both runs are of partition run 11, built with the flow's make targets in a build folder of its
own and given to the configuration by ``-D build=`` and ``-D layout=``. The views that the top
reads were written before the ECO.
