Release notes
=============

Plasencia-DFE is released as flat ASAP7 macros built from one RTL: ``dfe``
at 1.0625 GHz, its 1.2 GHz grade ``dfe_1200``, the six-region derivative
``dfe6`` and the compact derivative ``dfe_c``. Each note below says what the
release added, the commit that it is built from and the runs that signed it
off, which ``runs/release.rst`` records in full. The README gives the
specification's targets against the figures of the current release. The
later goals that each release set, with their figures on the current
layouts, stand in the release that set them. Figures that rest on the
SRAM's typical-only timing view or on its stated 3 mW are estimates.

Release 1.9 (in progress)
-------------------------

Release 1.9 mends two faults of the RTL that every level shares (design
review M1 and M2, ``runs/ring_reset.rst``). A ring reset no longer changes
the handshake's request fields, so the core side never writes a register
that the host did not name, and a handshake in flight at a ring reset is
finished whole at any core period. The tracker's position register takes
0 at E9 when a visit schedules a move, so a ring read never returns the
unzeroed p'. ``ID`` and the register map are unchanged.

All seven levels were laid out again from the mended RTL on their frozen
outlines, floorplans and flows: layouts 19, 1200-10 and dfe6-15 of
revision 0, revision 1 on each by the same metal-only stage, and layout
c-4 of ``dfe_c``. Layouts dfe6-15 and c-4 hold the input ports of ``dfe6``
and ``dfe_c`` 10 and 15 ps more than ``dfe``, since the four-copy trials of
layouts dfe6-14 and c-3 missed hold at ``scan_in``. Each level gives
SIGNOFF PASS with every own check passed (``runs/release.rst``): ``dfe``
and ``dfe_1200`` in both revisions, ``dfe6`` and ``dfe_c`` under
``--release``, and ``dfe6_eco1`` in the run that renewed its sign-off
record. The stuck-at grade and the pattern files (``runs/fault_grade.rst``)
were made on release 1.8's netlists and are to be repeated on these.
Release 1.8 stays buildable from 4af9155.

Release 1.8
-----------

Release 1.8 adds the compact derivative ``dfe_c``: revision 1's function
(four regions, ``ID`` 0xDF14, ``CORE_STATUS.clipped``) at 941 ps on 85% of
the die of ``dfe``, 141.696 x 94.5 um (13,390.3 um2). It is built from the
patched copy of revision 1 with the copy's design description, laid out on
a floorplan of its own (layout c-2: the lane registers on every other row
in columns of at most 34, below the ring node patch), signed off with
``signoff/dfe_c.toml`` and its locked limits, and handed off under its own
name (``runs/compact.rst``). Design review cases C1 to C4 are closed.

The six released levels are those of release 1.7. The scripts that they
share with ``dfe_c`` changed (placement and slices, settings, Makefile),
and their final DEFs, rebuilt in the release clone, equal release 1.7's,
so their sign-off was not repeated. A fresh clone of commit 4af9155 gave
SIGNOFF PASS for ``dfe_c`` with ``--release`` (29 checks passed, the record
among them, 1,799 s) and every own check. ``make release MACRO=dfe_c``
passed with the trial top's checks, and 47 bad cases were refused. The
landing check holds the placed layout of ``dfe_c`` to the patched copy's
synthesized netlist and refuses a layout of revision 0.

Release 1.8 is built from commit 4af9155. Its records were committed up to
d7e0807, and the later commits change records and documents only.

Compact derivative
~~~~~~~~~~~~~~~~~~

``make release MACRO=dfe_c`` writes the views of ``dfe_c`` to
``build/dfe_c/handoff``, named ``dfe_c`` as those of ``dfe6`` are named
``dfe6``, with ``dfe_c.def`` and the RTL wrapper ``dfe_c.sv``, and reads
each back as for ``dfe6``. The wrapper instantiates ``dfe`` with four
regions and takes the RTL of the patched copy, and its test reads ``ID``
0xDF14. Sign-off's drc and lvs on the delivered GDS take the patched
copy's ``design_dfe_c_views.json``. The figures below are layout c-2's from
the release runs, against ``dfe`` revision 1. The limits are those of
``dfe`` but for the die area (at most 13,450 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfe_c``, layout c-2
     - ``dfe_eco1``
   * - Outline
     - 141.696 x 94.5 um (13,390.3 um2, aspect 1.499), 85% of ``dfe``'s
       die, fixed before the first layout, 62.7% at the start
     - 153.36 x 102.6 um, 54% at the freeze
   * - Setup at SS, func and shift; hold at FF
     - +42.1 ps, +221.6 ps; +6.0 ps
     - +38.3 ps, +240.8 ps; +5.6 ps
   * - Utilization after routing (estimate before layout: about 73%)
     - 73.2%
     - 62.1%
   * - Global route, detailed route
     - 0 overflow, 0 markers, columns on every other row
     - 0, 0
   * - Static IR drop, VDD and VSS (estimate)
     - 0.57%, 0.62%
     - 0.57%, 0.64%
   * - Standard cells at TT, full load; idle against full load
     - 23.609 mW; 2.74%
     - 23.693 mW; 2.74%
   * - Workload average with SRAMs (estimate)
     - 26.82 mW
     - 26.84 mW
   * - Hold buffers
     - 1,504
     - 1,330
   * - Clock skew and mean insertion, SS and FF
     - 21.4 and 259.2 ps, 13.5 and 149.1 ps
     - 22.9 and 243.3 ps, 13.8 and 140.2 ps
   * - Cells, synthesized and placed
     - 42,924 and 49,475
     - 42,924 and 50,280
   * - Spare cells
     - 396, all free
     - 396, 28 used
   * - Root and leaf clock gate enables at SS
     - +563.9 ps, +44.5 ps or more
     - +564.8 ps, +38.4 ps
   * - ``scan_en`` settling at SS, flops and gates, against 18 ns
     - 1,358.0 ps, 1,306.6 ps
     - 1,040.8 ps, 987.6 ps
   * - Scan chains in the STIL file; pattern test
     - 7,930 cells on 9 chains; 256 patterns, 7,210 compared, 720 masked,
       0 mismatches
     - the same
   * - Coverage; mutants killed of 30, and of 20 in control
     - 99.5%, 99.4%; 30, 18
     - the same
   * - Decisions delivered; bench runs
     - 5,626.1 per us; ``+test=range +clipped`` listed
     - the same
   * - DRC, LVS
     - clean, and clean on the delivered GDS named ``dfe_c``
     - clean
   * - Views named ``dfe_c``, wrapper
     - all read back; the wrapper test reads ``ID`` 0xDF14
     -
   * - Four copies in the PHY top
     - die 761.184 x 120.42 um (91,661 um2, 11.7% less), 0 overflow,
       0 markers, every hop met, worst hold +2.0 ps at ``scan_in`` in
       func, top drop 0.74% VDD and 0.62% VSS; top's checks passed,
       SIGNOFF PARTIAL by design
     - die 807.84 x 128.52 um (103,824 um2), +4.5 ps, 0.42% and 0.58%

Release 1.7
-----------

Release 1.7 adds revision 1 of ``dfe``, ``dfe_1200`` and ``dfe6``. Revision
1 adds the sticky bit ``CORE_STATUS.clipped`` and the revision number in
``ID`` bits 7:4, so ``ID`` reads 0xDF14 for ``dfe`` and 0xDF16 for
``dfe6`` (Plasencia-DFE interface, section Revisions). It is made on the
released layouts 18, 1200-9 and dfe6-13 with spare cells and metal alone.
The change's nets were found in each netlist by simulation, routed with
every other net held and spliced back (``runs/revision1.rst``). The patch
of the RTL, model and testbench adds the ``clipped`` tests and two checks
for earlier mutant survivors (``runs/revision1_bench.rst``). Design review
cases E1 to E5 are closed.

Revision 0 is release 1.6 as built. Its RTL, bench, constraints, flow,
outlines, pins and layouts are unchanged, and its final DEFs equal release
1.4's byte for byte. Revision 1's RTL, model and testbench are revision 0's
with ``eco/revision1.patch`` applied to a copy in the build folder. Each
revision 1 level (``dfe_eco1``, ``dfe_1200_eco1``, ``dfe6_eco1``) has its
own sign-off configuration with the same locked limits, a ``[frozen]``
table whose start is revision 0's final DEF, and the patched RTL's
synthesis as the equivalence reference.

All three were built from an empty ``build/`` in a fresh clone of commit
aae270b, pulled to e512e42 before the revision 1 part. ``make signoff
SIGNOFF_ARGS=--release`` for each macro gave SIGNOFF PASS with nothing open
for both revisions (29 checks passed for revision 0, 30 for revision 1 with
``frozen``), and every own check of both revisions passed.

``make release-eco1`` then passed for all three. It wrote revision 1's
views and read them back, ran the STIL read-back and the pattern test on
the delivered netlist against the patched RTL, and for ``dfe6`` the
wrapper test with 0xDF16 and drc and lvs of the renamed views. The
four-copy trial and the top's checks passed, and revision 1's LEF equals
revision 0's pin by pin. The lvs runs behind
the 'tool:' item of the open list were repeated with no sign-off run of the
copy's GDS in the build folder, and still passed (``runs/phy_trial.rst``).

Release 1.7 is built from commit e512e42. The commits after it up to
2b2df8e change documents, records and the order of ``make release-eco1``'s
first steps only.

Revision 1
~~~~~~~~~~

Revision 1's views stand in ``eco1/handoff/`` of each build folder under
the same names as revision 0's, with the spare report listing the used
spares. Its LEF equals revision 0's pin by pin, outline and obstructions
included. No pin or obstruction changed, and the writer puts the supply
pins first and another comment line. Its GDS, netlist, Liberty, SPEF,
STIL, spare report and power reports are its own. A top that takes
revision 1 needs no change of placement, pins or supply. A test program
takes revision 1's STIL file, since seven chains are one flop longer.

Figures of the release 1.7 runs (``runs/revision1.rst``,
``runs/release.rst``). Every target was checked again. Besides the rows
below, the change moved the leaf clock gate enables of ``dfe`` from
+40.8 to +38.4 ps, the tester's ``scan_in`` hold in shift from +1,784.9 to
+1,781.5 ps (``runs/compact.rst``), the shift setup of ``dfe_1200`` and
``dfe6`` from +214.8 to +214.4 ps and from +175.7 to +175.4 ps, and the
mutants killed (last row).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfe_eco1``
     - ``dfe_1200_eco1``
     - ``dfe6_eco1``
   * - Sign-off
     - SIGNOFF PASS, 30 checks passed
     - the same
     - the same
   * - Metal-only: cells added, removed, resized, moved
     - 7, 7, 0, 0 (the seven renamed spare flops)
     - the same
     - the same
   * - Spare cells used
     - 28 of 396
     - 27 of 396
     - 28 of 492
   * - Nets rerouted, layers touched
     - 78, M1 to M5 (M6 to M9 held)
     - 77, M1 to M5
     - 76, M1 to M6 (M7 to M9 held)
   * - Setup at SS func, hold at FF, both modes
     - +38.3 ps, +5.6 ps
     - +29.1 ps, +7.1 ps
     - +39.3 ps, +5.5 ps
   * - Cells synthesized
     - 42,924 (43,129)
     - 45,139 (44,990)
     - 63,124 (63,430)
   * - Full-load standard cells at TT, idle against full load
     - 23.693 mW, 2.74%
     - 28.134 mW, 2.56%
     - 34.007 mW, 1.96%
   * - Scan
     - 9 chains, 7,930 flops, SCAN PASS
     - the same
     - 9 chains, 11,280 flops
   * - STIL read-back, pattern test
     - 7,930 cells; 256 patterns, 0 mismatches
     - the same
     - 11,280 cells; 256 patterns, 0 mismatches
   * - ``ID``, ``clipped``
     - 0xDF14; bench ``+test=range +clipped``
     - 0xDF14
     - 0xDF16, wrapper test 0xDF16
   * - Four-copy trial, worst hold at ``scan_in`` in func (revision 0)
     - +4.5 ps (+5.8)
     - +8.1 ps (+8.9)
     - +2.7 ps (+3.9)
   * - Coverage of lines and branches (at least 90%); mutants killed of
       30 (at least 85%) and of 20 in control (at least 70%), revision 0
       in brackets
     - 99.5%, 99.4%; 30 (28), 18 (18)
     - the same
     - 99.5%, 99.4%; 30 (29), 19 (19)

Release 1.6
-----------

Release 1.6 adds the four-copy trial top of each macro to sign-off's
layout and deck checks. Fill is placed in the trial's route stage, the top
is streamed to GDS with the delivered GDS of the copy, and it passes
sign-off's placement, macros, grid, routing, drc and lvs, with antenna N/A
because the kit has no antenna rules. The copy's own drc and lvs are taken
from its macro's earlier run and held to the copy's GDS by ``make
check-copy-report``. The trial's timing and drop came out equal on the
filled layout, and the specification's scan section no longer claims
stuck-at coverage. Design review cases I1 to I5 are closed
(``runs/phy_trial.rst``). The macros are those of release 1.5.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - Trial top in sign-off's checks
     - placement, macros, grid, routing, drc and lvs passed, antenna N/A,
       SIGNOFF PARTIAL by design (checked, not signed off); 487,237 fill
       cells
     - the same; 487,221 fill cells
     - the same, with the copy's drc and lvs from ``make
       signoff-delivered``; 562,740 fill cells
   * - Trial drc windows
     - 211 of 1,053
     - 211 of 1,053
     - 282 of 1,410
   * - Four-copy trial in func (``make phy-trial``)
     - placed R0 in a row, 0 overflow, 0 router violations, every class
       met at SS and FF, worst hold +5.8 ps at ``scan_in``; top drop
       0.42% VDD, 0.58% VSS against the top's 1.0% share
     - the same at a top clock of 833 ps, +8.9 ps; 0.52%, 0.68%
     - the same from views named ``dfe6``, +3.9 ps; 0.62%, 0.75%

Release 1.6 is built from commit 3f66bea.

Release 1.5
-----------

Release 1.5 adds a STIL description of the scan chains and the test
protocol to every macro's views, read back through the delivered netlist.
The protocol is in the specification, and the four-copy trial's tester and
the shift test follow it, with ``scan_en``'s settling in the timing record.
A pattern test holds each delivered netlist to the RTL. Design review cases
T1 to T5 are closed (``runs/test_handoff.rst``). The figures below are
revision 0's on the current layouts.

.. list-table::
   :header-rows: 1

   * - Goal
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - Scan description in the views: each chain's clock, pins, inversion
       and cells in shift order with their polarity, equal to the
       delivered netlist (``make check-handoff-stil``)
     - ``dfe.stil``: 7,923 cells on 9 chains (978 or 979 on
       ``core_clk``, 96 on ``ring_clk``) read back cell by cell, 66 spare
       flops on none
     - the same lengths, in another order
     - ``dfe6.stil``: 11,273 cells (1,397 or 1,398, and 96), 82 spare
       flops on none
   * - Pattern test against the RTL: no mismatch, every compared position
       unloaded at 0 and 1 (``make check-patterns``)
     - 256 patterns, 7,203 positions compared, 720 masked (SRAM read
       data), 0 mismatches
     - the same
     - 256 patterns, 10,193 compared, 1,080 masked, 0 mismatches
   * - ``scan_en`` settling at SS: latest arrival within 18 ns at every SE
       pin, flops and clock gates (``make timing-record``)
     - 1,032.1 ps (7,923 flops), 975.7 ps (124 gates)
     - 1,335.7 ps, 1,333.9 ps
     - 1,784.4 ps (11,273), 1,556.1 ps (182)
   * - Four-copy trial in shift: the tester's ``scan_in`` hold under the
       protocol, and copy to copy
     - +1,784.9 ps, +105.5 ps
     - +1,787.8 ps, +100.1 ps
     - +1,764.7 ps, +108.9 ps

Release 1.5 is built from commit 7712e44.

Release 1.4
-----------

Release 1.4 brings the hold buffers under the release 1.2 count in all
three macros, by chains restitched after the clock tree and hold repair at
the ends that miss its margin, with the input ports held 10 ps over it for
the four-copy trial (``runs/hold_scan.rst``). The timing exceptions are
traced endpoint by endpoint, with the reasons of the reset bound reworded
(``runs/timing_record.rst``, section Timing exceptions). A unit test counts
the tap-copy gates' edges, and sign-off's DRC and LVS run on the delivered
GDS of ``dfe6``. Design review cases H1 to H5 are closed. Release 1.4
changed the flow after placement only, and its layouts 18, 1200-9 and
dfe6-13 are those of every later release, with the flow of commit 6968651
and the RTL of commit 74504c3.

.. list-table::
   :header-rows: 1

   * - Goal
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - Hold buffers in the final DEF, at most release 1.2's (1,749, 1,855,
       3,092); release 1.3's in brackets (``make hold-report``)
     - 1,330 (4,003)
     - 1,410 (4,046)
     - 2,011 (6,396)
   * - Hold at FF; release 1.3's in brackets
     - +5.6 ps (+8.7)
     - +7.0 ps (+8.4)
     - +6.7 ps (+7.9)
   * - Clock skew and mean insertion, SS and FF (``make clock-report``)
     - 22.9 and 243.3 ps, 13.8 and 140.2 ps
     - 19.2 and 241.4 ps, 14.5 and 138.6 ps
     - 29.0 and 249.0 ps, 15.4 and 145.1 ps
   * - Scan: nine chains, every flop, chain rules held on the final DEF
       (``make check-scan``, ``make check-floorplan-routed``)
     - 7,923 flops, 66 spare flops tied off
     - the same
     - 11,273 flops, 82 spare flops tied off
   * - DRC and LVS of the delivered views
     - clean
     - clean
     - clean on the GDS named ``dfe6`` (``make signoff-delivered
       MACRO=dfe6``)

Release 1.4 is built from commit 7efab47.

Release 1.3
-----------

Release 1.3 lowers the full-load power of all three macros by 18 to 20%
with leaf clock gates, each macro closed again and signed off on its frozen
outline (``runs/power.rst``). A lockstep run holds the gated RTL to release
1.2's (``runs/lockstep.rst``), and design review cases P1 to P4 are closed.
The leaf gates changed the RTL after the freeze, with every change named in
the power record. The outlines stayed frozen, and the 54% rule holds the
netlists of the freezes. The figures below are revision 0's on the current
layouts, with release 1.3's own in brackets.

.. list-table::
   :header-rows: 1

   * - Goal
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - Full-load standard cells at TT, at or under release 1.3's and 15%
       under release 1.2's (``make check-idle-power``)
     - 23.656 mW (23.948; release 1.2 29.909, -20.9%)
     - 28.093 mW (28.437; 34.722, -19.1%)
     - 33.958 mW (34.438; 42.094, -19.3%)
   * - Idle standard cells at TT
     - 0.65 mW
     - 0.72 mW
     - 0.66 mW
   * - Workload average of sign-off with SRAMs (estimate)
     - 26.83 mW (26.95)
     - 28.93 mW (29.05)
     - 39.49 mW (39.67)
   * - Scan-path power at full load, TT (``make power-breakdown``)
     - 0.027 mW (0.307)
     - 0.038 mW (0.323)
     - 0.035 mW (0.526)
   * - Utilization after routing (``make check-utilization``)
     - 62.1% (63.5%)
     - 65.2% (66.5%)
     - 62.0% (63.7%)
   * - Root clock gate enables, close at full rate before the tree
       branches (``make timing-record``)
     - +566.5 ps or more
     - +451.3 ps or more
     - +564.2 ps or more
   * - Leaf clock gate enables, close at full rate at SS
     - +40.8 ps or more (118 gates)
     - +28.3 ps or more (118)
     - +46.7 ps or more (174)

Release 1.3 stays buildable from commit 717f9e5.

Release 1.2
-----------

Release 1.2 adds the six-region derivative ``dfe6``, closed at 941 ps by
the flow's own repair without SLVT cells or ECO, signed off and handed off
with every view renamed ``dfe6`` (``runs/dfe6.rst``). Its region count of 6
comes through the define that only ``design_dfe6.json`` gives, and its
outline was frozen from its own trial synthesis (185.328 x 123.66 um,
22,917.7 um2, aspect 1.499, 53.98% at the freeze), against its limits of
at most 23,150 um2 and 132,000 cells. Its slice columns are
split and spaced (``runs/route_congestion_dfe6.rst``). The bench time at
six regions and the bench tests that killed the surviving mutants of
``dfe_1200`` and ``dfe6`` are in ``runs/bench_dfe6.rst``, and the loop
sweep at six regions in ``runs/loop_sweep.rst``. Design review cases D1 to
D3 are closed.

Release 1.2 stays buildable from commit 710ce44.

Release 1.1
-----------

Release 1.1 adds the 1.2 GHz grade ``dfe_1200`` (833 ps), from the same RTL
and outline as ``dfe``, signed off with ``signoff/dfe_1200.toml``
(``runs/grade_1200.rst``). Both grades were signed off in a fresh clone of
commit f2530a4.

Release 1.0
-----------

Release 1.0 signs off ``dfe`` at 1.0625 GHz from a fresh clone, with the
release bars (``runs/release.rst``). The RTL was frozen at commit 34c8cd7
with ``NUM_REGIONS`` = 4, and the outline with it (153.36 x 102.6 um,
15,734.7 um2, aspect 1.495, 53.95% at the freeze, as the specification's
section RTL freeze derives it), against the limits of a die of at most
15,735 um2 and an aspect of 1.45 to 1.55. Release 1.0 was signed off again at
commit 5871eda. It closed these, each with its run:

- the routing reserve at the lane slice columns, 0 overflow with 25% of M2
  and 20% of M3 kept for pin access (``runs/route_congestion.rst``)
- the loop margin at every delay from 72 to 1,500 (``runs/loop_sweep.rst``)
- the timing record (``runs/timing_record.rst``)
- the spare cells (``doc/floorplan.rst``)
- the hand-off views read back (``doc/integration.rst``)
- the four-copy trial and the shared IR budget (``runs/phy_trial.rst``)

Every macro is one flat level, so each sign-off run is also the flat timing
of the whole design. The worst paths are in ``runs/timing_record.rst``,
``runs/timing_record_1200.rst`` and ``runs/timing_record_dfe6.rst``, and
the runs are tabled in ``runs/runs.rst``.

Hand-off views
--------------

``make release`` writes the views to ``build/handoff`` (``make release
GRADE=1200`` to ``build/dfe_1200/handoff``) and reads each one back. Both
grades have the same set of views under the same names. ``make release
MACRO=dfe6`` writes the derivative's views to ``build/dfe6/handoff``, each
named ``dfe6`` in place of ``dfe`` (``dfe6.gds``, ``dfe6.lef``, ``dfe6.v``
and so on, with the top cell, macro, cell, module and design renamed), adds
its DEF ``dfe6.def`` and the RTL wrapper ``dfe6.sv``, and reads every view
back against the signed-off layout, name by name. The hand-off section of
``doc/integration.rst`` gives the command and the check of every view.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read back by
   * - Layout
     - ``dfe.gds``
     - sign-off ``drc`` and ``lvs``, compared with the signed-off GDS
   * - Abstract
     - ``dfe.lef``
     - ``make check-handoff-lef``
   * - Timing models, SS and FF
     - ``dfe_slow.lib``, ``dfe_fast.lib``
     - ``make check-handoff-liberty``
   * - Netlist
     - ``dfe.v``
     - ``make check-handoff-netlist`` (equivalence with the RTL)
   * - Parasitics, SS and FF
     - ``dfe_slow.spef``, ``dfe_fast.spef``
     - compared with the flow's extraction
   * - Constraints, func and shift
     - ``dfe_func.sdc``, ``dfe_shift.sdc``
     - read into the Liberty check, every query matching
   * - Power, full load and idle at TT
     - ``dfe_power.rpt``
     - ``make check-handoff-power``
   * - Lane slices
     - ``slices.tcl``, ``slices.tsv``
     - ``make check-slices-routed`` on the layout
   * - Spare cells
     - ``dfe_spares.txt``
     - ``make check-spares`` (count against the flow settings)
   * - Layout as DEF (``dfe6`` and ``dfe_c``)
     - ``dfe6.def``
     - compared line by line with the final DEF, the design name aside
   * - Scan chains and test protocol (STIL)
     - ``dfe.stil``
     - ``make check-handoff-stil`` (each chain traced through ``dfe.v``),
       then ``make check-patterns`` (256 patterns against the RTL)
   * - RTL wrapper (``dfe6`` and ``dfe_c``)
     - ``dfe6.sv``
     - ``make check-handoff-wrapper`` (lint, and ``ID`` read as 0xDF06;
       0xDF16 for revision 1, 0xDF14 for ``dfe_c``)

For ``dfe6`` every view is also listed with the names it carries and
refused if any still says ``dfe``, and the GDS is compared shape for shape
with the signed-off one, its top cell mapped back (``doc/integration.rst``,
section Six-region derivative).

Make targets
------------

The test command, which the landing check (``.ci/run``) runs, is ``make
ci``. Its steps are these, in order:

- sign-off's lock, design, bench, coverage and mutants checks
- revision 1's testbench on the patched RTL with every run of its design
  description but ``history`` (``make eco1-bench``, and ``make
  eco1-bench-case`` shows it failing on a copy whose RTL clears
  ``clipped`` on any write)
- the flow of ``dfe`` from synthesis through placement, the equivalence of
  the placed netlist with the RTL, the early sign-off on the placed
  layout, and the floorplan and slice rules with their bad cases
- the scan description of the placed ``dfe`` layout, read back through the
  placed netlist, the pattern test there with the chain flush and 256
  weighted patterns and its bad case, and that set's pattern file, read
  back and applied, with its four cases (``make check-patterns-placed``)
- a stuck-at grade of 64 faults drawn from the placed ``dfe`` netlist at
  256 patterns, with planted clock faults and its five cases (``make
  fault-grade-placed``)
- placement and early sign-off of ``dfe_1200`` and ``dfe6``, with the
  floorplan and slice rules of ``dfe6``
- the early sign-off of each revision 1 level on its patched RTL's
  synthesized netlist
- for ``dfe_c``, placement, early sign-off and equivalence, the placed
  layout held to the patched copy's synthesized netlist, the floorplan and
  slice rules, and the refused cases of the ring patch and of revision 0's
  layout

``make signoff`` builds the layout to GDS from a clean checkout and runs
the whole sign-off and then the own checks (``make checks``). It keeps its
report apart for the trial top's checks (``make signoff-keep``).

``make release`` writes the GDS, LEF, Liberty at SS and FF, netlist, SPEF
per corner, SDC per mode, the STIL description of the scan chains and test
protocol, the slice script with its slots, the spare cell report and the
idle and full-load power reports to ``build/handoff/``. It reads each back
(``make check-handoff``, with the STIL file traced through the delivered
netlist cell by cell) and runs the pattern test in full on the delivered
netlist with its bad case (``make check-patterns``). The pattern test
loads, captures and unloads the chain flush and 1,024 weighted random
patterns with the protocol's timing and compares each response with that
of the RTL loaded by the STIL file's register names. For a shipped level
(revision 1 in ``make release-eco1``, and ``dfe_c``) ``make fault-grade``
then grades the set by stuck-at fault simulation of 2,000 sampled faults
on the delivered netlist (``runs/fault_grade.rst``). Every level's set is
written as ``<macro>_patterns.stil`` (``make handoff-patterns``), read
back and applied to the netlist against the RTL's unload, with its digest
held to the graded prefix's where the level is graded (``make
check-handoff-patterns`` and its four cases).

Last, ``make release`` runs ``make phy-trial``, which places four copies in
a trial PHY top from those views, routes it with fill, times it by hop,
analyses its drop and streams it to GDS. ``make phy-signoff`` then runs
sign-off's placement, macros, grid, routing, antenna, drc and lvs on that
top with ``signoff/phy_trial.toml``. For ``dfe6`` and ``dfe_c`` it runs
after ``make signoff-delivered``, whose report holds the copy's own drc
and lvs.

Targets outside the landing check:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make lockstep``
     - runs the bench on the RTL and on the RTL of release 1.2 side by
       side and compares every output
   * - ``make power-breakdown``
     - splits the full-load power of the last ``make check-idle-power`` by
       unit, register group and clock gate
   * - ``make hold-report``
     - sorts the hold buffers of the routed layout by the pin that they
       protect and the clock branches that they join
   * - ``make exception-table``
     - lists the endpoints of every timing exception
   * - ``make signoff-delivered MACRO=dfe6``
     - runs sign-off's DRC and LVS on the delivered views named ``dfe6``
   * - ``make region-gate-case``
     - shows the region's unit test failing on a tap-copy gate held open

Each of these targets takes a configuration:

.. list-table::
   :header-rows: 1

   * - Setting
     - Macro
     - Build folder
     - Sign-off configuration
     - Views
   * - none
     - ``dfe``
     - ``build/``
     - ``signoff/dfe.toml``
     - named ``dfe``
   * - ``GRADE=1200``
     - ``dfe_1200``
     - ``build/dfe_1200/``
     - ``signoff/dfe_1200.toml``
     - named ``dfe``
   * - ``MACRO=dfe6``
     - ``dfe6``
     - ``build/dfe6/``
     - ``signoff/dfe6.toml``
     - named ``dfe6``, with the wrapper ``phy/dfe6.sv``
   * - ``MACRO=dfe_c``
     - ``dfe_c``, from revision 1's patched copy, which is made first
     - ``build/dfe_c/``
     - ``signoff/dfe_c.toml``
     - named ``dfe_c``, with the wrapper ``phy/dfe_c.sv``

``SIGNOFF_JOBS`` sets the cores of a sign-off run, so that configurations
can run side by side.

Revision 1 (specification, section Revision 1) is built in ``eco1/`` of
each build folder from revision 0's final database. ``make eco1`` makes its
layout, and ``make signoff-eco1`` signs it off, keeps its report and runs
the own checks (``make signoff`` runs it after revision 0's sign-off).
``make eco1-record`` compares its wiring with revision 0's and draws the
changed nets.

``make release-eco1`` does what ``make release`` does on revision 1's own
files: its final layout, the patched copy's RTL, model, testbench and
wrapper, and its kept report (for ``dfe6``, the drc and lvs of its
delivered views). The views go to ``eco1/handoff/``. The release then
holds the revision 1 LEF to revision 0's pin by pin, with its outline and
obstructions, since the change moves no pin or obstruction. Only the
writer's comment line and the order of the pins may differ.

Open items
----------

Nothing is listed in ``signoff/pending``. The following are known and
stated where they apply.

- Release 1.9 is not complete. ``dfe6_eco1`` was signed off in the run
  that renewed its record, with the record check not applicable, and not
  again with ``--release``. ``make release``,
  ``make release-eco1``, the trial top's own checks and the trials of
  revision 1 were not run on the mended layouts, and the stuck-at grade and
  pattern files are those of release 1.8's netlists.
- ``dfe6`` and ``dfe_c`` hold their input ports 10 and 15 ps more than
  ``dfe`` at FF, since the four-copy trials of layouts dfe6-14 and c-3
  missed hold at ``scan_in`` by 2.4 and 10.8 ps (``runs/runs.rst``). The
  cause was traced no further than the trial's model, which clocks the
  tester from the copy's earliest register.
- The refused case of a ``dfe_c`` built from revision 0's RTL rests on
  sign-off's equivalence check against the patched copy's synthesized
  netlist, since the equivalence checker gave no answer on it in 8.5
  minutes.
- Like ``dfe6``, ``dfe_c`` is judged by sign-off under its build name
  ``dfe`` but for drc and lvs of its renamed views.
- Tracker moves to D - 1 at full rate leave the window buffer one read
  behind until a bubble. The equalizer port therefore has an interface rule
  (``eq_valid`` low at least once in every 128 cycles, design review R15).
  The measured tolerance is 268 cycles at four regions and 396 at six, a
  factor of 2.1 and 3.1 over the rule. Beyond the rule the region test and
  the bench show wrong symbols, and both keep these cases as listed misses
  (``runs/loop_sweep.rst``).
- Timing through the SRAMs, their power and the IR drop rest on the SRAM's
  typical-only view and on 3 mW per SRAM, so they are estimates.
- The DRC deck runs on 36 of the 176 windows of 10 um that sign-off draws
  for ``dfe``, and on 50 of 247 for ``dfe6``.
- Equivalence is proved with ``scan_en`` at 0. The chains are covered by
  the scan shift test and by the pattern test, whose capture is slow.
- The reset pins pass the crossing check on their written reason. Their
  synchronizers are tested by the reset runs and the four-state reset
  check.
- The clock-to-output arcs of the timing models carry no derate, so the top
  must apply the 5% cell derates (``doc/integration.rst``).
- With a core clock slower than about 1.7 ns a ring access can find the
  handshake busy and is dropped (``RING_STATUS.dropped``). A ring reset in
  mid-handshake is covered at any core period, since the core side
  finishes the handshake and the ring side waits for it. The ring's unit
  test runs it at core periods of 25 ns to 1 us (``runs/ring_reset.rst``).
- The PHY trial tops pass sign-off's layout and deck checks and are not
  signed off. Their timing and drop are the trial's own, drc samples 211
  of the 1,053 windows of the ``dfe`` top (282 of 1,410 of ``dfe6``), and
  the equalizer and decoder stand-ins are blockages, not layouts. The top
  drop meets the top's 1.0% share only with bumps at a 50 um pitch or
  less. The ``dfe6`` trial leaves the least margin on VSS, 0.75%.
- tool: on ASAP7 sign-off's lvs passes the trial top's copies without the
  copy's earlier drc and lvs run, and with the report of another GDS, so
  it does not show that the copy's own decks passed. ``make
  check-copy-report`` stands in (the report must name the copy's GDS by
  SHA-256, with drc and lvs passed) and runs first in ``make
  phy-signoff``. It passed on the reports of all four macros. There is no
  pending row, since nothing fails under the check and the top is not a
  level of the design.
- The renamed views of ``dfe6`` are read back against the signed-off
  layout (shapes, pins, line for line, equivalence of the netlist).
  Sign-off's DRC and LVS passed on the renamed GDS and DEF with ``make
  signoff-delivered MACRO=dfe6``, which names the top cell through a design
  description of its own, ``design_dfe6_views.json`` (top ``dfe6``, the RTL
  and its wrapper, no bench). Every other check of sign-off judges the
  design under its build name ``dfe`` (``runs/release.rst``, section
  Delivered views of dfe6 through DRC and LVS).
- Revision 1 routes each touched net again whole, clock leaves included,
  since a branch from an old sink left router markers (``runs/revision1.rst``).
  On the mended layouts it routed 80, 79 and 74 nets again with no marker,
  and its hold at FF is +7.2, +7.4 and +7.2 ps. Its four-copy trials were not run on
  these layouts. One AO221 spare of ``dfe`` (``spare_ring_0_6``) stays free
  through ``eco/spares_avoid.tsv``, since the router could not reach all its
  pins past the held wiring of release 1.7's layout.
- Revision 1's bench checks ``clipped`` only while the core is quiet, and
  not where a bubble leaves the group of a clear open
  (``runs/revision1_bench.rst``).
- The testbench's own misses are listed in ``tb/README.rst``. Sign-off's
  mutants run the locked bench alone, so four survivors of its draws are
  caught by tests beside the bench and still count there: the write
  group's reset value and ``cfg_valid`` held at 1 after an access (the
  ring node's test in ``tests/unit/dfe_core_tests.sh``), the ring reset term
  of the request's initialization stuck at 0 (its section on both resets,
  ``runs/ring_reset.rst``), and the tracker's gate reset term inverted (the
  tracker's test).
- No macro uses SLVT cells. On release 1.8's layouts, at a clock 5% faster
  than the 1.2 GHz grade, the region sums, LMS accumulators and SRAM
  addresses failed by up to 16.9 ps (``runs/timing_record_1200.rst``), and
  at 5% faster than the 1.0625 GHz grade by up to 19.1 ps. This was not
  repeated on the mended layouts.
- Of the power work, power recovery on the global routes changed no cell,
  and a clock tree with larger sink clusters and a looser slew overflowed
  at global route. Neither was kept (``runs/power.rst``).
- Of the hold work, taking a late leaf gate's clock one level higher
  overshot and was not kept, no other tree option was tried, and the clock
  skew is that of release 1.3. The hold margin between registers stays at
  10 ps, since ends aimed at 4 ps lost up to 10.2 ps to extraction
  (``runs/hold_scan.rst``). The derivative pads its eq inputs for 15 ps
  more hold than the other input ports.
- Stuck-at coverage of the delivered set, graded on release 1.8's
  netlists, is 84.90 to 85.95%, under 95%. The largest undetected classes
  are random-resistant region logic (accumulators, product selects), the
  enables of the coefficient copy gates, and faults behind the masked
  window buffer and the SRAMs (``runs/fault_grade.rst``). At-speed capture
  from the functional clock is out of scope, so delay faults are not graded.
- Release 1.9, which grades each shipped level again in its own build and
  writes the pattern file of every level, has not been built yet.
- The pattern test masks the window buffer flops, which capture SRAM read
  data, so the logic between the SRAMs and those flops is not seen, and it
  finds the masked set in the netlist under test.
- The timing record's ``scan_en`` margin counts to the clock edge at the
  ports and leaves out the clock insertion and each pin's setup time, which
  are a few hundred picoseconds against a margin of over 16 ns.
- The order of the flops along each scan chain follows the clock tree, so a
  test program must take the STIL file of its release.
