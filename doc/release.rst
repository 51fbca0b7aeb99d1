Release 1.8
===========

Release 1.8 adds the compact derivative ``dfe_c``: revision 1's function
(four regions, ``ID`` 0xDF14, ``CORE_STATUS.clipped``) at 941 ps on 85% of
the die of ``dfe``, 141.696 x 94.500 um (13,390.3 um2). It is built from
the patched copy of revision 1 with the copy's design description, laid
out on a floorplan of its own (layout c-2: the lane registers on every
other row in columns of at most 34, below the ring node patch), signed off
with ``signoff/dfe_c.toml`` and its locked limits, and handed off under its
own name (``runs/compact.rst``). The six released levels are those of
release 1.7. The scripts that they share with ``dfe_c`` changed (placement
and slices, settings, Makefile), and their final DEFs, rebuilt in the
release clone, equal release 1.7's, so their sign-off was not repeated;
the rest of this section describes them as released in 1.7.
``runs/release.rst`` (section Release 1.8) records the runs. A fresh
clone of commit 4af9155 gave SIGNOFF PASS for ``dfe_c`` with
``--release`` (29 checks, the record among them) and every own check,
``make release MACRO=dfe_c`` passed with the trial top's checks, and 47
bad cases were refused. Release 1.8 is built from commit 4af9155; the
commits after it change records and documents only.

Release 1.7 added revision 1 of the three macros, the 1.0625 GHz grade of
``dfe`` (core clock 941 ps), its 1.2 GHz grade ``dfe_1200`` (833 ps) and the
six-region derivative ``dfe6`` (941 ps). Revision 1 adds the sticky bit
``CORE_STATUS.clipped`` and the revision number in ``ID`` bits 7:4, so
``ID`` reads 0xDF14 for ``dfe`` and 0xDF16 for ``dfe6`` (Plasencia-DFE
interface, section Revisions). It is made on the released layouts 18,
1200-9 and dfe6-13 with spare cells and metal alone: 28, 27 and 28 spare
cells, no cell added, removed, resized or moved but the seven used spare
flops, which take their registers' names (``runs/revision1.rst``).
Revision 0 is release 1.6 as built. Its RTL, bench, constraints, flow,
outlines, pins and layouts are unchanged, its final DEFs equal release
1.4's byte for byte, and revision 1's RTL, model and testbench are
revision 0's with ``eco/revision1.patch`` applied to a copy in the build
folder. Each revision 1 level (``dfe_eco1``, ``dfe_1200_eco1``,
``dfe6_eco1``) has its own sign-off configuration with the same locked
limits, a ``[frozen]`` table whose start is revision 0's final DEF, and
the patched RTL's synthesis as the equivalence reference.

All three were built from an empty ``build/`` in a fresh clone of commit
aae270b, pulled to e512e42 before the revision 1 part: ``make signoff
SIGNOFF_ARGS=--release``, ``make signoff SIGNOFF_ARGS=--release
GRADE=1200`` and ``make signoff SIGNOFF_ARGS=--release MACRO=dfe6`` each
gave SIGNOFF PASS with nothing open for both revisions, so the whole runs
of all six levels held the release bars, and every own check of both
revisions passed. Revision 0's final DEFs equal release 1.4's byte for
byte. ``make release-eco1`` then passed for all three: revision 1's views
written and read back, the STIL read-back and the pattern test on the
delivered netlist against the patched RTL, for ``dfe6`` the wrapper test
with 0xDF16 and drc and lvs of the renamed views, the four-copy trial and
the top's checks, and revision 1's LEF equal to revision 0's pin by pin.
``runs/release.rst`` records the runs and ``runs/revision1.rst`` the
change. Release 1.7 is built from commit e512e42; the commits after it
up to 2b2df8e change documents, records and the order of ``make
release-eco1``'s first steps only.

Revision 1
----------

Revision 1's views stand in ``eco1/handoff/`` of each build folder under
the same names as revision 0's, with the spare report listing the used
spares. Its LEF equals revision 0's pin by pin, outline and obstructions
included: no pin or obstruction changed, and the writer puts the supply
pins first and another comment line. Its GDS, netlist, Liberty, SPEF,
STIL, spare report and power reports are its own. A top that takes
revision 1 needs no change of placement, pins or supply; a test program
takes revision 1's STIL file, since seven chains are one flop longer.

Views
-----

``make release`` writes the views to ``build/handoff`` (``make release
GRADE=1200`` to ``build/dfe_1200/handoff``) and reads each one back. Both
grades have the same set of views under the same names. ``make release
MACRO=dfe6`` writes the derivative's views to ``build/dfe6/handoff``, each
named ``dfe6`` in place of ``dfe`` (``dfe6.gds``, ``dfe6.lef``, ``dfe6.v``
and so on, with the top cell, macro, cell, module and design renamed), adds
its DEF ``dfe6.def`` and the RTL wrapper ``dfe6.sv``, and reads every view
back against the signed-off layout, name by name. The hand-off section of ``doc/integration.rst`` gives the command and
the check of every view.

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
   * - Layout as DEF (``dfe6`` only)
     - ``dfe6.def``
     - compared line by line with the final DEF, the design name aside
   * - Scan chains and test protocol (STIL)
     - ``dfe.stil``
     - ``make check-handoff-stil`` (each chain traced through ``dfe.v``),
       then ``make check-patterns`` (256 patterns against the RTL)
   * - RTL wrapper (``dfe6`` only)
     - ``dfe6.sv``
     - ``make check-handoff-wrapper`` (lint, and ``ID`` read as 0xDF06)

For ``dfe6`` every view is also listed with the names it carries and
refused if any still says ``dfe``, and the GDS is compared shape for shape
with the signed-off one, its top cell mapped back (``doc/integration.rst``,
section Six-region derivative).

Figures
-------

Revision 0's layouts are those of release 1.4, so its figures stand, and
the release 1.7 runs gave them again. Figures of release 1.3 are in
brackets. Revision 1's figures are in the README's table of revision 1 and
in ``runs/revision1.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfe``, layout 18
     - ``dfe_1200``, layout 1200-9
     - ``dfe6``, layout dfe6-13
   * - Setup at SS, func and shift
     - +38.5 ps, +240.8 ps
     - +29.1 ps, +214.8 ps
     - +38.7 ps, +175.7 ps
   * - Hold at FF, both modes
     - +5.6 ps (+8.7)
     - +7.0 ps (+8.4)
     - +6.7 ps (+7.9)
   * - Hold buffers in the final DEF
     - 1,330 (4,003; 1,749 in release 1.2)
     - 1,410 (4,046; 1,855)
     - 2,011 (6,396; 3,092)
   * - Decisions delivered at 15 of 17
     - 5,626.1 per us
     - 6,355.5 per us
     - 5,626.1 per us
   * - Standard cells at TT, full load and idle
     - 23.66 mW (23.95), 0.65 mW (2.73%)
     - 28.09 mW (28.44), 0.72 mW (2.56%)
     - 33.96 mW (34.44), 0.66 mW (1.95%)
   * - Power in the sign-off workload (estimate)
     - 26.8 mW (26.9)
     - 28.9 mW (29.0)
     - 39.5 mW (39.7)
   * - Leaf clock gates, worst enable at SS
     - 118 gates, +40.8 ps
     - 118 gates, +28.3 ps
     - 174 gates, +46.7 ps
   * - Root clock gate enables, worst setup
     - +566.5 ps
     - +451.3 ps
     - +564.2 ps
   * - Cells, synthesized and placed
     - 43,129 and 50,280 (396 spare cells)
     - 44,990 and 53,720 (396 spare cells)
     - 63,430 and 73,942 (492 spare cells)
   * - Die, utilization after routing
     - 153.36 x 102.6 um (15,734.7 um2, aspect 1.495), 62.1%
     - the same die, 65.2%
     - 185.328 x 123.66 um (22,917.7 um2, aspect 1.499), 62.0%
   * - Global route overflow, router violations
     - 0 with 25% of M2 and 20% of M3 reserved, 0
     - 0 with the same reserve, 0
     - 0 with the same reserve, 0
   * - IR drop (estimate)
     - 0.57% VDD, 0.64% VSS
     - 0.59% VDD, 0.66% VSS
     - 0.57% VDD, 0.65% VSS
   * - SLVT share, slices
     - 0.0%, 0.000 um of 918 registers
     - 0.0%, 0.000 um of 918 registers
     - 0.0%, 0.000 um of 1,122 registers
   * - Coverage, mutants
     - 99.5% and 99.4%; 28 of 30 and 18 of 20
     - 99.5% and 99.4%; 28 of 30 and 18 of 20
     - 99.5% and 99.4%; 29 of 30 and 19 of 20
   * - Clock skew and mean insertion at SS
     - 22.9 ps, 243.3 ps
     - 19.2 ps, 241.4 ps
     - 29.0 ps, 249.0 ps
   * - Scan chains in the STIL file, read back
     - 7,923 cells on 9 chains (978 or 979 on ``core_clk``, 96 on
       ``ring_clk``), 66 spare flops on none
     - the same lengths, in another order
     - 11,273 cells (1,397 or 1,398, and 96), 82 spare flops on none
   * - Pattern test, 256 patterns
     - 7,203 positions compared, 720 masked (SRAM read data), 0 mismatches
     - the same
     - 10,193 compared, 1,080 masked, 0 mismatches
   * - ``scan_en`` latest arrival at SS, flops and clock gates, against
       18 ns
     - 1,032.1 ps, 975.7 ps
     - 1,335.7 ps, 1,333.9 ps
     - 1,784.4 ps, 1,556.1 ps
   * - PHY trial top in sign-off's checks
     - placement, macros, grid, routing, drc and lvs passed, antenna N/A,
       SIGNOFF PARTIAL; 487,237 fill cells
     - the same; 487,221 fill cells
     - the same, the copy's drc and lvs from ``make signoff-delivered``;
       562,740 fill cells
   * - PHY trial
     - four copies placed, 0 overflow and 0 router violations, every class
       met at SS and FF (worst hold +5.8 ps at ``scan_in`` in func; in
       shift +1,784.9 ps at the tester's ``scan_in`` and +105.5 ps copy to
       copy), top drop 0.42% and 0.58% against its 1.0% share
     - the same at a top clock of 833 ps (+8.9 ps, +1,787.8 ps,
       +100.1 ps), top drop 0.52% and 0.68%
     - four copies of ``dfe6`` from its renamed views, the same (+3.9 ps,
       +1,764.7 ps, +108.9 ps), top drop 0.62% and 0.75%

Compact derivative
------------------

``make release MACRO=dfe_c`` writes the views of ``dfe_c`` to
``build/dfe_c/handoff``, named ``dfe_c`` as those of ``dfe6`` are named
``dfe6``, with ``dfe_c.def`` and the RTL wrapper ``dfe_c.sv``, and reads
each back as for ``dfe6``. The wrapper instantiates ``dfe`` with four
regions and takes the RTL of the patched copy; its test reads ``ID``
0xDF14. The views description for sign-off's drc and lvs on the delivered
GDS is the patched copy's ``design_dfe_c_views.json``. Figures of layout
c-2 from the release runs, against ``dfe`` revision 1:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfe_c``, layout c-2
     - ``dfe_eco1``
   * - Die, utilization after routing
     - 141.696 x 94.5 um (13,390.3 um2, aspect 1.499), 73.2%
     - 153.36 x 102.6 um, 62.1%
   * - Setup at SS, func and shift; hold at FF
     - +42.1 ps, +221.6 ps; +6.0 ps
     - +38.3 ps, +240.8 ps; +5.6 ps
   * - Standard cells at TT, full load; idle against full load
     - 23.61 mW; 2.74%
     - 23.69 mW; 2.74%
   * - Power in the sign-off workload, IR drop VDD and VSS (estimates)
     - 26.8 mW; 0.57%, 0.62%
     - 26.8 mW; 0.57%, 0.64%
   * - Hold buffers; skew and mean insertion at SS
     - 1,504; 21.4 ps, 259.2 ps
     - 1,330; 22.9 ps, 243.3 ps
   * - Cells, synthesized and placed
     - 42,924 and 49,475 (396 spare cells, all free)
     - 42,924 and 50,280 (396, 28 used)
   * - Scan chains in the STIL file; pattern test
     - 7,930 cells on 9 chains; 256 patterns, 7,210 compared, 720 masked,
       0 mismatches
     - the same
   * - PHY trial
     - die 761.184 x 120.42 um (91,661 um2), every class met, worst hold
       +2.0 ps at ``scan_in`` in func, top drop 0.74% and 0.62%; top's
       checks passed, SIGNOFF PARTIAL by design
     - die 807.84 x 128.52 um (103,824 um2), +4.5 ps, 0.42% and 0.58%

Open items
----------

Nothing is listed in ``signoff/pending``. The following are known and
stated where they apply:

- ``dfe_c``'s four-copy trial holds at ``scan_in`` in func by +2.0 ps, the
  smallest margin of the trials, and its top drop on VDD is 0.74% of the
  1.0% share. The lower hold was traced only as far as the copy's earliest
  register, with which the trial clocks the tester, lying 7.7 ps ahead of
  the mean arrival at FF.
- The refused case of a ``dfe_c`` built from revision 0's RTL rests on
  sign-off's equivalence check against the patched copy's synthesized
  netlist; the equivalence checker gave no answer on it in 8.5 minutes.
- Like ``dfe6``, ``dfe_c`` is judged by sign-off under its build name
  ``dfe`` but for drc and lvs of its renamed views.

- Tracker moves to D - 1 at full rate leave the window buffer one read
  behind until a bubble. The equalizer port therefore has an interface rule
  (``eq_valid`` low at least once in every 128 cycles, design review R15),
  which leaves a factor of 2.1 at four regions and 3.1 at six.
  Beyond the rule the region test and the bench show wrong symbols; both
  keep these cases as listed misses (``runs/loop_sweep.rst``).
- Timing through the SRAMs, their power and the IR drop rest on the SRAM's
  typical-only view and on 3 mW per SRAM, so they are estimates.
- The DRC deck runs on 36 of the 176 windows of 10 um that sign-off draws
  for ``dfe``, and on 50 of 247 for ``dfe6``.
- Equivalence is proved with ``scan_en`` at 0. The chains are covered by
  the scan shift test and by the pattern test, whose capture is slow.
- The reset pins pass the crossing check on their written reason.
- The clock-to-output arcs of the timing models carry no derate, so the top
  must apply the 5% cell derates (``doc/integration.rst``).
- With a core clock slower than about 1.7 ns a ring access can find the
  handshake busy and is dropped (``RING_STATUS.dropped``).
- The PHY trial tops pass sign-off's layout and deck checks and are not
  signed off. Their timing and drop are the trial's own, drc samples 211
  of the 1,053 windows of the ``dfe`` top (282 of 1,410 of ``dfe6``), and
  the equalizer and decoder stand-ins are blockages, not layouts. The top
  drop meets the top's 1.0% share only with bumps at a 50 um pitch or
  less. The ``dfe6`` trial leaves the least margin, 0.75% on VSS, and the
  least hold at the input pins, +3.9 ps at ``scan_in``.
- tool: on ASAP7 sign-off's lvs passes the trial top's copies without the
  copy's earlier drc and lvs run, and with the report of another GDS.
  ``make check-copy-report`` stands in and runs first in ``make
  phy-signoff``; it passed on the reports of all three copies.
- The renamed views of ``dfe6`` are read back against the signed-off
  layout (shapes, pins, line for line, equivalence of the netlist).
  Sign-off's DRC and LVS passed on the renamed GDS and DEF with
  ``make signoff-delivered MACRO=dfe6``, which names the top cell through
  a design description of its own, ``design_dfe6_views.json`` (top
  ``dfe6``, the RTL and its wrapper, no bench). Every other check of
  sign-off judges the design under its build name ``dfe`` (Releases:
  reproduced sign-off and release bars, section Delivered views of dfe6
  through DRC and LVS).
- Revision 1 routes each touched net again whole, clock leaves included,
  since a branch from an old sink left router markers. In ``dfe6`` six
  clock leaves and four scan nets of the chain links reached M6 and lose
  it, and the worst hold at FF fell from +6.73 to +5.52 ps on a lane whose
  leaf was routed again; in the trials the hold at ``scan_in`` fell from
  +5.8 to +4.5 ps (``dfe``), +8.9 to +8.1 ps and +3.9 to +2.7 ps (``dfe6``). One AO221 spare of ``dfe`` is left free because
  the router could not reach all its pins past the held wiring
  (``runs/revision1.rst``).
- Revision 1's bench checks ``clipped`` only while the core is quiet and
  not where a bubble leaves the group of a clear open
  (``runs/revision1_bench.rst``).
- The testbench's own misses are listed in ``tb/README.rst``. The bench is
  locked for this release, and sign-off's mutants, which run the bench
  alone, keep survivors in the new gate logic: the write group's reset
  value and the tracker's inverted reset term, which the unit tests beside
  the bench catch, the region's reset term stuck at 1, which only holds the
  tap-copy gates open and changes no output, and which the region's unit
  test fails by its count of gated edges (``make region-gate-case``), and a stuck
  bit of a region's tap magnitude for the tracker in ``dfe``, which the
  region's unit test catches (``runs/power.rst``, section Function and test).
- No macro uses SLVT cells. At a clock 5% faster than the 1.2 GHz
  grade the region sums, LMS accumulators and SRAM addresses fail by up to
  17.0 ps (``runs/timing_record_1200.rst``), and at 5% faster than the
  1.0625 GHz grade by up to 19.1 ps.
- Of the power work, power recovery on the global routes changed no cell,
  and a clock tree with larger sink clusters and a looser slew overflowed
  at global route; neither was kept (``runs/power.rst``).
- Of the hold work, taking a late leaf gate's clock one level higher
  overshot and was not kept, no other tree option was tried, and the clock
  skew is that of release 1.3. The hold margin between registers stays at
  10 ps, since ends aimed at 4 ps lost up to 10.2 ps to extraction
  (``runs/hold_scan.rst``).
- Stuck-at coverage has no figure, because no test pattern generator is
  installed, and the specification claims none. At-speed capture from the functional clock is out of scope.
- The pattern test masks the window buffer flops, which capture SRAM read
  data, so the logic between the SRAMs and those flops is not seen, and
  it finds the masked set in the netlist under test.
- The timing record's ``scan_en`` margin counts to the clock edge at the
  ports and leaves out the clock insertion and each pin's setup time, which
  are a few hundred picoseconds against a margin of over 16 ns.
- The order of the flops along each scan chain follows the clock tree, so a
  test program must take the STIL file of this release.
