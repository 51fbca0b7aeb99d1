Release 1.3
===========

Release 1.3 holds the same three macros of one RTL as release 1.2: the
1.0625 GHz grade of ``dfe`` (core clock 941 ps, layout 10), its 1.2 GHz
grade ``dfe_1200`` (833 ps, layout 1200-3) and the six-region derivative
``dfe6`` (941 ps, layout dfe6-6). It adds leaf clock gates on the register
groups that hold their value in most cycles (``spec.rst``, section Leaf
clock gates), which lower the standard-cell power at full load by 19.9%,
18.1% and 18.2% below release 1.2, each beyond its goal of 15%
(``runs/power.rst``). Outlines, pins, supply layers and view names are
those of release 1.2, so each macro fits the slot of its predecessor.
Release 1.2 stays buildable from commit 710ce44.

All three were built from an empty ``build/`` in a fresh clone of commit
74504c3. The clone was pulled to commit 5c114b3, which adds the renewed
sign-off record of the gated layouts and changes only records, documents,
unit tests and scripts besides, and there ``make signoff`` and ``make
signoff GRADE=1200`` gave SIGNOFF PASS and passed every own check. The
four-copy trial of the derivative then missed hold at its eq pins, so its
flow pads the eq inputs for more hold (commit 62d66b0, ``runs/power.rst``).
In the clone pulled to 62d66b0, ``make signoff MACRO=dfe6`` rebuilt the
derivative's layout, gave SIGNOFF PASS and passed every own check, and
recorded its figures (commit 2db8669). The layouts of ``dfe`` and
``dfe_1200`` at 62d66b0 are those of 74504c3, DEF and GDS compared byte for
byte. ``signoff run --release`` on ``signoff/dfe.toml``,
``signoff/dfe_1200.toml`` and ``signoff/dfe6.toml`` gave SIGNOFF PASS with
nothing open, and ``make release`` and ``make phy-trial`` passed for all
three in the same clone. ``runs/release.rst`` records the runs, and
``runs/power.rst`` the power work.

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
   * - RTL wrapper (``dfe6`` only)
     - ``dfe6.sv``
     - ``make check-handoff-wrapper`` (lint, and ``ID`` read as 0xDF06)

For ``dfe6`` every view is also listed with the names it carries and
refused if any still says ``dfe``, and the GDS is compared shape for shape
with the signed-off one, its top cell mapped back (``doc/integration.rst``,
section Six-region derivative).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfe``, layout 10
     - ``dfe_1200``, layout 1200-3
     - ``dfe6``, layout dfe6-6
   * - Setup at SS, func and shift
     - +46.5 ps, +225.1 ps
     - +35.3 ps, +235.5 ps
     - +46.1 ps, +171.4 ps
   * - Hold at FF, both modes
     - +8.7 ps
     - +8.4 ps
     - +7.9 ps
   * - Decisions delivered at 15 of 17
     - 5,626.1 per us
     - 6,355.5 per us
     - 5,626.1 per us
   * - Standard cells at TT, full load (release 1.2) and idle
     - 23.95 mW (29.91), 0.65 mW (2.7%)
     - 28.44 mW (34.72), 0.71 mW (2.5%)
     - 34.44 mW (42.09), 0.67 mW (1.9%)
   * - Power in the sign-off workload (estimate, release 1.2)
     - 26.9 mW (29.5)
     - 29.0 mW (31.7)
     - 39.7 mW (43.1)
   * - Leaf clock gates, worst enable at SS
     - 118 gates, +47.7 ps
     - 118 gates, +34.5 ps
     - 174 gates, +50.0 ps
   * - Root clock gate enables, worst setup
     - +562.5 ps
     - +450.7 ps
     - +566.9 ps
   * - Cells, synthesized and placed
     - 43,129 and 52,720 (396 spare cells)
     - 44,990 and 55,857 (396 spare cells)
     - 63,430 and 78,337 (492 spare cells)
   * - Die, utilization after routing
     - 153.36 x 102.6 um (15,734.7 um2, aspect 1.495), 63.5%
     - the same die, 66.5%
     - 185.328 x 123.66 um (22,917.7 um2, aspect 1.499), 63.7%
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
     - 22.9 ps, 242.9 ps
     - 19.3 ps, 241.6 ps
     - 27.9 ps, 248.8 ps
   * - PHY trial
     - four copies placed, 0 overflow and 0 router violations, every class
       met at SS and FF, top drop 0.43% and 0.59% against its 1.0% share
     - the same at a top clock of 833 ps, top drop 0.52% and 0.68%
     - four copies of ``dfe6`` from its renamed views, the same, top drop
       0.63% and 0.75%

Open items
----------

Nothing is listed in ``signoff/pending``. The following are known and
stated where they apply:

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
- Equivalence is proved with ``scan_en`` at 0. The scan test shifts through
  every chain and does not capture.
- The reset pins pass the crossing check on their written reason.
- The clock-to-output arcs of the timing models carry no derate, so the top
  must apply the 5% cell derates (``doc/integration.rst``).
- With a core clock slower than about 1.7 ns a ring access can find the
  handshake busy and is dropped (``RING_STATUS.dropped``).
- The PHY placement trials ran no DRC or LVS on their tops, and their top
  drop meets the top's 1.0% share only with bumps at a 50 um pitch or less.
  The ``dfe6`` trial leaves the least margin, 0.75% on VSS.
- The renamed views of ``dfe6`` are read back against the signed-off
  layout (shapes, pins, line for line, equivalence of the netlist).
  Sign-off's DRC and LVS passed on the renamed GDS and DEF with
  ``make signoff-delivered MACRO=dfe6``, which names the top cell through
  a design description of its own, ``design_dfe6_views.json`` (top
  ``dfe6``, the RTL and its wrapper, no bench). Every other check of
  sign-off judges the design under its build name ``dfe`` (Releases:
  reproduced sign-off and release bars, section Delivered views of dfe6
  through DRC and LVS).
- The testbench's own misses are listed in ``tb/README.rst``. The bench is
  locked for this release, and sign-off's mutants, which run the bench
  alone, keep survivors in the new gate logic: the write group's reset
  value and the tracker's inverted reset term, which the unit tests beside
  the bench catch, the region's reset term stuck at 1, which only holds the
  tap-copy gates open and which no test of function can see, and a stuck
  bit of a region's tap magnitude for the tracker in ``dfe``, which the
  region's unit test catches (``runs/power.rst``, section Function and test).
- No macro uses SLVT cells. At a clock 5% faster than the 1.2 GHz
  grade the SRAM addresses, region sums and LMS accumulators fail by up to
  14.8 ps (``runs/timing_record_1200.rst``).
- Of the power work, power recovery on the global routes changed no cell,
  and a clock tree with larger sink clusters and a looser slew overflowed
  at global route; neither was kept (``runs/power.rst``).
