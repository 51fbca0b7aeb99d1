Releases: reproduced sign-off and release bars
==============================================

Release 1.8
-----------

Release 1.8 adds the compact derivative ``dfe_c`` (``compact.rst``). We
cloned commit 4af9155 into a fresh folder, with ``build/`` an empty link
to a cache folder, and ran ``make signoff MACRO=dfe_c
SIGNOFF_ARGS=--release`` with ``SIGNOFF_JOBS=4`` and ``TOOL_THREADS=4``,
then ``make release MACRO=dfe_c`` and the case targets. Beside it the
same clone rebuilt the six released layouts with ``make final eco1`` for
``dfe``, ``GRADE=1200`` and ``MACRO=dfe6`` (659 s in all).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff MACRO=dfe_c SIGNOFF_ARGS=--release`` (patched copy,
       synthesis, layout, sign-off, own checks)
     - 1,799 s; SIGNOFF PASS, 29 passed with the record check, nothing
       open; final DEF MD5 ``3d60f354...``, equal to the working tree's;
       every own check passed (SCAN PASS 9 chains, RESET PASS on RTL and
       netlist, SLVT 0.0%, utilization 73.2%, slices 0.000 um, idle 2.7%,
       396 spares, the floorplan rules on the final DEF)
   * - ``make release MACRO=dfe_c`` (views named ``dfe_c`` and their
       read-backs, STIL read-back, pattern test, wrapper test, drc and lvs
       of the delivered views, ``phy-trial``, ``phy-signoff``)
     - 1,935 s; every view read back under the name ``dfe_c``, idle 2.7%,
       396 spares free; 7,930 cells read back, 256 patterns passed (7,210
       positions) and the wrong-register case refused; wrapper test
       ``dfe_c ID df14``, 4 passed; drc 3 of 3 and lvs 7 of 7 on the
       delivered views; trial 15 s, worst hold +2.0 ps at ``scan_in``;
       copy's report held to the GDS; placement, grid, macros, routing, lvs
       and drc passed, antenna N/A, SIGNOFF PARTIAL (``phy-signoff``
       1,217 s)
   * - case targets (``make -k check-cases check-handoff-cases
       phy-trial-cases check-slices-patch-case check-compact-revision0-case
       MACRO=dfe_c``)
     - 367 s, 47 cases refused for their rule: 10 cases of the own checks
       (the reset case on the patched copy's output stage among them), 26
       hand-off cases (the wrapper with six regions refused as ``ID df16,
       want df14``), 9 trial cases, the ring patch case and revision 0's
       layout against the copy's netlist
   * - six released layouts, rebuilt
     - final DEFs equal to release 1.7's: ``07bc9a92...``, ``ad5f7dd4...``
       (``dfe``, revisions 0 and 1), ``fdc942c2...``, ``769dd3d0...``
       (``dfe_1200``), ``f7ceeb08...``, ``0fe5a07a...`` (``dfe6``); the
       final GDS and netlists, the synthesized netlists of both revisions
       and revision 1's design description equal those of the release 1.7
       clone as well
   * - ``.ci/run`` on 4af9155 in a clean clone with an empty HOME
     - 1,043 s, 27 steps passed, the seven of ``dfe_c`` among them
       (placement, early sign-off, equivalence with the patched RTL and
       with the copy's synthesized netlist, floorplan rules, slices, and
       the cases of the ring patch and of revision 0's layout)

The six released levels were not signed off again. Nothing that their
sign-off reads changed: their configurations, limits, design descriptions,
RTL, testbench, model, constraints and the revision 1 patch are those of
release 1.7 (``git diff e512e42`` shows only the new files of ``dfe_c``
under ``signoff/``), and their layouts, netlists and GDS came out equal
byte for byte. The scripts that changed and that they share with
``dfe_c`` are the placement stage (the ring patch's box found before the
slices), the slice script (the keep-out refusal and the optional centring
below the patch), the settings (a list of derivative files), the Makefile,
the reset case and the timing record's provenance.

Lines of the ``dfe_c`` release run::

    PASS  equiv        6 of 6 items passed, 199 s
    PASS  bench        16 of 16 items passed, 1012 s
    PASS  ir           2 of 2 items passed, 1141 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dfe_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.8 is built from commit 4af9155. Release 1.7 stays buildable from
e512e42.

Release 1.7
-----------

Release 1.7 adds revision 1 of the three macros (``revision1.rst``). We
cloned commit aae270b into a fresh folder, with ``build/`` an empty link to
a cache folder, and ran ``make signoff`` for the three configurations side
by side with ``SIGNOFF_JOBS=4``, ``TOOL_THREADS=4`` and
``SIGNOFF_ARGS=--release``, so that each whole run of both revisions was
held to the release bars. While revision 0 was signed off, the clone was
pulled to e512e42, which adds the sign-off record rows of the revision 1
levels, the records and the targets of revision 1's release; ``make
signoff`` reads each revision 1 level's files when it reaches it, and the
commits change nothing that revision 0's part had read. Revision 0's final
DEFs came out equal byte for byte to release 1.4's (MD5 ``07bc9a92...``,
``fdc942c2...``, ``f7ceeb08...``), and revision 1's equal to those that the
working tree built (``ad5f7dd4...`` for ``dfe``, ``769dd3d0...`` for
``dfe_1200``). ``make release-eco1`` ran at e512e42, after ``make handoff``
had written revision 0's views, against whose LEF revision 1's is held;
4af75c5 makes ``make release-eco1`` do that itself.

.. list-table::
   :header-rows: 1

   * - Command
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - ``make signoff SIGNOFF_ARGS=--release`` (revision 0's layout,
       sign-off and own checks, then revision 1's layout, sign-off and own
       checks)
     - 3,421 s; revision 0 SIGNOFF PASS (29 passed), revision 1 SIGNOFF
       PASS (30 passed, the record check among them), nothing open, every
       own check of both passed
     - 3,438 s, the same
     - 4,792 s, the same
   * - revision 1's stage within it (edit, scratch route, splice, final)
     - 17 s, 0 router markers
     - 20 s, 0 markers
     - 25 s, 0 markers
   * - ``make release-eco1`` (revision 1's views, read-backs, idle power,
       STIL read-back, pattern test, ``phy-trial``, ``phy-signoff``, LEF
       check and its case)
     - 1,817 s; every view read back, idle 2.7%, 28 spares used and 368
       free; 7,930 cells read back, 256 patterns passed (7,210 positions)
       and the case refused; trial 16 s; copy's report held to the GDS;
       placement, grid, macros, routing, lvs and drc passed, antenna N/A,
       SIGNOFF PARTIAL (``phy-signoff`` 1,453 s); LEF equal pin by pin,
       the moved-pin case refused
     - 1,813 s, the same with 27 spares used and 369 free (``phy-signoff``
       1,446 s)
     - 2,928 s; every view read back under the name ``dfe6``, idle 2.0%, 28
       spares used and 464 free; 11,280 cells, 256 patterns passed (10,200
       positions); wrapper test ``dfe6 ID df16``, 4 passed; drc 3 of 3 and
       lvs 7 of 7 on the delivered views; trial 19 s; top's checks passed
       (``phy-signoff`` 1,769 s); LEF equal pin by pin, the case refused
   * - case targets
     - ``make -k check-cases eco1-bench-case check-floorplan-cases``: 297 s,
       22 cases refused for their rule, ``eco1_bench_case`` (``clipped``
       cleared by any write) among them
     - not run (the cases do not depend on the grade)
     - not run
   * - ``.ci/run`` on 3542464 in a clean clone with an empty HOME
     - 1,013 s, 19 steps passed, ``eco1-bench`` and the three revision 1
       early sign-offs among them
     -
     -

Sign-off figures of the release runs, revision 0 / revision 1:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - Setup at SS, ps
     - +38.45 / +38.28
     - +29.14 / +29.14
     - +38.74 / +39.25
   * - Hold at FF, ps
     - +5.62 / +5.56
     - +6.99 / +7.05
     - +6.73 / +5.52
   * - Workload power, mW (estimate)
     - 26.83 / 26.84
     - 28.93 / 28.94
     - 39.49 / 39.50
   * - Idle against full load
     - 2.73% / 2.74%
     - 2.56% / 2.56%
     - 1.95% / 1.96%
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     - - / 7, 7, 0, 0; 78
     - - / 7, 7, 0, 0; 77
     - - / 7, 7, 0, 0; 76

Lines of the revision 1 run of ``dfe``::

    PASS  frozen       16 of 16 items passed
            note: placement: frozen.except allows 7 changes
            note: clock_tree: frozen.except allows 14 changes
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0
    SIGNOFF PASS dfe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The trial tops on revision 1's views gave the same drop as revision 0's
(VDD and VSS 0.420% and 0.581% for ``dfe``, 0.517% and 0.677% for
``dfe_1200``, 0.623% and 0.749% for ``dfe6``) and the same classes but for
hold at the scan inputs, whose first flops sit on clock leaves that
revision 1 routed again. The worst hold of each trial, at ``scan_in`` into
copy 0 in func, went from +5.8 to +4.5 ps (``dfe``), +8.9 to +8.1 ps
(``dfe_1200``) and +3.9 to +2.7 ps (``dfe6``), still met.

Not run in release 1.7: the case targets of ``dfe_1200`` and ``dfe6``, the
handoff and trial case targets, and ``make release`` of revision 0, whose
views the release does not change (``make handoff`` wrote them only as the
reference of the LEF check).

Release 1.6
-----------

Release 1.6 adds sign-off's layout and deck checks on the four-copy trial
top (``phy_trial.rst``, section Sign-off's layout and deck checks) and
changes no macro. We cloned commit 7712e44, the commit of release 1.5, into
a fresh folder, with ``build/`` an empty link to a cache folder, and ran
``make signoff`` for the three configurations side by side
(``SIGNOFF_JOBS=4``, ``TOOL_THREADS=4``). The final DEF of each came out
equal byte for byte to that of release 1.4 (MD5 ``07bc9a92...``,
``fdc942c2...`` and ``f7ceeb08...``), so layouts 18, 1200-9 and dfe6-13
stand, and no figure was recorded again. The clone was then pulled to
4f78f17, which adds ``make signoff-keep`` to ``make signoff``, and since
the ``make signoff`` of 7712e44 predates it, ``make signoff-keep`` was run
for the three configurations on the reports that ``make signoff`` had just
written, before the ``--release`` runs. For ``make release`` the clone was
pulled to 3f66bea, which adds the trial's fill, stream and checks, the
check of the copy's report, and the new steps of ``make release``. A first
``make release`` at ce08723, before the check of the copy's report, had
passed with the same results in 1,441, 1,437 and 2,443 s. Documents and
records came later and change no build.

.. list-table::
   :header-rows: 1

   * - Command
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - ``make signoff`` (layout, sign-off and ``make -k checks``), with
       ``GRADE=1200`` or ``MACRO=dfe6``
     - 1,384 s, SIGNOFF PASS (29 passed), every own check passed
     - 1,395 s, the same
     - 1,999 s, the same
   * - ``signoff run signoff/NAME.toml --release``
     - 1,243 s, SIGNOFF PASS (29 passed), nothing open
     - 1,304 s, the same
     - 1,739 s, the same
   * - ``make release`` (views, read-back checks, STIL read-back, pattern
       test and its case, ``signoff-delivered`` for ``dfe6``,
       ``phy-trial`` and ``phy-signoff``)
     - 1,427 s, every view read back, 7,923 cells read back, 256 patterns
       passed, trial passed, copy's report held to the GDS, top's checks
       passed
     - 1,417 s, the same
     - 2,460 s, every view read back under the name ``dfe6``,
       11,273 cells, 256 patterns passed; ``signoff-delivered`` lvs 7 of 7
       and drc 3 of 3; trial and top's checks passed
   * - ``make phy-trial`` within it
     - 15 s (stream 7 s), every figure equal to release 1.5's
     - 15 s (8 s), the same
     - 18 s (10 s), the same
   * - ``make phy-signoff`` within it: ``check-copy-report`` passed, then
       placement, macros, grid, routing, drc and lvs passed, antenna N/A,
       SIGNOFF PARTIAL
     - 1,171 s
     - 1,170 s
     - 1,596 s
   * - case targets
     - ``make -k check-cases check-handoff-cases phy-trial-cases
       check-floorplan-cases lockstep-case power-breakdown
       timing-record-case region-gate-case exception-table-case
       check-patterns-case`` and ``make power-breakdown-case`` at ce08723:
       451 s and 0 s, 61 cases refused for their rule, the two new stream
       cases among them, and the breakdown case refused; ``make
       phy-trial-cases`` again at 3f66bea: 20 s, 9 cases refused, the two
       report cases among them
     - not run (the cases do not depend on the grade)
     - ``make -k check-handoff-cases phy-trial-cases check-patterns-case
       MACRO=dfe6`` at ce08723: 173 s, 34 cases refused for their rule;
       ``make phy-trial-cases MACRO=dfe6`` at 3f66bea: 27 s, 9 refused

The figures of the sign-off runs are those of release 1.4 to the last
digit: setup +38.453, +29.139 and +38.737 ps, hold +5.624, +6.988 and
+6.732 ps, ``power_mw`` 26.83, 28.928 and 39.49. The own checks gave
full-load standard-cell power of 23.656, 28.093 and 33.958 mW and idle
ratios of 2.73, 2.56 and 1.95%, as in release 1.5.

The delivered views equal release 1.5's by SHA-256 (``sha256sum -c`` on
the list taken from the release 1.5 build): for each macro the GDS, LEF,
Liberty at SS and FF, netlist and STIL file, 18 files, all OK. For
example ``dfe.gds`` ``9a0327ff...``, ``dfe.stil`` ``cfec9a06...``,
``dfe6.gds`` ``a639b6b3...`` and ``dfe6.stil`` ``fe051a36...``. The
hand-off runs printed, as in release 1.5::

  READ-BACK PASS build/handoff/dfe.stil: 7923 cells on 9 chains equal the netlist cell by cell, polarity and inversion included; 66 spare flops on no chain
  PATTERN PASS 256 patterns, 7203 positions each unloaded at 0 and 1
  READ-BACK PASS build/dfe6/handoff/dfe6.stil: 11273 cells on 9 chains equal the netlist cell by cell, polarity and inversion included; 82 spare flops on no chain
  PATTERN PASS 256 patterns, 10193 positions each unloaded at 0 and 1

and the top's checks, for ``dfe``::

  build/phy/phy_trial.gds: 4 copies of dfe from build/handoff/dfe.gds, 20 cells shared and equal, 116 cells under phy_trial, bbox (0,0;807.84,128.52)
  COPY REPORT PASS build/copy_signoff/report.json: drc and lvs passed on build/flow/6_final.gds, equal to build/handoff/dfe.gds (sha256 9a0327fffd43), verdict PASS
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 26 s
  PASS  grid         7 of 7 items passed, 73 s
  PASS  macros       7 of 7 items passed, 200 s
  PASS  routing      6 of 6 items passed, 220 s
  PASS  lvs          7 of 7 items passed, 273 s
  PASS  drc          3 of 3 items passed, 1168 s
  SIGNOFF PARTIAL phy_trial (not signed off): 6 passed; not applicable: antenna; not run: lock, design, ...

The top is checked by these seven checks and not signed off: it has no
bench, its timing is the trial's by hop and its drop is the trial's from
the bumps, so function, logic, timing, power and ir do not apply to it.
Release 1.5 stays buildable from 7712e44.

Release 1.5
-----------

Release 1.5 adds the test hand-off (``test_handoff.rst``) and changes no
layout. We cloned commit 265bbec into a fresh folder, with ``build/`` an
empty link to a cache folder, and ran ``make signoff`` for the three
configurations side by side (``SIGNOFF_JOBS=4``, ``TOOL_THREADS=4``). The
final DEF of each came out equal byte for byte to that of the release 1.4
clone (MD5 ``07bc9a92...``, ``fdc942c2...`` and ``f7ceeb08...``), so layouts
18, 1200-9 and dfe6-13 stand, and no figure was recorded again. The clone
was then pulled to 7eaeddb, which changes only documents and records, for
the release runs.

.. list-table::
   :header-rows: 1

   * - Command
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - ``make signoff`` (layout, sign-off and ``make -k checks``), with
       ``GRADE=1200`` or ``MACRO=dfe6``
     - 1,433 s, SIGNOFF PASS (29 passed), every own check passed
     - 1,436 s, the same
     - 2,012 s, the same
   * - ``signoff run signoff/NAME.toml --release``
     - 1,140 s, SIGNOFF PASS (29 passed), nothing open
     - 1,173 s, the same
     - 1,636 s, the same
   * - ``make release`` (views, read-back checks, STIL read-back, pattern
       test and its case)
     - 278 s, every view read back, 7,923 cells read back, 256 patterns
       passed
     - 273 s, the same
     - 398 s, every view read back under the name ``dfe6``, 11,273 cells,
       256 patterns passed
   * - ``make phy-trial``
     - 6 s, passed; worst hold +5.8 ps in func (``scan_in``) and +9.8 ps
       in shift (host hop); tester ``scan_in`` +1,784.9 ps; top drop
       0.419% and 0.580%
     - 6 s, passed at 833 ps; +8.9 ps and +10.1 ps; +1,787.8 ps; top drop
       0.517% and 0.677%
     - 6 s, passed from the views named ``dfe6``; +3.9 ps and +10.8 ps;
       +1,764.7 ps; top drop 0.623% and 0.747%
   * - ``make timing-record``, ``scan_en`` latest arrival at SS (flop SE,
       gate SE) against 18 ns
     - 10 s, 1,032.1 ps (7,923 pins), 975.7 ps (124)
     - 9 s, 1,335.7 ps (7,923), 1,333.9 ps (124)
     - 12 s, 1,784.4 ps (11,273), 1,556.1 ps (182)
   * - ``make signoff-delivered MACRO=dfe6``
     - not applicable (views under the build name)
     - not applicable
     - 456 s, ``lvs`` 7 of 7 and ``drc`` 3 of 3 passed on ``dfe6.gds`` and
       ``dfe6.def`` with top cell ``dfe6``
   * - case targets
     - ``make -k check-cases check-handoff-cases phy-trial-cases
       check-floorplan-cases lockstep-case power-breakdown
       timing-record-case region-gate-case exception-table-case
       check-patterns-case`` and ``make power-breakdown-case``: 436 s and
       1 s, 59 cases refused for their rule, the five new ones among them
     - not run (the cases do not depend on the grade)
     - ``make -k check-handoff-cases phy-trial-cases check-patterns-case
       MACRO=dfe6``: 157 s, 32 cases refused for their rule

The figures of the sign-off runs are those of release 1.4 to the last
digit: setup +38.453, +29.139 and +38.737 ps, hold +5.624, +6.988 and
+6.732 ps, ``power_mw`` 26.83, 28.928 and 39.49. The own checks gave
full-load standard-cell power of 23.656, 28.093 and 33.958 mW and idle
ratios of 2.73, 2.56 and 1.95%. The hand-off runs printed::

  READ-BACK PASS build/handoff/dfe.stil: 7923 cells on 9 chains equal the netlist cell by cell, polarity and inversion included; 66 spare flops on no chain
  patterns 256, positions 7923, compared 7203, masked 720, 720 SRAM read data
  bits compared 1843968, mismatches 0 (0 with an unknown RTL value), positions not unloaded at both 0 and 1: 0
  PATTERN PASS 256 patterns, 7203 positions each unloaded at 0 and 1
  READ-BACK PASS build/dfe6/handoff/dfe6.stil: 11273 cells on 9 chains equal the netlist cell by cell, polarity and inversion included; 82 spare flops on no chain
  PATTERN PASS 256 patterns, 10193 positions each unloaded at 0 and 1

and the new cases were refused with::

  handoff_stil_swapped: refused as expected: READ-BACK FAIL build/handoff_check/cases/handoff_stil_swapped.stil: 2 differences from build/handoff/dfe.v
  handoff_stil_polarity: refused as expected: READ-BACK FAIL build/handoff_check/cases/handoff_stil_polarity.stil: 2 differences from build/handoff/dfe.v
  patterns_case: refused as expected: mismatch: pattern 6, chain 5 cell 40 (g_region[2].u_region.accumulator_q[0][7]$_SDFF_PP0_): unloaded 1, expected 0
  scan_en settling: refused as expected: Scan enable, SDFH SE: scan_en arrives 1032.1 ps after its change at g_lane[5].u_lane.sample_delay_q[34]$_DFF_P_/SE, over the settling time of 100.0 ps
  scan_en cut: refused as expected: Scan enable, SDFH SE: 1 of 7923 pins not reached from scan_en (first: {g_lane[0].u_lane.corrected_e9_q[0]$_DFF_P_/SE})

Verdicts of the ``--release`` runs::

  SIGNOFF PASS dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dfe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dfe6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The timing records came out equal to those committed from the release 1.4
databases (``timing_record.rst``, section Scan enable arrival). Not run for
this release: stuck-at fault simulation, since no test pattern generator is
installed, and DRC and LVS on the trial tops.

Release 1.4
-----------

Release 1.4 restitches the scan chains after the clock tree and repairs
hold only at the ends that miss the margin (``hold_scan.rst``): layout 18
of ``dfe``, layout 1200-9 of ``dfe_1200`` and layout dfe6-13 of ``dfe6``.
We cloned commit 6968651 into a fresh folder, with ``build/`` an empty link
to a cache folder, and ran ``make signoff`` for the three configurations
side by side (four sign-off cores and four layout threads each), with
``SIGNOFF_JOBS="4 --record"``, since the hold buffers moved the recorded
figures (cells, wire length, power) beyond 2%. The clone's record was
committed as 4143cd2, and the clone was pulled to f287722, which changes
only records and documents besides, for the release runs. The layouts are
the same at every later commit, since no later commit changes a file that
the synthesis or layout stages read.

.. list-table::
   :header-rows: 1

   * - Command
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - ``make signoff`` (layout, sign-off and ``make -k checks``), with
       ``GRADE=1200`` or ``MACRO=dfe6``, ``--record``
     - 1,932 s, SIGNOFF PASS (28 passed, ``record`` not applicable), every
       own check passed
     - 2,113 s, the same
     - 2,464 s on the built layout, the same
   * - ``signoff run signoff/NAME.toml --release``
     - 1,558 s, SIGNOFF PASS (29 passed), nothing open
     - 1,554 s, SIGNOFF PASS (29 passed), nothing open
     - 2,164 s, SIGNOFF PASS (29 passed), nothing open
   * - ``make release`` (views, read-back checks)
     - 359 s, every view read back
     - 364 s, every view read back
     - 369 s, every view read back under the name ``dfe6``
   * - ``make phy-trial``
     - 11 s, passed; worst hold +5.8 ps (``scan_in``), eq +11.1 ps, host
       hop +9.8 ps; top drop 0.419% and 0.580%
     - 8 s, passed at 833 ps; worst hold +8.9 ps (``scan_in``), eq
       +10.1 ps, host hop +10.3 ps; top drop 0.517% and 0.677%
     - 6 s, passed from the views named ``dfe6``; worst hold +3.9 ps
       (``scan_in``), eq +21.5 ps, host hop +10.8 ps; top drop 0.623% and
       0.747%
   * - ``make signoff-delivered MACRO=dfe6``
     - not applicable (views under the build name)
     - not applicable
     - 511 s, ``lvs`` 7 of 7 and ``drc`` 3 of 3 passed on ``dfe6.gds`` and
       ``dfe6.def`` with top cell ``dfe6``
   * - case targets
     - ``make -k check-cases check-handoff-cases phy-trial-cases
       check-floorplan-cases lockstep-case power-breakdown
       timing-record-case region-gate-case exception-table-case`` and
       ``make power-breakdown-case``: 458 s and 1 s, 54 cases
       refused for their rule, among them a spare flop moved onto a chain
       of the final DEF, the tap-copy gate held open and four bad exception
       inputs
     - not run (the cases do not depend on the grade)
     - ``make -k check-handoff-cases phy-trial-cases MACRO=dfe6``:
       141 s, 29 hand-off and trial cases refused for their rule

Before this, layouts 17 and 1200-8 had passed ``make signoff`` in the same
clone at commit 4b036b3, and their four-copy trials then missed hold at
the input pins (``hold_scan.rst``). Layout dfe6-11 of that clone failed
sign-off's equivalence on the ring chain's end; the run of layout dfe6-12
at commit 385e4d5 was still going when the clone was pulled to 6968651, so
the first ``make signoff MACRO=dfe6`` there built dfe6-13 and was refused
by sign-off ("another run is using" its folder) and was run again on the
built layout (the row above). The older run's verdict is not counted.

Verdicts of the ``--release`` runs::

  SIGNOFF PASS dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dfe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dfe6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The landing check (``.ci/run``) in a clean clone of commit 76deea2, with an
empty ``HOME`` and environment, passed 14 of 14 steps in 532 s.

Release 1.3
-----------

Release 1.3 adds leaf clock gates to the three macros of release 1.2
(``power.rst``): layout 10 of ``dfe``, layout 1200-3 of ``dfe_1200`` and
layout dfe6-6 of ``dfe6``. We cloned commit 74504c3 into a fresh folder,
with ``build/`` an empty link to a cache folder, and ran ``make signoff``
for the three configurations side by side (four sign-off cores and four
layout threads each). Each gave SIGNOFF FAIL with 28 checks passed and
``record`` failed, since the gates moved the recorded figures beyond 2%:

::

  FAIL  record       17 of 21 items passed, 0 s      (dfe)
          fail excepted_endpoints: 9852, recorded as 6500 (within 0.02)
          fail power_mw: 26.946, recorded as 29.479 (within 0.59)
          fail synth_cells: 43129, recorded as 44874 (within 897)
          fail wire_length_um: 2.8797e+05, recorded as 2.7972e+05 (within 5.59e+03)

The record was renewed with ``signoff run --record`` in the working copy on
the same layouts (the final DEF of each the same file as the clone's) and
committed (24d5d8b, 5c114b3). The excepted endpoints grew by 3,352 in
``dfe``, which the exception table of release 1.4 traced to the tap copies,
now synchronously reset, and the leaf gates' registered reset terms: 838
more endpoints for each of the two ``core_rst_n`` exceptions in each mode
(``timing_record.rst``, section Timing exceptions); the 18 exceptions did
not change. The clone was pulled to
5c114b3, which changed only records, documents, unit tests and scripts
that the layouts do not read, and ``make signoff`` ran again for ``dfe``
and ``dfe_1200`` with their layouts as built. The four-copy trial of
``dfe6`` then missed hold at its eq pins (``power.rst``, section The
derivative's trial), so the derivative's flow was changed at commit
62d66b0, the clone pulled to it, and ``make signoff MACRO=dfe6`` rebuilt
the derivative's layout from its placement on and recorded its figures
(``SIGNOFF_JOBS="4 --record"``), which were committed as 2db8669.
The final DEF and GDS of ``dfe`` and ``dfe_1200`` at 62d66b0 are those of
5c114b3, byte for byte (built in the working copy).

.. list-table::
   :header-rows: 1

   * - Command
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - ``make signoff`` (sign-off and ``make -k checks``), with
       ``GRADE=1200`` or ``MACRO=dfe6``
     - 1,381 s, SIGNOFF PASS (29 passed), every own check passed
     - 1,386 s, SIGNOFF PASS (29 passed), every own check passed
     - 1,991 s with ``--record``, SIGNOFF PASS (28 passed, ``record`` not applicable), every own check passed
   * - ``signoff run signoff/NAME.toml --release``
     - 1,313 s, SIGNOFF PASS, nothing open
     - 1,212 s, SIGNOFF PASS, nothing open
     - 1,304 s, SIGNOFF PASS (29 passed), nothing open
   * - ``make release`` (views, read-back checks)
     - 247 s, every view read back
     - 277 s, every view read back
     - 342 s, every view read back under the name ``dfe6``, the renamed netlist equivalent, the wrapper reading 0xDF06
   * - ``make phy-trial``
     - 6 s, passed
     - 6 s, passed, top clock 833 ps
     - 6 s, passed, four copies from the views named ``dfe6``
   * - case targets
     - ``make -k check-cases check-handoff-cases phy-trial-cases
       check-floorplan-cases lockstep-case power-breakdown
       timing-record-case`` and ``make power-breakdown-case``: 491 s,
       49 cases refused for their rule, among them the lockstep's gated
       fetch register and a cut-off power breakdown
     - not run (the cases do not depend on the grade)
     - ``make -k check-handoff-cases phy-trial-cases MACRO=dfe6``: 188 s,
       24 hand-off cases and 5 trial cases refused for their rule

The first ``make release`` of ``dfe`` failed its power report check: with
124 clock gates the branches, printed to four decimals, no longer added up
to the groups within 0.001 mW (0.0012 mW in idle). The report now prints
six decimals (commit 50a665a), and the later runs passed.

Verdicts of the ``make signoff`` runs that passed::

  PASS  slack        36 of 36 items passed, 636 s      (dfe)
  PASS  mutants      2 of 2 items passed, 1188 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS: idle power is 2.7% of full load, at most 15%

  PASS  slack        36 of 36 items passed, 573 s      (dfe_1200)
  PASS  mutants      2 of 2 items passed, 1185 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dfe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS: idle power is 2.5% of full load, at most 15%

  PASS  slack        36 of 36 items passed, 719 s      (dfe6, with --record)
  PASS  mutants      2 of 2 items passed, 1627 s
  SIGNOFF PASS dfe6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS: idle power is 1.9% of full load, at most 15%

  PASS  slack        36 of 36 items passed, 390 s      (dfe6, --release)
  PASS  mutants      2 of 2 items passed, 1296 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dfe6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Figures of the three macros in these runs
   :header-rows: 1

   * - Figure
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - Setup at SS, func and shift (ns)
     - 0.046477, 0.22514
     - 0.035253, 0.23551
     - 0.046086, 0.17143
   * - Hold at FF (ns)
     - 0.008687
     - 0.008354
     - 0.007906
   * - Decisions delivered (per us)
     - 5,626.1
     - 6,355.5
     - 5,626.1
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - IR drop VDD / VSS (estimate)
     - 0.572% / 0.640%
     - 0.590% / 0.659%
     - 0.567% / 0.649%
   * - Power in the sign-off workload (estimate)
     - 26.95 mW
     - 29.05 mW
     - 39.67 mW
   * - Standard cells at full load, TT (``make check-idle-power``)
     - 23.948 mW
     - 28.437 mW
     - 34.438 mW
   * - PHY trial: overflow, router markers, worst setup / hold
     - 0, 0, +206.7 / +4.4 ps
     - 0, 0, +136.1 / +0.7 ps
     - 0, 0, +191.4 / +0.8 ps
   * - PHY trial: core_clk spread SS / FF, top drop VDD / VSS
     - 11.8 / 10.0 ps, 0.434% / 0.586%
     - 14.6 / 12.0 ps, 0.520% / 0.683%
     - 10.3 / 7.7 ps, 0.629% / 0.754%

The landing check, ``.ci/run`` in a clean clone with an empty ``HOME`` and
environment, passed 14 of 14 steps in 704 s at commit 5c114b3 and
14 of 14 in 479 s at commit 62d66b0, which placed and checked the derivative with its new flow settings, and
14 of 14 in 576 s at commit f1495cb, after the records of the release.

Delivered views of dfe6 through DRC and LVS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of ``dfe6`` are held to the signed-off layout by ``make release``,
the GDS shape for shape with its top cell mapped back, while sign-off's
``drc`` and ``lvs`` had read only the layout under its build name ``dfe``.
``signoff/dfe6.toml`` takes the design description, the final DEF and GDS
(without suffix) and the netlist from ``[vars]`` (``design``, ``layout``
and ``netlist``). Their defaults are ``design_dfe6.json`` and the
build-name files, so a run without ``-D`` reads what it read before.

Sign-off takes the top cell from the design description and has no key
that names it otherwise. With ``design_dfe6.json``, whose top stays ``dfe``
for every other check, both checks on the renamed views were refused
before they started ("the layout is of dfe6, and the design's top is dfe").
The views are therefore read with a description of their own,
``design_dfe6_views.json``:

- The top is ``dfe6``.
- The files are the RTL and the wrapper ``phy/dfe6.sv``, which sets
  ``NUM_REGIONS`` to 6 by parameter, so the description defines no macro.
- Clocks, resets, SRAM macro, platform and flow are those of
  ``design_dfe6.json``.
- There is no bench, because the bench instantiates ``dfe`` and the
  wrapper's testbench is not written for sign-off.

``make signoff-delivered MACRO=dfe6 SIGNOFF_JOBS=4`` runs:

::

  signoff run signoff/dfe6.toml --only drc,lvs --out build/dfe6/signoff_delivered -j 4 \
    -D design=design_dfe6_views.json -D layout=build/dfe6/handoff/dfe6 -D netlist=build/dfe6/handoff/dfe6.v

The views were written at commit 717f9e5 by ``make release MACRO=dfe6
TOOL_THREADS=4`` from layout dfe6-6, which reran no layout stage and read
every view back in 387 s. Both checks passed at commit 1aa5f47:

::

  PASS  lvs          7 of 7 items passed, 169 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  drc          3 of 3 items passed, 682 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64
          note: the deck ran on 50 of the die's 247 windows; --seed draws others
          note: 45484 markers lie in 14 rules that stock blocks break too, and are not judged
  SIGNOFF PARTIAL dfe6 (not signed off): 2 passed; not run: lock, design, ...

``report.json`` gives the top as ``dfe6`` and lists three inputs:
``dfe6.def``, ``dfe6.gds`` and ``design_dfe6_views.json``. The two checks
hold the GDS to the DEF and trace its wiring, and neither read the RTL, the
wrapper or ``dfe6.v``. The deck ran with top cell ``dfe6`` on 50 of the
die's 247 windows, as in the build-name run. Its stock markers, which are
not judged, number 45484 against 46842 there. We did not compare which
windows the two runs drew.

.. list-table::
   :header-rows: 1

   * - Run, ``-j 4``
     - Reads
     - Verdict
     - Time
   * - ``make signoff-delivered MACRO=dfe6``
     - ``build/dfe6/handoff/dfe6.gds`` and ``.def``,
       ``design_dfe6_views.json``
     - ``drc`` PASS (3 of 3), ``lvs`` PASS (7 of 7), SIGNOFF PARTIAL,
       45484 stock markers
     - 690 s
   * - The same command by hand, before the target named the description
     - the same
     - the same, 45484 stock markers
     - 663 s
   * - ``signoff run signoff/dfe6.toml --only drc,lvs --out
       build/dfe6/signoff_build_name``
     - ``build/dfe6/flow/6_final.gds`` and ``.def``,
       ``build/dfe6/synth/dfe.v``
     - ``drc`` PASS (3 of 3), ``lvs`` PASS (7 of 7), SIGNOFF PARTIAL,
       46842 stock markers
     - 559 s

The views' description serves these two checks alone. ``--only design``
with it passed 9 of its 10 items and failed at the bench:

::

  error bench: the design's bench needs "top" and "files"; for a hardened block see 'signoff help levels'

Without ``-D``, ``--only design`` passed 14 of 14 on ``design_dfe6.json``
with the top ``dfe``, and ``--only lock`` passed 3 of 3 with the locked
limits files unchanged. ``signoff validate signoff/dfe6.toml`` accepted the
configuration. It takes no ``-D``, so it read the defaults. Sign-off's DRC
and LVS have now run on the GDS delivered as ``dfe6``, on the same share of
windows as the build-name layout.

Release 1.2
-----------

Release 1.2 adds the six-region derivative ``dfe6`` (layout dfe6-4) to the
two grades of ``dfe`` (layouts 9 and 1200-2). We cloned commit 77ac14e
into a fresh folder, with ``build/`` an empty link to a cache folder, and
started ``make signoff`` for ``dfe``. The clone was then pulled to commit
a4229d7, which added only the derivative's row of ``signoff.csv`` and a
paragraph of ``doc/interface.rst``, and the other two configurations
started from there, the three side by side (four or five sign-off cores
and four layout threads each). The case targets ran after a pull of commit
7f8d6d9, which mended the floorplan check's rule case.

.. list-table::
   :header-rows: 1

   * - Command
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - ``make signoff`` (synthesis, layout to GDS, whole sign-off, ``make
       -k checks``), with ``GRADE=1200`` or ``MACRO=dfe6``
     - 1,868 s, SIGNOFF PASS (29 passed), every own check passed
     - 1,858 s, SIGNOFF PASS (29 passed), every own check passed
     - 2,206 s, SIGNOFF PASS (29 passed), every own check passed
   * - ``signoff run signoff/NAME.toml --release``
     - 1,471 s, SIGNOFF PASS, nothing open
     - 1,607 s, SIGNOFF PASS, nothing open
     - 1,847 s, SIGNOFF PASS, nothing open
   * - ``make release`` (views, read-back checks)
     - 351 s, every view read back
     - 359 s, every view read back
     - 491 s, every view read back under the name ``dfe6``, the renamed netlist equivalent, the wrapper reading 0xDF06
   * - ``make phy-trial``
     - 10 s, passed
     - 8 s, passed, top clock 833 ps
     - 8 s, passed, four copies from the views named ``dfe6``
   * - case targets
     - ``make -k check-cases check-handoff-cases phy-trial-cases
       check-floorplan-cases``: 399 s, every case refused for its rule
       but the rule case of ``check-floorplan-cases``, which the check
       refused for the middle-SRAM rule of commit 4c607d6; at 7f8d6d9
       it passed and every floorplan case was refused
     - not run (the cases do not depend on the grade)
     - ``make -k check-handoff-cases phy-trial-cases MACRO=dfe6``: 174 s,
       24 hand-off cases and 5 trial cases refused for their rule, among
       them a view left as ``dfe`` for each of GDS, netlist, LEF, Liberty,
       SPEF, SDC and DEF

The routed DEF and GDS of layouts 9 and 1200-2 were the same, byte for
byte, as those of release 1.1, and the DEF of layout dfe6-4 the same as the
one signed off with ``--record`` in the working copy. The ``record`` check
compared every run with ``signoff.csv`` and passed (21 of 21 figures each),
so the bench's new tests moved no recorded figure of the two grades.

Verdicts of the three ``make signoff`` runs::

  PASS  slack        36 of 36 items passed, 377 s      (dfe)
  PASS  mutants      2 of 2 items passed, 1517 s
  SIGNOFF PASS dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS: idle power is 2.3% of full load, at most 15%

  PASS  slack        36 of 36 items passed, 850 s      (dfe_1200)
  PASS  mutants      2 of 2 items passed, 1468 s
  SIGNOFF PASS dfe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS: idle power is 2.2% of full load, at most 15%

  PASS  slack        36 of 36 items passed, 696 s      (dfe6)
  PASS  mutants      2 of 2 items passed, 1705 s
  SIGNOFF PASS dfe6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS: SLVT share 0.0%, at most 28%
  PASS: idle power is 1.9% of full load, at most 15%

.. list-table:: Figures of the three macros in these runs
   :header-rows: 1

   * - Figure
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - Setup at SS, func and shift (ns)
     - 0.05739, 0.1923
     - 0.031879, 0.19683
     - 0.043483, 0.16887
   * - Hold at FF (ns)
     - 0.008923
     - 0.008857
     - 0.008861
   * - Decisions delivered (per us)
     - 5,626.1
     - 6,355.5
     - 5,626.1
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - IR drop VDD / VSS (estimate)
     - 0.573% / 0.641%
     - 0.591% / 0.660%
     - 0.568% / 0.650%
   * - Power in the sign-off workload (estimate)
     - 29.48 mW
     - 31.71 mW
     - 43.05 mW
   * - PHY trial: overflow, router markers, worst setup / hold
     - 0, 0, +235.7 / +0.7 ps
     - 0, 0, +212.6 / +2.2 ps
     - 0, 0, +183.6 / +0.7 ps
   * - PHY trial: core_clk spread SS / FF, top drop VDD / VSS
     - 11.0 / 9.4 ps, 0.494% / 0.683%
     - 12.0 / 10.1 ps, 0.556% / 0.786%
     - 9.1 / 7.1 ps, 0.720% / 0.864%

The landing check, ``.ci/run`` in a clean clone of commit 7f8d6d9 with an
empty ``HOME`` and environment, passed 14 of 14 steps in 11 min 21 s,
among them the placement, early sign-off, floorplan and slice checks of
``dfe6`` and the bad case of its middle SRAM.

Not run in this clone: the loop sweep and the unit tests (run in the
working copy, ``bench_dfe6.rst`` and ``loop_sweep.rst``), and the case
targets of the 1.2 GHz grade.

Release 1.1
-----------

Release 1.1 adds the 1.2 GHz grade (``dfe_1200``, layout 1200-2) to the
1.0625 GHz grade (``dfe``, layout 9). We cloned commit f2530a4 into a fresh
folder, with ``build/`` an empty link to a cache folder, and ran the steps
of each grade one after the other, the two grades side by side (``make
signoff SIGNOFF_JOBS=7`` and four layout threads each).

.. list-table::
   :header-rows: 1

   * - Command
     - 1.0625 GHz
     - 1.2 GHz
   * - ``make signoff`` (synthesis, layout to GDS, whole sign-off, ``make
       -k checks``), ``GRADE=1200`` for the second
     - 1,098 s, SIGNOFF PASS (29 passed), every own check passed
     - 1,122 s, SIGNOFF PASS (29 passed), every own check passed
   * - ``signoff run signoff/NAME.toml --release -j 7``
     - 850 s, SIGNOFF PASS, nothing open
     - 760 s, SIGNOFF PASS, nothing open
   * - ``make release`` (views, read-back checks)
     - 275 s, every view read back
     - 278 s, every view read back
   * - ``make phy-trial``
     - 7 s, passed
     - 7 s, passed, top clock 833 ps
   * - ``make -k check-cases check-handoff-cases phy-trial-cases
       check-floorplan-cases``
     - 348 s, every case refused for its rule
     - not run (the cases do not depend on the grade)

The layout stages took 1 to 20 s each at four threads. The routed DEF of
layout 9 was the same, byte for byte, as that of release 1.0 (a clone of
commit 4221956 built beside it), and that of layout 1200-2 the same as the
one signed off with ``--record`` in the working copy. The ``record`` check
compared both runs with ``signoff.csv`` and passed (21 of 21 figures each).

Verdicts of the two ``make signoff`` runs::

  PASS  slack        36 of 36 items passed, 195 s      (1.0625 GHz)
  PASS  mutants      2 of 2 items passed, 817 s
  SIGNOFF PASS dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS: SLVT share 0.0%, at most 28%
  PASS: idle power is 2.3% of full load, at most 15%

  PASS  slack        36 of 36 items passed, 333 s      (1.2 GHz)
  PASS  drc          3 of 3 items passed, 738 s
  PASS  mutants      2 of 2 items passed, 828 s
  SIGNOFF PASS dfe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS: SLVT share 0.0%, at most 28%
  PASS: idle power is 2.2% of full load, at most 15%

.. list-table:: Figures of the two grades in these runs
   :header-rows: 1

   * - Figure
     - 1.0625 GHz
     - 1.2 GHz
   * - Setup at SS, func and shift (ns)
     - 0.05739, 0.1923
     - 0.031879, 0.19683
   * - Hold at FF (ns)
     - 0.008923
     - 0.008857
   * - Decisions delivered (per us)
     - 5,626.1
     - 6,355.5
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - IR drop VDD / VSS (estimate)
     - 0.573% / 0.641%
     - 0.591% / 0.660%
   * - Power in the sign-off workload (estimate)
     - 29.48 mW
     - 31.71 mW
   * - TT power report, whole block full / idle (estimate)
     - 41.92 / 1.22 mW, standard cells 2.35%
     - 48.22 / 1.28 mW, standard cells 2.19%
   * - PHY trial: overflow, router markers, worst setup / hold
     - 0, 0, +235.7 / +0.7 ps
     - 0, 0, +212.6 / +2.2 ps
   * - PHY trial: core_clk spread SS / FF, top drop VDD / VSS
     - 11.0 / 9.4 ps, 0.494% / 0.683%
     - 12.0 / 10.1 ps, 0.556% / 0.786%

The landing check, ``.ci/run`` in a clean clone of commit e71c45e with an
empty ``HOME``, passed 7 of 7 steps in 6 min 46 s. With the placement and
early sign-off of the 1.2 GHz grade added to it, it passed 9 of 9 in 8 min
37 s on commit f04a025.

Not run in this clone: the loop sweep and the unit tests (the RTL and the
bench are those of release 1.0), and the case targets for the 1.2 GHz
grade.

Release 1.0
-----------


We cloned commit d2d6777 into a fresh folder, with ``build/`` an empty
link to a cache folder, and ran in it, one after the other (the last two
again after pulling commit 45cc662, which changed only the power report's
scripts):

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``make signoff`` (synthesis, layout to GDS, whole sign-off, ``make
       -k checks``)
     - 727 s
     - SIGNOFF PASS, every own check passed
   * - ``signoff run signoff/dfe.toml --release -j 6``
     - 908 s
     - SIGNOFF PASS, nothing open
   * - ``make release`` (views, read-back checks)
     - 264 s, then 220 s
     - first failed: the power report check refused the row of the spare flops; passed at 45cc662 after the fix, every view read back
   * - ``make phy-trial``
     - 6 s, then 5 s
     - passed both times, on the views in ``build/handoff``

The layout stages took 2 to 24 s each (placement 9 s, clock tree 20 s,
routing 24 s, final 8 s, stream 4 s) at four threads. The routed DEF was
the same, byte for byte, as the one built from the same inputs in a working
copy, and as the one of the recording run below.

The verdict of ``make signoff``::

  PASS  bench        16 of 16 items passed, 107 s
  PASS  equiv        6 of 6 items passed, 111 s
  PASS  slack        36 of 36 items passed, 160 s
  PASS  lvs          7 of 7 items passed, 187 s
  PASS  routing      6 of 6 items passed, 280 s
  PASS  gatesim      24 of 24 items passed, 339 s
  PASS  drc          3 of 3 items passed, 366 s
  PASS  ir           2 of 2 items passed, 412 s
  PASS  mutants      2 of 2 items passed, 435 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS: SLVT share 0.0%, at most 28%
  PASS: every site of the rows is covered
  PASS: idle power is 2.3% of full load, at most 15%

The release run::

  PASS  lvs          7 of 7 items passed, 161 s
  PASS  slack        36 of 36 items passed, 324 s
  PASS  bench        16 of 16 items passed, 708 s
  PASS  drc          3 of 3 items passed, 815 s
  PASS  ir           2 of 2 items passed, 858 s
  PASS  mutants      2 of 2 items passed, 901 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of ``runs/signoff.csv`` were recorded beforehand by ``signoff
run --record`` on the same layout in another clone (SIGNOFF PASS, 28
passed, the record check not applicable while recording), so the record
check of the fresh clone compared against them.

Figures against layout 8
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 8
     - Layout 9
     - Why it moved
   * - Setup, func at SS
     - +41.5 ps
     - +57.4 ps
     - placement moved with the spare cells and the routing reserve; the
       worst path is now a ring write into an LMS accumulator
   * - Setup, shift at SS
     - +218.2 ps
     - +192.3 ps
     - placement moved; the worst path is now ``core_rst_n`` into the
       accumulators of region 2, bounded by one period
   * - Hold at FF
     - +8.4 ps
     - +8.9 ps
     - ``scan_in[7]`` into its first flop
   * - Placed cells
     - 50,999
     - 52,276
     - 396 spare cells and their repair
   * - Cell area
     - 7,681.8 um2
     - 7,835.5 um2
     - spare cells (63.0 um2) and more hold buffers
   * - Utilization
     - 62.6%
     - 63.7%
     - as above
   * - Wire length
     - 277,875 um
     - 279,725 um
     - spare cells and their tie nets, and the new placement
   * - IR drop (estimate)
     - 0.66%
     - 0.64% (VSS), 0.57% (VDD)
     - fed over the M8 pins instead of the M9 straps
   * - Power (estimate)
     - 29.3 mW
     - 29.5 mW
     - spare cells and buffers
   * - Global route overflow
     - 0 at no reserve
     - 0 with 25% of M2 and 20% of M3 reserved
     - ``route_congestion.rst``
   * - Clock skew and mean insertion, SS
     - 11.0 ps, 207.5 ps
     - 10.4 ps, 209.5 ps
     - ``make clock-report``

Synthesis, coverage (99.5% of lines, 99.4% of branches), mutants (30 of 30,
20 of 20), the decision rate (5,626.1 per us), the idle power ratio (2.3%)
and the slices (0.000 um) did not move.

Not checked
~~~~~~~~~~~

- The DRC deck ran on 36 of the 176 windows, the draw of the default seed.
- The PHY trial's budget checks of the top wires were not seen to fail on
  a bad input.

Repeat on the landing commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the records above were committed, a second fresh clone of commit
5871eda, with an empty ``build/``, ran everything again:

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``make signoff``
     - 687 s
     - SIGNOFF PASS (29 passed), every own check passed
   * - ``signoff run signoff/dfe.toml --release -j 8``
     - 701 s
     - SIGNOFF PASS (29 passed), nothing open
   * - ``make release``
     - 229 s
     - every view written and read back
   * - ``make phy-trial``
     - 5 s
     - passed
   * - ``make -k check-cases check-handoff-cases phy-trial-cases
       check-floorplan-cases``
     - 261 s
     - every bad case refused for its rule
   * - ``make loop-sweep``
     - 39 s
     - passed, with the six listed misses outside the interface rule
       failing as listed
   * - ``.ci/run`` in a third clone, empty ``HOME``
     - about 8 min
     - 7 passed, 0 failed

The layout was again the same, so the figures above stand. Later commits
change documents and run records only.
