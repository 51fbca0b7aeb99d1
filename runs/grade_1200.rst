1.2 GHz speed grade
===================

The 1.2 GHz grade, ``dfe_1200``, is the released macro with the core clock
at 833 ps in place of 941 ps. It has the same RTL (commit 34c8cd7,
``NUM_REGIONS`` = 4), the same outline of 153.36 x 102.6 um, the same pins,
supply layers and spare cells, and every other limit unchanged. It is built
with ``make ... GRADE=1200`` in ``build/dfe_1200/`` and signed off with
``signoff/dfe_1200.toml``, which includes the grade's locked limits. The
core period reaches the constraints as ``CORE_PERIOD_PS`` (833 here, 941 for
the 1.0625 GHz grade), from the grade's design description
``design_1200.json`` in the build and from the configuration's mode
variables in sign-off. The grade closed on its first layout, with no SLVT
cell, and signed off.

Starting point
--------------

We first placed both netlists at 833 ps and tabled the setup slack at SS by
class before timing repair (``make slack-classes`` on
``3_place_unrepaired.odb``, which the placement stage now keeps). The
release netlist, synthesized for 941 ps, gave 1,275 failing endpoints. The
same netlist at 941 ps, for comparison, gave 634.

.. list-table:: Negative setup endpoints before repair at placement, SS, ideal clocks (worst slack, ps)
   :header-rows: 1

   * - Class
     - Release netlist at 941 ps
     - Release netlist at 833 ps
     - Grade netlist at 833 ps
   * - region sums and adder trees
     - 294 (-283.6)
     - 352 (-391.6)
     - 340 (-261.4)
   * - LMS accumulators and ring writes
     - 304 (-111.5)
     - 658 (-219.0)
     - 659 (-123.5)
   * - SRAM paths
     - 5 (-17.9)
     - 27 (-125.9)
     - 13 (-134.7)
   * - lane sums and slicer
     - 0 (+51.6)
     - 59 (-56.4)
     - 0 (+35.3)
   * - ports
     - 0 (+270.9)
     - 0 (+162.9)
     - 0 (+148.4)
   * - clock gate enables
     - 0 (+782.5)
     - 0 (+674.5)
     - 0 (+673.3)
   * - other (region control, tracker measure)
     - 31 (-74.1)
     - 179 (-182.1)
     - 79 (-108.9)
   * - TNS
     - -40.0 ns
     - -143.5 ns
     - -65.9 ns

The worst region sum path of the grade netlist, read stage by stage, starts
at ``minus_three_q[5]`` of region 0. Its clock-to-output is 77 ps, and the
coefficient's broadcast to the six lanes' product selects costs 138 ps in an
INVx6 and a BUFx4 driving 44 and 37 fF. Six full adders of the carry-save
tree follow (27 to 87 ps each, the slow ones driving 3 to 5 fF), and the
last FAx1 before the register takes 155 ps into 5.5 fF at a slew of 198 ps.
The worst LMS path runs from the tracker's ``move_pending_q`` of region 2
through the group enable, which an INVx8 and a BUFx4 broadcast to the taps
(50.6 and 28.1 fF, 112 ps), then an OA33 select, two full adders and the
saturation into ``accumulator_q[7][9]``. The worst SRAM path and the worst
of the other class share their first 440 ps: ``blank_q[2]`` through an
AND4x2 and an INVx1 that drive 10.8 and 10.2 fF at 80 to 105 ps of slew,
and an AND2x4 into an INVx6 that broadcasts 36.3 fF, ahead of the read-slot
selects and the address mux. None of these paths is deep in logic. They are
slow where weak cells drive broadcast nets, which sizing and buffering cure,
so we planned the cures in this order:

1. Synthesis mapped for 833 ps, which sizes the broadcast and the trees up
   front (grade netlist: 48,051 cells and 8,089 um2, against 44,874 and
   7,835 um2).
2. The flow's own repair at placement, after the tree and on global routes,
   with LVT sizing and buffering.
3. SLVT on the cells of the paths that still fail, within the 28% cap.
4. Placement of the region sum trees nearer their lane columns.

Attempts
--------

The first two cures closed the clock, so the third and fourth were not
needed. Both netlists went through the unchanged flow to the final stage.

.. list-table:: Flow figures at 833 ps (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - Stage
     - Release netlist (layout 1200-1)
     - Grade netlist (layout 1200-2)
   * - placement, after repair
     - +8.4
     - +28.4
   * - clock tree, after repair
     - -
     - +7.1 / +10.0
   * - global and detailed route
     - -
     - +9.8 / +9.9, overflow 0, 0 violations
   * - final, func
     - +25.0 / +9.3
     - +23.7 / +9.1
   * - final, shift
     - +170.6 / +9.3
     - +182.8 / +9.1
   * - cells placed, utilization
     - 55,687, 66.4%
     - 56,135, 66.0%

The two end within 1.3 ps of each other. We took the grade netlist, since
it leaves the repair half the negative slack to mend (66 ns against 144 ns
before repair) and so keeps more margin against later changes. Layout
1200-1 was not signed off.

Sign-off
--------

``signoff run signoff/dfe_1200.toml --record`` on layout 1200-2 at commit
ee23ba4 gave SIGNOFF PASS (28 passed), and its figures are in
``signoff.csv`` under ``dfe_1200``. The first run failed only ``record``,
because ``signoff.csv`` had no row for the grade yet. The own checks of
``make signoff GRADE=1200`` all passed.

.. code-block:: text

   setup/func/SS pass 0.031879 ns, g_region[2].u_region.triple_q[0][4] to g_region[2].u_region.region_sum_q[2][16]
   hold/func/FF pass 0.008857 ns, g_region[1].u_region.queue_q[0][7][0] to g_region[1].u_region.queue_q[2][7][0]/SI
   setup/shift/SS pass 0.19683 ns, core_rst_n to g_region[3].u_region.accumulator_q[2][18]
   PASS  mutants  29 of 30 caught; 20 of 20 in control
   PASS: SLVT share 0.0%, at most 28%
   PASS: idle power is 2.2% of full load, at most 15%
   SIGNOFF PASS dfe_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The grades side by side
   :header-rows: 1

   * - Figure
     - 1.0625 GHz (layout 9)
     - 1.2 GHz (layout 1200-2)
   * - Setup, func / shift at SS (sign-off)
     - +57.4 / +192.3 ps
     - +31.9 / +196.8 ps
   * - Hold at FF (sign-off)
     - +8.9 ps
     - +8.9 ps
   * - Cells synthesized / placed
     - 44,874 / 52,276
     - 48,051 / 56,131
   * - Utilization
     - 63.7%
     - 66.0%
   * - Hold buffers / repair buffers in the final DEF
     - 1,749 / 1,919
     - 1,855 / 2,983
   * - SLVT cells
     - 0
     - 0
   * - Root clock gate enables, worst setup
     - +603.0 ps
     - +494.5 ps
   * - Clock skew and mean insertion, SS / FF
     - 10.4 and 209.5 / 7.1 and 122.8 ps
     - 12.0 and 207.2 / 14.4 and 121.9 ps
   * - Static drop VDD / VSS (estimate)
     - 0.57% / 0.64%
     - 0.59% / 0.66%
   * - Power in sign-off's workload (estimate)
     - 29.5 mW
     - 31.7 mW
   * - TT power report, full / idle, whole block (estimate)
     - see ``release.rst``
     - 48.2 / 1.28 mW
   * - Idle against full load, standard cells
     - 2.3%
     - 2.2%
   * - Decision rate in the workload run
     - 5,626.1 per us
     - 6,355.5 per us
   * - Mutants caught
     - 30 of 30
     - 29 of 30

The SRAM figures rest on the typical-only view and 3 mW per SRAM, so timing
through the SRAMs, power and drop are estimates. Hold got 106 more buffers
than at 941 ps, which the flow's hold repair at the clock tree and global
route stages added. The root clock gate enables close with half the period
to spare before the tree branches (timing record, ``timing_record_1200.rst``).

The surviving mutant of the grade's draw sets bit 10 of the accumulator of
tap 4 to 1 at the input of its negation in the tracker measure of region 1
(``rtl/dfe_region.sv``, line 721).
The release bench, which is locked for this release, does not reach that
one site. The same fault on every tap of every region fails the bench's
``test=range`` run, and on every tap of one region the region unit test
(``make region-test``), which checks the tracker measure bit for bit. Put
by hand on tap 4 alone, in a scratch copy of the RTL, it fails the region
unit test too. The 1.0625 GHz draw caught all 30.

For release 1.2 the bench, no longer locked, gained a section at the end
of the tracker run with every tap negative and three visits of each region
(``bench_dfe6.rst``). The grade's mutants check then caught 30 of 30, and
the survivor is killed.

Layout picture
--------------

``doc/layout_1200.png`` is drawn by ``make layout-picture GRADE=1200``. The
units stand where they stand at 1.0625 GHz, since the floorplan, slices and
placement settings are shared.

What was not done
-----------------

- No SLVT cell was placed and no region sum tree was moved, since the
  clock closed without them. The margin at a clock 5% faster (793 ps) is
  -16.0 ps on the region sums, -14.8 ps on the LMS accumulators and -15.1 ps
  on the SRAM addresses (timing record), which SLVT on those paths would be
  the first cure for.
- Layout 1200-1 (the release netlist at 833 ps) stopped at the flow's final
  stage, without sign-off.
