Six-region derivative
=====================

The derivative ``dfe6`` is the released RTL with ``NUM_REGIONS`` = 6 (six
SRAMs, 48 taps), built with ``make ... MACRO=dfe6`` in ``build/dfe6/`` and
signed off at 941 ps with ``signoff/dfe6.toml``, which includes the
derivative's locked limits. Its floorplan and outline are described in
``doc/floorplan.rst`` and ``doc/spec.rst`` (section "Six-region
derivative"), and its slice layout in ``route_congestion_dfe6.rst``. It
closed on the flow's own repair with no SLVT cell and no ECO.

Trial synthesis
---------------

Synthesis at 941 ps of the frozen RTL with the derivative's define (commit
cfa95b4) gave 66,246 cells, 11,265 flops and 11,558.1 um2 with the six
SRAMs, all LVT, with a worst slack of -44.6 ps in synthesis's own
estimate. The netlists of ``dfe`` and ``dfe_1200`` synthesized from the
same commit were equal to the released ones byte for byte.

Starting point
--------------

``make slack-classes MACRO=dfe6`` on ``3_place_unrepaired.odb`` of the
final floorplan tables setup at SS before any repair, with ideal clocks.

.. list-table:: Negative setup endpoints before repair at placement, SS, ideal clocks
   :header-rows: 1

   * - Class
     - Endpoints
     - Negative
     - TNS
     - Worst
   * - region sums
     - 612
     - 404
     - -23.7 ns
     - -230.7 ps
   * - LMS and ring writes
     - 2,880
     - 73
     - -0.9 ns
     - -37.2 ps
   * - lane sums and slicer
     - 1,224
     - 0
     - 0
     - +37.3 ps
   * - SRAM paths
     - 606
     - 2
     - -7.1 ps
     - -4.7 ps
   * - ports
     - 248
     - 0
     - 0
     - +234.6 ps
   * - crossings and resets
     - 3,041
     - 0
     - 0
     - +47.9 ps
   * - clock gate enables
     - 8
     - 0
     - 0
     - +782.5 ps
   * - other (region control, tracker measure)
     - 16,690
     - 56
     - -2.1 ns
     - -119.1 ps

The worst region sum path, read stage by stage, starts at
``minus_one_q[7]`` of region 2 (77 ps clock to output). An INVx8 drives
the window symbol's select to the six lanes' products, 56 fF at 80 to
118 ps of slew, then an AO32 and an AO221 select the product and nine full
adders of the carry-save tree and the carry-propagate adder follow, the
slow ones FAx1 driving 3 to 6 fF (97 to 163 ps each). The worst LMS path
runs from the ring address register ``cfg_addr_e2_q[5]`` of region 3
through the write decode, which an AND2x6, an INVx11 and a BUFx4 broadcast
to the taps (31, 55 and 41 fF), into the accumulator's select and
saturation. The worst of the other class is the tracker measure of region
2: ``accumulator_q[5][19]`` drives 11.5 fF from an SDFHx1 and an INVx1
(149 and 134 ps of slew), then ten FAx1 in a chain. The SRAM path starts at
``move_later_q`` and broadcasts a move through a BUFx8 into the address
select. As in the 1.2 GHz grade, the paths are slow where weak cells drive
broadcast nets, and sizing and buffering cure that. The planned order of
cures was synthesis for the clock (the trial netlist is already that), the
flow's LVT sizing and buffering, SLVT on the cells that still fail within
the 28% cap, and placement of the sum trees near their lane columns.

Closure
-------

The flow's repair at placement closed every class (+23.7 ps after
repair), so SLVT and moving the sum trees were not needed, and the
netlist was not resynthesized. Hold was repaired by the flow at the clock
tree and on global routes.

.. list-table:: Flow figures of the derivative (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - Stage
     - Layout dfe6-3 (middle SRAMs facing west)
     - Layout dfe6-4 (middle SRAMs facing opposite ways)
   * - placement, after repair
     - +23.7
     - +36.8
   * - clock tree, after repair
     - +30.8 / +10.0
     - +44.9 / +10.0
   * - global route, after repair
     - +14.3 / +8.5, overflow 0
     - +23.7 / +9.3, overflow 0
   * - detailed route
     - 0 violations
     - 0 violations
   * - final, func
     - +36.7 / +9.4
     - +33.5 / +9.2
   * - final, shift
     - +252.8 / +9.4
     - +157.2 / +9.2

Layout dfe6-3 had the south middle SRAM's pins to the west, while the
placer put region 4's logic east of it (the floorplan picture of that
layout). Layout dfe6-4 faces the north middle SRAM west and the south one
east, toward their tiles' logic, and is the derivative's layout. Its
sign-off run on dfe6-3 was stopped when dfe6-4 replaced it.

Sign-off
--------

``signoff run signoff/dfe6.toml`` on layout dfe6-4 (commit 4c607d6)
passed 28 checks and failed only ``record``, since ``signoff.csv`` had no
row for ``dfe6`` yet. Its mutants check left one survivor, that of the
1.2 GHz grade, and the bench then gained the tests of ``bench_dfe6.rst``.
``signoff run signoff/dfe6.toml --record`` on the same layout with that
bench (commit b585c92 and later, the layout unchanged byte for byte) gave
SIGNOFF PASS and wrote the derivative's row of ``signoff.csv``. Lines of
that report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 563 s
   PASS  bench        16 of 16 items passed, 611 s
   PASS  coverage     3 of 3 items passed, 665 s
   PASS  ir           2 of 2 items passed, 1126 s
   PASS  mutants      2 of 2 items passed, 1277 s
   drop/VSS pass 0.65043 % (at most 2), 4.55 mV at g_region[2].u_region.u_sram.u_macro (174.808, 110.304)
   bench_decision_rate_mbd pass 5626.1 (at least 5625)
   die_area_um2 pass 22918 (at most 23150)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfe6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make signoff MACRO=dfe6`` (``make -k checks``) all
passed on the same layout: scan shift through all nine chains, the
four-state reset check on RTL and netlist, SLVT share 0.0%, every site
covered, 1,122 lane registers in their slots, idle power 1.9% of full
load, and 492 spare cells.

.. list-table:: The derivative beside the released macro
   :header-rows: 1

   * - Figure
     - ``dfe`` (layout 9)
     - ``dfe6`` (layout dfe6-4)
   * - Die
     - 153.36 x 102.6 um, 15,734.7 um2
     - 185.328 x 123.66 um, 22,917.7 um2
   * - Setup, func / shift at SS (sign-off)
     - +57.4 / +192.3 ps
     - +43.5 / +168.9 ps
   * - Hold at FF (sign-off)
     - +8.9 ps
     - +8.9 ps
   * - Cells synthesized / placed
     - 44,874 / 52,276
     - 66,240 / 74,799
   * - Utilization after routing
     - 63.7%
     - 62.2%
   * - Hold buffers / rebuffer and slew buffers in the final DEF (by name)
     - 1,749 / 2,287
     - 3,092 / 3,259
   * - SLVT cells
     - 0
     - 0
   * - Root clock gate enables, worst setup (``make timing-record``)
     - +603.0 ps
     - +595.7 ps
   * - Clock skew and mean insertion, SS / FF (``make clock-report``)
     - 10.4 and 209.5 / 7.1 and 122.8 ps
     - 14.8 and 223.5 / 10.4 and 132.5 ps
   * - Static drop VDD / VSS (estimate)
     - 0.57% / 0.64%
     - 0.57% / 0.65%
   * - Power in sign-off's workload, TT (estimate)
     - 29.5 mW
     - 43.1 mW
   * - Own power check, full / idle, standard cells
     - see ``release.rst``
     - 42.1 / 0.79 mW (1.9%)
   * - TT power report of the hand-off, whole block full / idle (estimate)
     - 41.92 / 1.22 mW
     - 60.11 / 1.56 mW (SRAMs 18.02 / 0.77 mW)
   * - Decision rate in the workload run
     - 5,626.1 per us
     - 5,626.1 per us
   * - Mutants caught (all / control)
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - Coverage, lines / branches
     - see ``release.rst``
     - 99.5% / 99.4%

The SRAM figures rest on the typical-only view and 3 mW per SRAM, so
timing through the SRAMs, power and drop are estimates. Hold took 3,092
buffers against 1,749, in proportion to the flops and the six SRAMs'
inputs. The first run's surviving mutant was the one of the 1.2 GHz
grade (bit 10 of tap 4's accumulator in the tracker measure of region 1),
which the bench's new tracker section now catches (``bench_dfe6.rst``).
