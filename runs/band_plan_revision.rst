Band plan revision, first partition build
=========================================

The revised band plan (commit 69fb7af) gives ``brc_halfband`` a shift setting of none, so that
the band centres fall at multiples of Fs/16. It is an RTL change after freeze, made for the
design review's case R2-1 and for ``model/check_images.py``, which failed on the frozen band
plan with a spur of -4.8 dBc at 2225 MHz.

Model and bench
---------------

``model/check_images.py`` passes on the revised plan at ``HB1_TAPS = 11``: 187 tones over the
covered span (262.5 MHz to 2.55 GHz) with every band's input on the stated mask, worst image
-44.5 dBc (a 1612.5 MHz tone, spur at 487.5 MHz). It failed, as it must, on the old shift table
(176 checks over the limit), with the mask left off (204) and with the old overlap targets (56).
The sign-off ``bench``, ``coverage`` and ``mutants`` passed at both levels on the new RTL. The
band level left six survivors: one was killed by the new partition bench (a tone transfer added
in block cycle 266, which no top-level port shows) and five are shown equivalent in the
testbench notes.

Partition run 13
----------------

Partition run 13 built the new RTL in the working copy, to its ECO round. Synthesis gave 42,741
cells against 42,330 for the frozen RTL, most of it a different mapping of unchanged logic, and
the fixed outline holds the scan netlist and banks at 54.3%. Part of its flow read the port
constraints while they were being changed, so its timing is not that of any commit, and it was
not recorded in the run table. What it decided:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - global route, repaired (SS / FF)
     - -19.7
     - -123.7
     - +12.0 (FF)
   * - final, extracted
     - -3.3
     - -8.5
     - +6.2 (FF)
   * - ECO, extracted
     - +9.9
     - 0.0
     - +9.1 (FF)

Its sign-off run passed every timing, layout and power item but one::

   fail slew/func/TT: 60.089 ps (at most 60), u_correlator/count[0]$_SDFF_PN0_/CLK; 1 of 4230 pins over

The leaf net behind the correlator's pipeline clock gate had 11 registers spread over
87 x 66 um on one BUFx12. The tree builder clusters a gated branch's few registers onto one
leaf however far apart they lie. The partition's tree now splits or relays such nets after the
tree, as the top's does (commit 11f142d); on this database it split three nets.

Equivalence and the synthesized netlist's gate simulation failed in the same run only because it
was started without ``-D build=``, so it compared the new layout with the frozen RTL's netlist.
Run again with the partition's own netlist, equivalence passed (6 of 6 items).
