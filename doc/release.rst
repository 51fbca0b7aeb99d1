Release 1.1
===========

Release 1.1 of the ``dfe`` macro holds two speed grades of one design: the
1.0625 GHz grade (``dfe``, core clock 941 ps), which is layout 9 of the runs
table and unchanged from release 1.0, and the 1.2 GHz grade (``dfe_1200``,
833 ps), which is layout 1200-2. Both have the RTL frozen at commit 34c8cd7
(``NUM_REGIONS`` = 4), the outline frozen with it (153.36 x 102.6 um), the
same pins and supply layers, 396 spare cells, the supply pins on M8 and a
routing reserve on M2 and M3, so either fits the same slot of the PHY top.
Both were built from an empty ``build/`` in a fresh clone of commit
f2530a4. There ``make signoff`` and ``make signoff GRADE=1200`` each rebuilt
their layout to GDS, gave SIGNOFF PASS and passed every own check, and
``signoff run --release`` on ``signoff/dfe.toml`` and
``signoff/dfe_1200.toml`` gave SIGNOFF PASS with nothing open. ``make
release`` and ``make phy-trial`` then passed for both grades in the same
clone. ``runs/release.rst`` records the runs, and ``runs/grade_1200.rst``
the closure of the faster grade.

Release 1.0 was the 1.0625 GHz grade alone, signed off at commit 5871eda.
Its layout is the same in release 1.1, DEF and GDS compared byte for byte.

Views
-----

``make release`` writes the views to ``build/handoff`` (``make release
GRADE=1200`` to ``build/dfe_1200/handoff``) and reads each one back. Both
grades have the same set of views under the same names. The hand-off section of ``doc/integration.rst`` gives the command and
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

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0625 GHz, layout 9
     - 1.2 GHz, layout 1200-2
   * - Setup at SS, func and shift
     - +57.4 ps, +192.3 ps
     - +31.9 ps, +196.8 ps
   * - Hold at FF, both modes
     - +8.9 ps
     - +8.9 ps
   * - Decisions delivered at 15 of 17
     - 5,626.1 per us
     - 6,355.5 per us
   * - Cells, synthesized and placed
     - 44,874 and 52,276 (396 spare cells)
     - 48,051 and 56,131 (396 spare cells)
   * - Die, utilization
     - 153.36 x 102.6 um (15,734.7 um2, aspect 1.495), 63.7%
     - the same die, 66.0%
   * - Global route overflow, router violations
     - 0 with 25% of M2 and 20% of M3 reserved, 0
     - 0 with the same reserve, 0
   * - IR drop (estimate)
     - 0.57% VDD, 0.64% VSS
     - 0.59% VDD, 0.66% VSS
   * - Power in the sign-off workload (estimate)
     - 29.5 mW
     - 31.7 mW
   * - Standard cells at TT, full load and idle
     - 29.9 mW and 0.70 mW (2.3%)
     - 34.7 mW and 0.76 mW (2.2%)
   * - SLVT share, slices
     - 0.0%, 0.000 um of 918 registers
     - 0.0%, 0.000 um of 918 registers
   * - Coverage, mutants
     - 99.5% of lines, 99.4% of branches; 30 of 30 and 20 of 20
     - 99.5% of lines, 99.4% of branches; 29 of 30 and 20 of 20
   * - Clock skew and mean insertion at SS
     - 10.4 ps, 209.5 ps
     - 12.0 ps, 207.2 ps
   * - Root clock gate enables, worst setup
     - +603.0 ps
     - +494.5 ps
   * - PHY trial
     - four copies placed, 0 overflow and 0 router violations, every class
       met at SS and FF, top drop 0.49% and 0.68% against its 1.0% share
     - the same at a top clock of 833 ps, top drop 0.56% and 0.79%

Open items
----------

Nothing is listed in ``signoff/pending``. The following are known and
stated where they apply:

- Tracker moves to D - 1 at full rate leave the window buffer one read
  behind until a bubble. The equalizer port therefore has an interface rule
  (``eq_valid`` low at least once in every 128 cycles, design review R15).
  Beyond the rule the region test and the bench show wrong symbols; both
  keep these cases as listed misses (``runs/loop_sweep.rst``).
- Timing through the SRAMs, their power and the IR drop rest on the SRAM's
  typical-only view and on 3 mW per SRAM, so they are estimates.
- The DRC deck runs on 36 of the 176 windows of 10 um that sign-off draws.
- Equivalence is proved with ``scan_en`` at 0. The scan test shifts through
  every chain and does not capture.
- The reset pins pass the crossing check on their written reason.
- The clock-to-output arcs of the timing models carry no derate, so the top
  must apply the 5% cell derates (``doc/integration.rst``).
- With a core clock slower than about 1.7 ns a ring access can find the
  handshake busy and is dropped (``RING_STATUS.dropped``).
- The PHY placement trial ran no DRC or LVS on the top, and its top drop
  meets the top's 1.0% share only with bumps at a 50 um pitch or less.
- The testbench's own misses are listed in ``tb/README.rst``. The bench
  is kept as released for both grades, and one mutant of the 1.2 GHz
  grade's draw (a stuck bit in the tracker measure of region 1) survives
  it. The region unit test catches the same fault on every tap of a
  region.
- Neither grade uses SLVT cells. At a clock 5% faster than the 1.2 GHz
  grade the region sums, LMS accumulators and SRAM addresses fail by up to
  16 ps (``runs/timing_record_1200.rst``).
