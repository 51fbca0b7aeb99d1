Compact derivative dfe_c
========================

``dfe_c`` is revision 1's function (four regions, ``ID`` 0xDF14) on an
outline of 85% of the die of ``dfe``, 141.696 x 94.500 um. It is built with
``make ... MACRO=dfe_c`` in ``build/dfe_c/`` from the patched copy of
revision 1 and signed off at 941 ps with ``signoff/dfe_c.toml``, which
includes ``signoff/dfe_c.limits.toml``. The outline, the band budget and
the pins are derived in ``doc/floorplan.rst`` (section Compact
derivative). It closed on the flow's own repair, with no SLVT cell and no
ECO, on the second floorplan.

Build from the patched copy
---------------------------

For ``MACRO=dfe_c`` the Makefile first makes the patched copy
(``make eco1-src MACRO=dfe``, in a make of its own with none of the
caller's arguments) and then reads the copy's description,
``build/eco1/design.json``, at every stage. Synthesis of the copy's RTL
gives 42,928 cells, 7,930 of them registers, and 7,699.5 um2 with the
SRAMs, and meets 941 ps by its own estimate with 4 ps to spare
(``build/dfe_c/synth/counts.rpt``).

The count and area equal those of ``build/eco1/synth``, the reference of
revision 1's equivalence (42,924 standard cells and 4 SRAMs). Revision 0's
RTL gives 43,133 cells and 7,717.5 um2 today, and the netlist of the RTL
freeze had 44,874 cells. The floorplan stage counts 6,323.6 um2 of
standard cells, 62.7% of the core with the SRAMs. Sign-off's bench check of ``dfe_c`` lists the run
``test=range,clipped`` (C2).

Two checks hold the build to revision 1 at landing:

- ``make equiv MACRO=dfe_c`` proves the placed netlist equal to the
  patched RTL (proved, about 30 s).
- ``make check-compact-equiv MACRO=dfe_c`` runs sign-off's equivalence
  check on the placed layout against the copy's synthesized netlist, the
  one that ``signoff/dfe_eco1.toml`` names (PASS, 20 s, 7,934 registers).
  Its case, ``make check-compact-revision0-case MACRO=dfe_c``, holds
  revision 0's placed layout to the same netlist, which is what a
  ``dfe_c`` built from revision 0's RTL would be, and must be refused::

    fail registers: 2 of 7927 registers' next states differ from the synthesised netlist:
      u_ring.core_fetch_q[4], u_ring.core_fetch_q[1]
    note: 7 registers of the synthesised netlist have no partner: g_lane[0].u_lane.clip_q, ...

A first form of the case ran the equivalence checker on revision 0's
placed netlist against the patched RTL. It gave no answer in 8.5 minutes
(the difference shows only after a ring read of ``ID`` or
``CORE_STATUS``), so it was stopped and replaced, since an undecided proof
refuses nothing.

Floorplans
----------

The outline was fixed from ``dfe``'s die before the first layout and not
moved. Each floorplan was judged on the first global route after the
clock tree (``make congestion-map MACRO=dfe_c``, with the routing reserve
of ``dfe``) and on timing at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout c-1
     - Layout c-2
   * - Slice columns
     - as ``dfe``: three a lane, every row
     - five a lane, every other row, at most 34 registers
   * - Columns below the ring patch
     - yes
     - yes
   * - Placement density
     - 0.76
     - 0.76
   * - Setup at placement (ideal clocks)
     - +33.1 ps
     - +42.2 ps
   * - Setup, hold after the tree
     - +39.4, +10.0 ps
     - +34.8, +9.9 ps
   * - Utilization after the tree
     - 73.6%
     - 73.2%
   * - First global route
     - 9 gcell edges over capacity
     - no overflow
   * - Detailed route
     - not started
     - 0 markers

.. image:: route_congestion_dfe_c_1.png
   :width: 100%

.. image:: route_congestion_dfe_c_2.png
   :width: 100%

The pictures show the global route's demand on M2 and M3 (layout c-1
above, c-2 below), with the slots of the lane registers as blue columns
and the overflowing gcells in red. In layout c-1 all nine overflows were
horizontal and stood on the east side of a ``sample_delay_q`` or
``partial_q`` column, in lanes 2, 4 and 5, for example::

  violation type: Horizontal congestion
  comment: capacity:20 usage:21 congestion:1
  bbox = (91.7700, 39.9000) - (92.3400, 40.4700) on Layer -

A column on every row puts one flop pin group in each row beside it, and
at 73% the cells around the column fill the rows that those pins are
reached through. In ``dfe`` the same gcells reached 96 to 98% of what
detailed routing can fill, and ``dfe6`` met the same overflow at its taller
columns. The fix was taken from ``dfe6``: registers on every other row, and
the larger stacks split into two columns side by side, so that each lane
has five columns of 16.2, 18.4 and 13.5 um, all within the 32.8 um below
the patch. Layout c-2 then routed with no overflow.

Before layout c-1 one placement ran with the density of ``dfe`` (0.62),
which the placer raised to 0.67 because the cells fill 66.2% of the free
core; it was not taken further. The density of 0.76 keeps ``dfe``'s
headroom over the fill (0.62 over 53.7%).

The slice script refuses a slot in the ring patch or an SRAM halo. Its case
centres the columns in the band under a patch 24 um tall::

  slices_in_patch: refused: Error: place.tcl, 39 slot of g_lane[2].u_lane.partial_q[14]$_DFF_P_
  at (60.750, 45.630) um lies in the ring node patch

Layout c-2
----------

Flow figures of the final stage (``make final MACRO=dfe_c``, 4 and 8
threads give the same final DEF, MD5 3d60f354...): setup +30.4 ps in func
and +208.0 ps in shift at SS, hold +6.6 ps at FF in both, no limit
violation, 49,479 cells with the taps, 73.2% of the core. The run time of
the whole flow is under two minutes.

Sign-off of ``dfe_c`` (``signoff run signoff/dfe_c.toml --record -j 4``,
1,290 s, at commit 88ac0e5, whose layout files are those of 7b8f678): SIGNOFF PASS, 28
checks passed, frozen, antenna, rebuilt, levels and faults not applicable.
A first run of the same layout (``make signoff MACRO=dfe_c``) failed only
its record check, since ``runs/signoff.csv`` had no row for ``dfe_c``.

.. list-table:: Sign-off of dfe_c against dfe revision 1 (release 1.7)
   :header-rows: 1

   * - Figure
     - ``dfe_eco1``
     - ``dfe_c``
   * - Die
     - 153.36 x 102.6 um, 15,734.7 um2
     - 141.696 x 94.5 um, 13,390.3 um2
   * - Cells placed, cell area
     - 50,280, 7,613.3 um2
     - 49,475, 7,580.6 um2
   * - Utilization after routing (estimate 73%)
     - 62.1%
     - 73.2%
   * - Setup at SS, func and shift
     - +38.3, +240.8 ps
     - +42.1, +221.6 ps
   * - Hold at FF, both modes
     - +5.6 ps
     - +6.0 ps
   * - Wire length
     - 296,713 um
     - 277,195 um
   * - Mean clock arrival, core_clk, SS
     - 242.7 ps
     - 258.5 ps
   * - Workload power with SRAMs (estimate)
     - 26.84 mW
     - 26.82 mW
   * - Static drop VDD, VSS (estimate)
     - 0.57%, 0.64%
     - 0.57%, 0.62%
   * - Coverage, mutants (control)
     - 99.47%, 99.37%; 100%, 90%
     - the same
   * - Decisions per us
     - 5,626.1
     - 5,626.1

The worst setup path in func runs from ``g_region[3].u_region.g_coef[2].coef_q[0]``
to ``region_sum_q[1][15]`` (a region sum, E5); that of ``dfe`` revision 1
runs from ``cfg_wdata_e2_q[3]`` to an LMS accumulator of region 2. The
worst hold end at FF is the SRAM write data of region 3 (``wd_in[50]`` from
``code_e10_q[8]``); in ``dfe`` revision 1 it is the scan input of a
tracker register (``u_rls.g_delay[3].delay_copy_q[4]``). In shift the
worst setup path starts at ``core_rst_n`` in both.

The plan expected the static drop to rise to about 0.75% with the power
density. It did not: the worst point of each rail lies on an SRAM (region 2
for VDD, region 0 for VSS), whose 3 mW is the same, and the M8 straps from
the pin shapes to it are shorter in the smaller die. The rise shows at the
top instead (section Four-copy trial).

Mutant survivors 101 and 108 (control) are the two leaf-gate reset terms of
revision 0 that revision 1's record lists; they change no output.

Own checks
----------

``make signoff MACRO=dfe_c`` runs the own checks after sign-off; all
passed on layout c-2.

.. list-table::
   :header-rows: 1

   * - Check
     - ``dfe`` revision 1
     - ``dfe_c``
   * - Utilization after routing (``make check-utilization``)
     - 62.1%
     - 73.2% (cells 61.2%, taps 0.3%, SRAMs 11.7%)
   * - SLVT share
     - 0.0%
     - 0.0%
   * - Full-load standard cells at TT, idle against full load
     - 23.693 mW, 2.74%
     - 23.609 mW, 2.74%
   * - Slices, 918 registers
     - worst 0.000 um
     - worst 0.000 um
   * - Scan shift, nine chains
     - 7,930 flops, SCAN PASS
     - 7,930 flops (979 to 980 on core_clk, 96 on ring_clk), SCAN PASS
   * - Four-state reset, RTL and netlist
     - RESET PASS
     - RESET PASS
   * - Spare cells
     - 396, 28 used
     - 396, all free
   * - Hold buffers (``make hold-report``)
     - 1,330
     - 1,504
   * - Skew and mean insertion, core_clk, SS and FF (``make clock-report``)
     - 22.9 and 243.3 ps, 13.8 and 140.2 ps
     - 21.4 and 259.2 ps, 13.5 and 149.1 ps
   * - Farthest region sum to its lane, decision to its tile
     - 101.2 um, 152.3 um
     - 106.1 um, 142.7 um
   * - Leaf clock gate enables at SS (``make timing-record``)
     - +38.4 ps or more
     - +44.5 ps or more
   * - Root clock gate enables at SS (``make timing-record``)
     - +564.8 ps or more
     - +563.9 ps or more
   * - ``scan_en`` latest arrival at SS, flops and clock gates, against
       18 ns (``make timing-record``)
     - 1,040.8 ps (7,930), 987.6 ps (124)
     - 1,358.0 ps (7,930), 1,306.6 ps (124)

Revision 1 of ``dfe`` keeps revision 0's tree, so its skew, insertion and
hold buffers are those of layout 18. The 174 more hold buffers of ``dfe_c``
stay within the budget of 5% of the instances that its hold repair was
given.

Views and four-copy trial
-------------------------

``make release MACRO=dfe_c`` wrote the views named ``dfe_c`` and read them
back: every view carries the name, GDS, SPEF and DEF equal to the layout's
with the design renamed, the LEF to the die, pin plan and obstruction rule,
the Liberty models within 2 ps or 1% at both corners, the netlist
equivalent to the RTL, the power report complete, the STIL description
7,930 cells on 9 chains cell by cell, and the pattern test 256 patterns
with 7,210 positions compared, 720 masked and 0 mismatches. The wrapper
test reads ``dfe_c ID df14``. Sign-off's drc and lvs passed on the
delivered GDS (``make signoff-delivered``).

The trial top routed with 0 global route overflow and 0 router markers
(134 cells added, 1,243 taps, 459,594 fill cells, 15,220 um of signal
wire, from the release run's log). The four-copy trial is 11.7% smaller in
area than with ``dfe``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfe`` revision 1
     - ``dfe_c``
   * - Trial die
     - 807.840 x 128.520 um, 103,824 um2
     - 761.184 x 120.420 um, 91,661 um2
   * - Slot pitch
     - 200.880 um
     - 189.216 um
   * - Top drop VDD, VSS (50 um bumps, share 1.0%)
     - 0.42%, 0.58%
     - 0.74%, 0.62%

.. list-table:: Trial timing by hop, worst slack in ps
   :header-rows: 1

   * - Hop
     - Setup SS, ``dfe`` rev. 1
     - Setup SS, ``dfe_c``
     - Hold FF, ``dfe`` rev. 1
     - Hold FF, ``dfe_c``
   * - eq, ports 0 to 3
     - +225.3
     - +244.9
     - +11.2
     - +6.8
   * - dec, ports 0 to 3
     - +364.8
     - +368.4
     - +21.4
     - +20.5
   * - ring, host to copy 0
     - +5,429.0
     - +5,459.1
     - +9.5
     - +9.8
   * - ring, copy to copy
     - +9,193.6
     - +9,232.4
     - +112.2
     - +103.6
   * - scan chains 0 to 7, in to copy 0 (func)
     - +373.6
     - +364.2
     - +4.5
     - +2.0
   * - scan chains 0 to 7, copy to copy (func)
     - +375.0
     - +350.5
     - +105.0
     - +93.5
   * - scan chain 8, in to copy 0 (func)
     - +5,746.1
     - +5,782.3
     - +39.3
     - +23.7

In shift, under the scan protocol, the tester's ``scan_in`` holds by
+1,771.1 ps (``dfe`` revision 1: +1,781.5 ps). The worst hold of the trial
is the block's own margin at ``scan_in`` in func, +2.0 ps, against +4.5 ps
with ``dfe`` revision 1 and +5.8 ps with revision 0, although the input
ports keep the 10 ps lead of the flow's repair over the registers. The
path is ``scan_in[4]`` into copy 0. The block's own timing, which counts
port delays from the mean clock arrival, holds chain 4's ``scan_in`` by
+13.1 ps at FF (``make timing-record``); the trial clocks the tester with
the copy's earliest register, and ``dfe_c``'s earliest register is 7.7 ps
ahead of its mean at FF (141.4 against 149.1 ps). The rest of the
difference was not decomposed. It is met, but it is the smallest margin of
the trial and is listed as open. The top drop rises on
VDD from 0.42% to 0.74% of the 1.0% share with the same power in a smaller
row of copies.

Not done and open
-----------------

- The trial's hold at ``scan_in`` in func is +2.0 ps (+4.5 ps with
  ``dfe`` revision 1). It was traced only as far as the gap between the
  copy's earliest and mean clock arrival, and no input lead of its own was
  set for ``dfe_c``.
- The figures through the SRAMs, power and drop are estimates.
- The equivalence checker's own run on revision 0's netlist against the
  patched RTL was undecided and is not a case; sign-off's equivalence
  check stands in.
