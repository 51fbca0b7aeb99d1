Release 1.2
===========

Release 1.2 holds three macros of one RTL: the 1.0625 GHz grade of ``dfe``
(core clock 941 ps, layout 9) and its 1.2 GHz grade ``dfe_1200`` (833 ps,
layout 1200-2), both as in release 1.1, and the six-region derivative
``dfe6`` (941 ps, layout dfe6-4) with six SRAMs, 48 taps and an outline of
its own (185.328 x 123.66 um). The grades of ``dfe`` have four regions, the
outline frozen with the RTL at commit 34c8cd7 (153.36 x 102.6 um) and the
same pins and supply layers, so either fits the same slot of the PHY top.
The derivative takes its region count from the define of its design
description, and its views are named ``dfe6``, so a PHY library can hold
it beside ``dfe``. All three were built from an empty ``build/`` in a fresh
clone of commit a4229d7 (``dfe`` from 77ac14e, which differs only in a
record and a document). There ``make signoff`` (with ``GRADE=1200`` and
``MACRO=dfe6`` for the other two) rebuilt each layout to GDS, gave SIGNOFF
PASS and passed every own check, and ``signoff run --release`` on
``signoff/dfe.toml``, ``signoff/dfe_1200.toml`` and ``signoff/dfe6.toml``
gave SIGNOFF PASS with nothing open. ``make release`` and ``make
phy-trial`` then passed for all three in the same clone.
``runs/release.rst`` records the runs, ``runs/grade_1200.rst`` the closure
of the faster grade and ``runs/dfe6.rst`` that of the derivative.

The layouts of ``dfe`` and ``dfe_1200`` are the same as in release 1.1,
DEF and GDS compared byte for byte, and so are their hand-off views.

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
     - ``dfe``, layout 9
     - ``dfe_1200``, layout 1200-2
     - ``dfe6``, layout dfe6-4
   * - Setup at SS, func and shift
     - +57.4 ps, +192.3 ps
     - +31.9 ps, +196.8 ps
     - +43.5 ps, +168.9 ps
   * - Hold at FF, both modes
     - +8.9 ps
     - +8.9 ps
     - +8.9 ps
   * - Decisions delivered at 15 of 17
     - 5,626.1 per us
     - 6,355.5 per us
     - 5,626.1 per us
   * - Cells, synthesized and placed
     - 44,874 and 52,276 (396 spare cells)
     - 48,051 and 56,131 (396 spare cells)
     - 66,240 and 74,799 (492 spare cells)
   * - Die, utilization after routing
     - 153.36 x 102.6 um (15,734.7 um2, aspect 1.495), 63.7%
     - the same die, 66.0%
     - 185.328 x 123.66 um (22,917.7 um2, aspect 1.499), 62.2%
   * - Global route overflow, router violations
     - 0 with 25% of M2 and 20% of M3 reserved, 0
     - 0 with the same reserve, 0
     - 0 with the same reserve, 0
   * - IR drop (estimate)
     - 0.57% VDD, 0.64% VSS
     - 0.59% VDD, 0.66% VSS
     - 0.57% VDD, 0.65% VSS
   * - Power in the sign-off workload (estimate)
     - 29.5 mW
     - 31.7 mW
     - 43.1 mW
   * - Standard cells at TT, full load and idle
     - 29.9 mW and 0.70 mW (2.3%)
     - 34.7 mW and 0.76 mW (2.2%)
     - 42.1 mW and 0.79 mW (1.9%)
   * - SLVT share, slices
     - 0.0%, 0.000 um of 918 registers
     - 0.0%, 0.000 um of 918 registers
     - 0.0%, 0.000 um of 1,122 registers
   * - Coverage, mutants
     - 99.5% and 99.4%; 30 of 30 and 20 of 20
     - 99.5% and 99.4%; 30 of 30 and 20 of 20
     - 99.5% and 99.4%; 30 of 30 and 20 of 20
   * - Clock skew and mean insertion at SS
     - 10.4 ps, 209.5 ps
     - 12.0 ps, 207.2 ps
     - 14.8 ps, 223.5 ps
   * - Root clock gate enables, worst setup
     - +603.0 ps
     - +494.5 ps
     - +595.7 ps
   * - PHY trial
     - four copies placed, 0 overflow and 0 router violations, every class
       met at SS and FF, top drop 0.49% and 0.68% against its 1.0% share
     - the same at a top clock of 833 ps, top drop 0.56% and 0.79%
     - four copies of ``dfe6`` from its renamed views, the same, top drop
       0.72% and 0.86%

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
  The ``dfe6`` trial leaves the least margin, 0.86% on VSS.
- The renamed views of ``dfe6`` are read back against the signed-off
  layout (shapes, pins, line for line, equivalence of the netlist), but
  sign-off's DRC and LVS ran on the layout under its build name ``dfe``,
  not on the renamed GDS.
- The testbench's own misses are listed in ``tb/README.rst``. Its
  checks gained two tests for release 1.2, which killed the surviving
  mutants of the 1.2 GHz grade and of the derivative; every draw now
  catches 30 of 30 and 20 of 20.
- No macro uses SLVT cells. At a clock 5% faster than the 1.2 GHz
  grade the region sums, LMS accumulators and SRAM addresses fail by up to
  16 ps (``runs/timing_record_1200.rst``).
