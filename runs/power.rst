Full-load power
===============

The measure is the full-load window of ``make check-idle-power``: standard-cell
power at TT on the routed layout, with its extracted SPEF and the activity of
the bench's workload run on the layout's netlist (827.1 to 2586.8 ns at
941 ps, 823.8 to 2381.5 ns at 833 ps). The SRAMs are reported apart, from
their typical-only view, so their figures are estimates and stay out of the
measure. The goal is standard-cell power at least 15% under release 1.2 in
each macro, on the layout that is signed off, with every target held.

Baseline
--------

Release 1.2 (commit 710ce44) was rebuilt in an empty build folder, and
``make check-idle-power`` ran on each layout. The figures equal the released
ones to the last digit.

.. list-table:: Release 1.2, full-load window at TT, mW
   :header-rows: 1

   * - Macro
     - Sequential
     - Combinational
     - Clock tree
     - Standard cells
     - Goal (85%)
     - Idle
     - SRAMs (estimate)
   * - ``dfe``
     - 12.707
     - 12.272
     - 4.930
     - 29.909
     - 25.42
     - 0.702
     - 12.013
   * - ``dfe_1200``
     - 14.463
     - 14.428
     - 5.831
     - 34.722
     - 29.51
     - 0.762
     - 13.503
   * - ``dfe6``
     - 17.914
     - 16.948
     - 7.232
     - 42.094
     - 35.78
     - 0.786
     - 18.020

In ``dfe`` the sequential group is 11.69 mW of internal power against
0.99 mW of switching, so almost all of it is the flops' clock pins, paid
by every flop on every edge whether its value changes or not. Leakage of
all standard cells is 0.056 mW, too small for Vt changes to matter.
Sign-off's workload average (``power_mw``, standard cells and SRAMs) was
29.48 mW for ``dfe``, 31.71 mW for ``dfe_1200`` and 43.05 mW for ``dfe6``
(``signoff.csv`` of release 1.2).

Power by unit
-------------

``make power-breakdown`` splits the check's figure by unit, with the same
inputs read by the same script, and holds its totals to the check's within
0.01 mW (they agree to the printed 0.001 mW). A flop goes to its unit by
name, a combinational cell to the unit with most of the registers that it
reaches, and a clock cell to its place in the tree. In ``dfe`` 298 cells
(0.267 mW) reach registers of more than one unit. The tiles take two
thirds of the power, and in release 1.2 the tree below the root gates drew
4.685 mW of the 4.930 mW of clock power.

.. list-table:: Full-load standard-cell power by unit at TT, mW, release 1.2 and leaf gates
   :header-rows: 1

   * - Unit
     - ``dfe`` 1.2
     - ``dfe`` gated
     - ``dfe_1200`` 1.2
     - ``dfe_1200`` gated
     - ``dfe6`` 1.2
     - ``dfe6`` gated (dfe6-6)
   * - Region tiles, all
     - 19.988
     - 15.987
     - 23.271
     - 19.341
     - 28.580
     - 23.875
   * - Lanes
     - 3.159
     - 3.213
     - 3.644
     - 3.670
     - 4.042
     - 4.158
   * - Input stage
     - 0.594
     - 0.588
     - 0.631
     - 0.678
     - 0.575
     - 0.584
   * - Output stage
     - 0.354
     - 0.361
     - 0.353
     - 0.388
     - 0.405
     - 0.390
   * - Tracker
     - 0.567
     - 0.111
     - 0.644
     - 0.127
     - 0.717
     - 0.133
   * - Ring node and reset synchronizers
     - 0.130
     - 0.089
     - 0.145
     - 0.099
     - 0.130
     - 0.090
   * - Scan paths (cells that reach only SI, SE or scan_out)
     - 0.186
     - 0.307
     - 0.202
     - 0.323
     - 0.411
     - 0.526
   * - Clock tree above the root gates, with the root gates
     - 0.230
     - 0.215
     - 0.247
     - 0.234
     - 0.282
     - 0.198
   * - Clock tree below the root gates
     - 4.685
     - 2.821
     - 5.574
     - 3.299
     - 6.941
     - 4.120
   * - Leaf gates and the tree below them
     - -
     - 0.241
     - -
     - 0.269
     - -
     - 0.357
   * - ring_clk tree and spare cells
     - 0.015
     - 0.014
     - 0.011
     - 0.009
     - 0.010
     - 0.008
   * - Standard cells
     - 29.909
     - 23.948
     - 34.722
     - 28.437
     - 42.094
     - 34.438

The scan paths grew from 0.186 to 0.307 mW in ``dfe``: the leaf gates
clock their groups later than the free registers beside them, and hold
repair at FF added buffers on the scan links between the two. The final
layouts hold 4,003 hold buffers in ``dfe``, 4,046 in ``dfe_1200`` and
6,396 in ``dfe6`` (1,749 in ``dfe`` and 3,092 in ``dfe6`` in release 1.2),
most of them on scan links.

Register groups
---------------

The groups below hold their value in most cycles of the full-load window.
Flop counts are those of the synthesized netlists of release 1.2. A region's
groups are counted over all regions.

.. list-table:: Register groups that hold in most cycles, release 1.2
   :header-rows: 1

   * - Group
     - Unit
     - Loaded when
     - ``dfe``
     - ``dfe6``
   * - ``queue_q``, ten entries
     - region
     - its entry is pushed, one group in ten
     - 1,280
     - 1,920
   * - ``buffer_q``, three slots
     - region
     - a row read lands in the slot, one group in six
     - 720
     - 1,080
   * - ``coef_q`` and ``triple_q``, eight taps
     - region
     - every edge, though the top 12 bits of an accumulator change in few
       groups
     - 832
     - 1,248
   * - ``weighted_q``
     - region
     - the tracker visits the region (E3)
     - 256
     - 384
   * - ``gather_q``
     - region
     - the first group of a row is decided
     - 120
     - 180
   * - ``measure_q``
     - region
     - the tracker visits the region (E4)
     - 68
     - 102
   * - ``retarget_position_q``, ``retarget_quotient_q``
     - region
     - a delay write is taken, and the cycle after it
     - 84
     - 126
   * - ``position_q`` and ``drift_q`` of each region
     - tracker
     - a visit of that region ends (E8), or its move clears the position
     - 144
     - 216
   * - E6 to E8 visit registers (``measure_e6_q``, ``error_q``,
       ``position_drift_q``, ``drift_e7_q``, ``position_next_q``,
       ``drift_next_q``)
     - tracker
     - every edge, though only the visit that loads them reads them
     - 109
     - 109
   * - ``delay_q`` copies
     - tracker
     - a delay write or a move of that region
     - 44
     - 66
   * - ``visit_threshold_q``, ``lowest_q``, ``highest_q``
     - tracker
     - a tracker boundary (E3), one group in 16
     - 24
     - 28
   * - ``control_q``, ``threshold_q``
     - tracker
     - a ring write to either
     - 21
     - 21
   * - ``write_group_q``
     - ring node
     - a ring write
     - 32
     - 32

Registers that are loaded with valid (``code_e10_q``, ``reliability_e10_q``
and ``error_sign_e10_q`` in each region, the input stage's ``sample_e1_q``)
are loaded in 15 of 17 cycles at the line rate and are left alone, as are
the eq and dec port registers, the ring clock side, and the ring node's
crossing registers (``core_fetch_q``, ``cfg_addr_q``, ``cfg_wdata_q``,
``access_write_q``), whose clock arrival or held value the interface rules
need.

Leaf clock gates
----------------

Each group above gets a ``dfe_clock_gate`` under its unit's root gate, with
its test enable on ``scan_en``: 118 gates in ``dfe`` and ``dfe_1200``, 174
in ``dfe6``. The gate's enable is the group's own load condition, so the
gated register takes exactly the values it took before, and the select in
front of each flop goes. The tap copies get a gate opened by a change of
the new copy against the held one. Groups whose registers reset (the
tracker's state, delay copies and settings, the write group, the tap
copies, which now reset with the accumulators) also open in reset, from a
registered reset term ``gate_reset_q``. The others keep their own enable
through reset.

The region's copy of the ring write data (``cfg_wdata_e2_q``, 12 flops) was
gated at first and taken out again. Its enable comes from the ring node on
the free branch, and in the region unit test the simulator let the gate
take that enable from the same edge, so the register loaded one cycle
early (``make region-test``: 15 and 11 delay errors against 8 and 7). The
gain was about 0.07 mW.

.. list-table:: Leaf gates of ``dfe``, duty of the enable in the full-load window (1,870 edges)
   :header-rows: 1

   * - Gates
     - Count
     - Flops
     - Duty
     - Flops' power, mW
     - Gates and their tree, mW
   * - ``g_queue[*].u_gate``
     - 40
     - 1,280
     - 0.088
     - 0.454
     - 0.096
   * - ``g_buffer[*].u_gate``
     - 12
     - 720
     - 0.141 to 0.147
     - 0.190
     - 0.078
   * - ``g_coef[*].u_gate``
     - 32
     - 832
     - 0.002 to 0.038
     - 0.055
     - 0.023
   * - ``u_gate_gather``
     - 4
     - 120
     - 0.441
     - 0.116
     - 0.032
   * - ``u_gate_weighted``, ``u_gate_measure``, ``u_gate_retarget_*``
     - 16
     - 408
     - 0
     - 0.009
     - 0.008
   * - tracker gates (``g_state``, ``g_delay``, ``limits``, E6 to E8, ``setting``)
     - 13
     - 342
     - 0 (limits 0.055)
     - 0.002
     - 0.005
   * - ``u_gate_write_group``
     - 1
     - 32
     - 0
     - 0
     - 0

In release 1.2 the same registers drew 1.689 mW (queue), 0.985 mW (buffer)
and 1.088 mW (tap copies) as sequential power. A flop loaded on every edge
costs about 1.4 uW at 1.0625 GHz, and a gate with its small tree about
2.5 uW, so the buffer slots (60 flops at a duty of 0.14) gain about 75 uW
each and the row gather (30 flops at 0.44) about 20 uW each. The workload
makes no tracker visit and no ring write in the full-load window, so the
tracker's gates stay closed there, and every group gains. ``dfe_1200`` and
``dfe6`` show the same duties (``dfe6``: queue 0.088, buffer 0.135 to 0.147,
tap copies 0.002 to 0.045, gather 0.441).

Cures
-----

.. list-table:: Cures judged on routed layouts, full-load standard cells, mW
   :header-rows: 1

   * - Layout
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
     - Setup / hold at SS / FF, flow's final report, ps
   * - Release 1.2
     - 29.909
     - 34.722
     - 42.094
     - 
   * - Leaf gates (cure 1)
     - 23.948 (-19.9%)
     - 28.437 (-18.1%)
     - 34.449 (-18.2%)
     - ``dfe`` +34.6 / +8.8, ``dfe_1200`` +24.9 / +8.4, ``dfe6`` +44.3 / +8.2
   * - Power recovery on global routes (cure 2)
     - no cell changed
     - not run
     - not run
     - ``dfe`` +34.7 / +8.6
   * - Clock tree with larger sink clusters and a looser slew aim (cure 3)
     - stopped at global route, 1 track of overflow
     - not run
     - not run
     - ``dfe`` +17.3 / +9.1 on global routes

With the leaf gates, sequential power in ``dfe`` fell from 12.707 to
8.648 mW and the clock tree from 4.930 to 3.291 mW, since the tree's lower
levels under a closed gate do not toggle either. Combinational power moved
from 12.272 to 12.008 mW. Idle power is 0.647 mW, 2.7% of full load.

.. list-table:: Leaf gates, full-load window at TT, mW
   :header-rows: 1

   * - Macro
     - Sequential
     - Combinational
     - Clock tree
     - Standard cells
     - Idle
   * - ``dfe``
     - 8.648
     - 12.008
     - 3.291
     - 23.948
     - 0.647
   * - ``dfe_1200``
     - 9.960
     - 14.668
     - 3.809
     - 28.437
     - 0.710
   * - ``dfe6``
     - 12.012
     - 17.753
     - 4.685
     - 34.449
     - 0.662

Cure 2 put ``repair_timing -recover_power 100`` after the setup repair on the
global routes of ``dfe``, with 25 ps and then 10 ps of setup slack kept in
hand. It resized no cell in either run. The setup repair before it already
sizes every cell for slack and area on the global routes (881 cells down
and 235 up in ``dfe``), so cells off the critical paths are already at the
smallest size that holds their slack. The step was not kept.

The clock tree of the gated layout has 528 buffers on ``core_clk`` (418 of
them driving registers, about 19 each), a latency of 246 to 270 ps, a skew
of 23.9 ps against the 30 ps bound and a slew of at most 41 ps at the
registers. Its 3.29 mW are 2.13 mW of switching, most of it the registers'
clock pins, and 1.16 mW inside the buffers (BUFx6f 0.99 mW, BUFx12f 0.78 mW,
BUFx3 0.58 mW, the 124 gates 0.08 mW). Cure 3 rebuilt the tree with sink
clusters of up to 32 registers and a slew aim of 60 ps, to use fewer and
smaller buffers. It gave 520 buffers (447 at the registers), a latency of
263 to 282 ps, a skew of 18.4 ps and a slew of 59.8 ps, and the global route
then overflowed by one track, so the run stopped before detailed routing
and has no routed figure. Eight buffers fewer would save at most a few
percent of the tree's internal power, against flops clocked with slower
edges, so the tree was left as the tool builds it.

Function and test
-----------------

The gates change no value that a register takes, so the checks of the
released design stand, and these were run on the gated RTL and layouts:

- The locked bench passed on the RTL and on every netlist in sign-off
  (``bench`` and ``gatesim``) in all three configurations, and the
  netlists were proved equivalent to the gated RTL (``equiv``, and the
  hand-off netlist by ``make release``).
- The scan shift simulation (``make check-scan``) shifted 256 bits through
  each of the nine chains, 7,923 flops in ``dfe`` and 11,273 in ``dfe6``.
  Every leaf gate lies on the way to some of them, so every leaf gate
  passed the clock with ``scan_en`` at 1.
- The four-state reset check (``make check-reset-x``) found no unknown
  control output after reset, on the RTL and on the routed netlist. A first
  version of the tap-copy gate, with an enable that compared the copy
  without a reset against the accumulator, kept the copies unknown in the
  four-state run of the workload (``dec_decision`` unknown from group 12),
  and the copies now reset with the accumulators.
- ``make region-test`` and ``make loop-sweep`` ran the region's unit test
  on the gated region, the sweep at every delay from 72 to 1,500 at full
  rate and at 15 of 17, and passed with the six listed misses of the moves
  down at full rate, outside the interface rule, as before.
- The lockstep run of the gated RTL against release 1.2 matched every
  output on every edge (run record "Lockstep of the gated RTL with release
  1.2"), and failed, as it must, with the fetch register gated and held open
  in reset.
- Sign-off's mutants scored 28 of 30 and 18 of 20 in control in each grade
  of ``dfe``, and 29 of 30 and 19 of 20 in ``dfe6``. Of the four survivors, the reset value of the write group and
  the inverted reset term of the tracker's gates are caught by the unit
  tests beside the bench (``tests/unit``: the ring node's test now resets the
  core after a write, and the tracker's test fails on the inverted term), as
  is the stuck bit of the tracker's tap magnitude by the region's test. The
  region's reset term stuck at 1 holds the tap-copy gates open, which loads
  the copies on every edge as release 1.2 did, so no output can tell it
  from the design. The region's test now counts the gated edges and fails
  on it (below), while sign-off, which runs the locked bench only, still
  counts it as a survivor.

Tap-copy gate test
------------------

The gate of tap copy ``g_coef[j]`` passes edge n exactly when
``gate_reset_q`` is set or the top twelve bits of accumulator j before the
edge differ from the copy held. The reset term is ``reset_n`` low at edge
n - 1, so the gate is open from the second edge of a core reset through the
first edge after its release, and on the first edge of a reset only if the
copy differs. After reset it is closed in idle cycles, in groups whose LMS
update moves only the low eight bits, on a write of the value already held
and at a saturated accumulator.

The region's unit test counts the rising edges of each of the eight gated
clocks in its three regions (region 0 of 4, 5 of 6 and 7 of 8) and holds
them to this rule at every falling edge from the second edge of the first
reset on. It also checks each copy and its triple against a model of the
copy. A run fails if it never checks an edge in reset, a copy change, a hold
in a group or a hold with the accumulator moved. The check runs in every
mode of the test, the loop sweep included, and ``tests/unit/dfe_core_tests.sh``
now runs the region test as its 24th test.

``make region-gate-case`` applies ``tests/cases/region_gate_reset_stuck.patch``
(the term tied to 1) to a copy of ``dfe_region.sv`` and passes only if the
test fails with a copy clocked while it holds. ``make region-test`` runs the
test on the design. Figures of the default run, per region:

.. list-table:: Tap-copy gate edges checked, region 0 of 4 / 5 of 6 / 7 of 8
   :header-rows: 1

   * - Edges
     - Design (``make region-test``)
     - Term tied to 1 (``make region-gate-case``)
   * - In reset
     - 1,112 / 1,112 / 1,112
     - the same
   * - Copy changes
     - 1,785 / 1,640 / 1,435
     - the same
   * - Holds
     - 94,967 / 95,112 / 95,317
     - the same
   * - Holds in groups
     - 78,217 / 78,362 / 78,565
     - the same
   * - Gate errors
     - 0 / 0 / 0
     - 94,995 / 95,136 / 95,336
   * - Holds in groups clocked
     - 0 / 0 / 0
     - 78,217 / 78,362 / 78,565

The case failed at its first edge after the release edge::

  region_gate_case: refused as expected: region 0: tap 0 copy clocked while it holds, between groups (edge 21)

The errors beyond the holds are copies cleared on the first edge of a
reset, which the design leaves for the second. With the patch applied to a
copy of the tree, ``dfe_core_tests.sh`` gave 23 passed and 1 failed
(``dfe_region``), and 24 passed on the design. ``make region-test MACRO=dfe6``
(region 0 of 6) and ``make region-gate-case MACRO=dfe6`` gave the same
verdicts. A build by hand with the term tied to 0 failed too, with copies
not clocked in reset (1,084 errors in region 0). That case has no target.

Left out of the test:

- ``scan_en`` is 0 throughout, so the test enable of the gates is left to
  the scan shift.
- The simulation has no delays, so the timing of the enable and glitches on
  the gated clocks are outside it.
- The region's other leaf gates and those of the tracker and the ring node
  are not counted.
- The full loop sweep, the bubble table and ``make loop-sweep-cases`` were
  not run with the check. The test's binary was run by hand with
  ``+changes``, ``+moves``, a sweep of delays 72 to 90 and the plusargs of
  the two refusals that run it directly. The gate check passed in each,
  and the two refusals still failed as they must.

The derivative's trial
----------------------

The four-copy trial of layout dfe6-5 missed hold by 3.1 ps at the eq pins
at FF (``eq_sample[51]`` of port 0: arrival 240.7 ps against 243.8 ps
required, with the copy's hold arc at 108.2 ps). The trial clocks each
equalizer with the copy's earliest registers, 127.8 ps behind the copy's
pin at FF, and the leaf gates had deepened the tree: its mean insertion at
FF rose from 132.5 to 145.3 ps and its skew from 10.4 to 15.3 ps, while the
block's own constraints count the eq hold from the mean arrival. Hold
repair in the trial's top was tried and not kept: it put 229 to 251
buffers in the channels, some 46 um from the eq pins, and the eq hop then
took 80 ps of its 75 ps share at SS. The derivative's flow now asks hold
repair for 15 ps more hold at the eq inputs (``eq_hold_lead`` in its
settings, sign-off's constraints unchanged), which gave layout dfe6-6. Its
trial holds +12.3 ps at eq (worst of all classes +0.8 ps at the host hop),
at 34.438 mW of standard cells at full load and 0.665 mW idle (1.93%).
The grades of ``dfe`` passed their trials (worst hold +4.4 and +0.7 ps)
and keep their layouts.

Final figures
-------------

The signed-off layouts are those of the leaf gates (layouts 10, 1200-3 and
dfe6-6). Sign-off's workload average covers the SRAMs at their stated
power and the whole workload run, idle included, so it falls by less than
the full-load window. The macro's static drop in sign-off did not move.
The trial top's drop is computed from each copy's full-load power of the
idle power check, with 25 um bumps at a 50 um pitch.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - Standard cells at full load, TT
     - 23.948 mW (29.909)
     - 28.437 mW (34.722)
     - 34.438 mW (42.094)
   * - Sequential, combinational, clock tree
     - 8.648, 12.008, 3.291 mW
     - 9.960, 14.668, 3.809 mW
     - 11.984, 17.773, 4.682 mW
   * - Standard cells in idle, against full load
     - 0.647 mW, 2.7%
     - 0.710 mW, 2.5%
     - 0.665 mW, 1.9%
   * - Sign-off's ``power_mw`` (workload average, with SRAMs)
     - 26.95 mW (29.48)
     - 29.05 mW (31.71)
     - 39.67 mW (43.05)
   * - Static drop in sign-off, VDD and VSS (estimate)
     - 0.57%, 0.64% (the same)
     - 0.59%, 0.66% (the same)
     - 0.57%, 0.65% (the same)
   * - Four-copy trial top drop, VDD and VSS (estimate)
     - 0.43%, 0.59% (0.49%, 0.68%)
     - 0.52%, 0.68% (0.56%, 0.79%)
     - 0.63%, 0.75% (0.72%, 0.86%)

Release 1.4
~~~~~~~~~~~

Release 1.4 restitched the chains after the tree, repaired hold only at the
ends that miss the margin and held the input ports 10 ps over it
(``hold_scan.rst``), which removed 2,673, 2,636 and 4,385 hold buffers. The
leaf gates and the tree are those of release 1.3. The figures below are
from ``make check-idle-power`` and ``make power-breakdown`` on layouts 18,
1200-9 and dfe6-13 in the working copy, whose final DEFs are those of the
release clone, and from the clone's sign-off.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - Standard cells at full load, TT
     - 23.656 mW (23.948)
     - 28.093 mW (28.437)
     - 33.958 mW (34.438)
   * - Sequential, combinational, clock tree
     - 8.721, 11.642, 3.293 mW
     - 9.960, 14.331, 3.802 mW
     - 12.052, 17.212, 4.695 mW
   * - Scan paths (cells that reach only SI, SE or scan_out)
     - 0.027 mW (0.307)
     - 0.038 mW (0.323)
     - 0.035 mW (0.526)
   * - Standard cells in idle, against full load
     - 0.646 mW, 2.7%
     - 0.718 mW, 2.6%
     - 0.662 mW, 1.9%
   * - Sign-off's ``power_mw`` (workload average, with SRAMs)
     - 26.83 mW (26.95)
     - 28.93 mW (29.05)
     - 39.49 mW (39.67)
   * - Static drop in sign-off, VDD and VSS (estimate)
     - 0.57%, 0.64% (the same)
     - 0.59%, 0.66% (the same)
     - 0.57%, 0.65% (the same)
