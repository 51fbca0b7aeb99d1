Hold and scan recovery
======================

Release 1.3 met its power goal with leaf clock gates and paid for them in
hold buffers: 4,003 in ``dfe`` against 1,749 in release 1.2, 4,046 against
1,855 in ``dfe_1200`` and 6,396 against 3,092 in ``dfe6``. The goal of
release 1.4 is at most the release 1.2 count in the final DEF of each
macro, with the full-load standard-cell power at or under release 1.3's
(23.948, 28.437 and 34.438 mW) and every other target held.

``make hold-report`` (``scripts/hold_report.tcl``, one router session a
corner on the final database and its extracted SPEF, functional mode) counts
the instances that hold repair named ``hold<n>`` and sorts each by the end
of the worst hold path through it: a scan input (SI), a data input (D), an
SRAM pin, or a path from an input port. The launching and capturing
registers of that path are put on their clock branch: free (the first clock
gate above the register is a root gate), behind a leaf gate, or on the trunk
above the root gates. The same session tables the latency of gated and free
registers in each tile and of each leaf gate's registers against its tile.
At FF it also reads the route stage's list of ends near the hold margin
(``5_route_hold_estimate.rpt``, written by the route stage since commit
e0e9898) and times the same ends on the extracted layout.

Baseline
--------

Release 1.3 was rebuilt from commit 717f9e5 in an empty build folder. Every
stage's output, the final DEF included, equalled the released layout byte
for byte, and the route stage rerun with the estimate list added gave the
same DEF again. The tree stage ran ``clock_tree_synthesis -max_skew 30``,
the bound that the tools' hook set; the settings gave no option of their
own, and the hook replaced whatever they had given (case H5).

.. list-table:: Hold buffers of release 1.3 by the pin they protect, FF
   :header-rows: 1

   * - Macro, layout
     - All
     - Scan input
     - Data input
     - SRAM pin
     - Port path
     - BUFx2 / BUFx4
     - Area
   * - ``dfe``, 10
     - 4,003
     - 2,469
     - 333
     - 1,011
     - 190
     - 2,913 / 1,090
     - 323.6 um2
   * - ``dfe_1200``, 1200-3
     - 4,046
     - 2,494
     - 312
     - 1,035
     - 205
     - 2,961 / 1,085
     - 326.6 um2
   * - ``dfe6``, dfe6-6
     - 6,396
     - 4,237
     - 382
     - 1,562
     - 215
     - 4,787 / 1,609
     - 513.2 um2

By clock branch, 1,483 of the 2,469 scan buffers of ``dfe`` protect a link
between registers behind two different leaf gates, 535 a link between free
registers of two tiles, 332 a link between a gated and a free register, and
119 a link inside one tile's free branch (2,305, 742, 1,037 and 153 of 4,237
in ``dfe6``). The SRAM buffers are the 50 ps hold of the SRAM inputs and
were there in release 1.2 too.

The latency table does not bear out the plan's premise that gated branches
are clocked later than the free registers of their tile. In ``dfe`` at SS
the gated registers of each region tile are within -0.9 to +2.2 ps of the
free ones on average, and those of the tracker +7.4 ps:

.. list-table:: Layout 10, register latency by tile, SS (FF in brackets), ps
   :header-rows: 1

   * - Tile
     - Free registers, mean
     - Spread
     - Gated registers, mean
     - Spread
     - Gated less free
   * - Region 0
     - 241.3 (139.7)
     - 8.1 (7.5)
     - 243.5 (140.8)
     - 15.8 (9.3)
     - +2.2 (+1.1)
   * - Region 1
     - 242.3 (138.2)
     - 12.1 (8.7)
     - 241.4 (138.8)
     - 15.8 (8.7)
     - -0.9 (+0.6)
   * - Region 2
     - 242.2 (140.0)
     - 8.3 (8.0)
     - 242.8 (140.5)
     - 17.8 (11.8)
     - +0.6 (+0.5)
   * - Region 3
     - 242.1 (138.7)
     - 11.3 (7.3)
     - 243.4 (140.6)
     - 14.8 (8.5)
     - +1.3 (+1.9)
   * - Lanes
     - 244.5 (141.3)
     - 7.5 (6.2)
     - none
     -
     -
   * - Tracker
     - 239.4 (137.5)
     - 12.6 (4.9)
     - 246.8 (141.0)
     - 21.8 (12.0)
     - +7.4 (+3.5)
   * - Trunk
     - 242.9 (137.6)
     - 7.6 (4.0)
     - 242.9 (138.2)
     - 1.1 (1.3)
     - 0.0 (+0.6)

What grew is the spread: each leaf gate's branch has a latency of its own,
from -6 to +16 ps against its tile at SS (-4 to +8 ps at FF), and the chains,
stitched by location at placement before any tree existed, pass from one
gate's registers to another's every few links. Skew over all registers was
22.9 ps at SS and 14.0 ps at FF (mean insertion 242.9 and 139.9 ps), against
10.4 ps in release 1.2.

Hold repair works on estimated parasitics at the tree stage and on global
routes, with a 10 ps margin at FF. Over the 100 ends with the least
extracted hold that start at a register, extraction took up to 2.1 ps
(``dfe``), 8.4 ps (``dfe_1200``) and 3.7 ps (``dfe6``) from the route
stage's estimate. Over the ends that start at an input port it took up to
10.6, 14.3 and 4.1 ps, because a port's budget counts from the mean clock
arrival, which moves with the clock wires once they are extracted
(``scan_in[5]`` to its chain's first register in ``dfe_1200``). The flow's
final report agreed with sign-off's hold within 0.2 ps (+8.8 against
+8.7 ps in ``dfe``).

Cures
-----

Each cure ran from the release 1.3 placement of the macro (``3_place.odb``
of the rebuild), through the tree, routing and final stages of the flow in a
scratch folder, four layout threads. Hold buffers are those of the final
DEF; setup, hold and cells are from the flow's final report on the
extracted layout.

**1. A leaf gate's clock taken higher (layout 11, commit f35b890).** After
the tree, a leaf gate whose registers were clocked more than 3 ps later than
the free registers of its tile (SS, placement parasitics) took its clock
from the input of the buffer that drove it, while that brought the two
closer. Eight of 117 gates moved, six of them the tracker's. One buffer
level is 15 to 20 ps, so each move overshot from +11 to +19 ps late to
3 to 11 ps early, and the tree stage's hold repair added 246 more cells
than before. The global route after repair overflowed by one M2 track in
the lane band, and the run stopped there. Since the gated branches are not
late on average and a level is coarser than the offsets, the cure was taken
out again (commit ac5b288), and no free leaf was delayed: delay there would
toggle on every edge at full load (case H3).

**2. Chains restitched after the tree (layouts 12, 1200-4 and dfe6-7,
commit ac5b288).** ``flow/scan_order.tcl`` runs in the tree stage, once
the tree stands and before hold repair. Each chain keeps the flops that
placement stitched into it, and they are put in runs: the flops behind one
leaf gate form one run, and free flops one run for each leaf net of the
tree, so that a link inside a run joins registers on one clock net. Runs
follow the old path of the chain, north up the west half of its stripe and
south down the east half, in bands of 10.8 um; where two runs lie within
5 um of each other along a band, the one clocked later goes first, so that
the link between them is captured earlier than it is launched. Synchronizer
first stages stay just ahead of their second stage and never end a chain,
spare flops stay off, and each chain keeps its ends at its scan pins. In
``dfe`` the 7,923 flops fell into 499 runs, and 282 links go to a register
clocked over 1 ps later.

**3. Hold margin (layouts 13 to 16).** The margin was first set at 4 ps, on
the loss that the release 1.3 layouts showed at the ends that repair had
left within 5 ps of its margin (at most 3.8 ps). The input ports kept their
release 1.3 hold through a lead of their own (``pad_port_hold``, case H2).
That run (13) overflowed by one M2 track in ``dfe`` and ``dfe_1200``, and in
``dfe6`` it gave more buffers than the 10 ps margin (2,630): the router's
hold repair also pads ends that meet the margin narrowly, and at 4 ps that
reached 708 more ends in the route stage. With that padding turned off
(commit a6d31e2, run 14), the repair worked on the ends that missed the
margin alone and hold buffers fell to 1,051, 1,110 and 1,703, but hold at
FF ended at -1.4 ps in ``dfe``, 0.0 in ``dfe_1200`` and +1.5 in ``dfe6``.
Aimed at 4 ps, the ends that repair left near the margin lost up to 10.2 ps
(an SRAM data pin of region 2 in ``dfe``), 9.7 ps (a tracker copy fed from
a trunk register in ``dfe_1200``) and 7.7 ps (lane 4's partial sums in
``dfe6``) to extraction: many more ends now sat at the margin, and the worst
of them lost as much as the port ends had. By that measure (case H1) the
margin between registers stays at 10 ps, now without the padding (run 15).
``dfe`` and ``dfe6`` passed with +4.8 and +4.7 ps. ``dfe_1200`` overflowed
by one M2 track, as runs 11 and 13 had in other gcells of the lane band.
Three times as many congestion iterations at global route (300) left the overflow as it was.

**4. Placement after repair (layouts 16 and 17).** Each overflow was one
track in one gcell of M2 in the lane band (for example at x 87.8 um,
y 47.3 um, beside lane 3's partial-sum column), where usage came within the
25% reserve's margin of the column pins. Hold buffers get a site of
padding on each side (run 16), which cleared ``dfe_1200`` but moved the
overflow of ``dfe`` to another gcell (x 58.1 um, y 44.5 um). The route stage
now also spreads the movable cells in and around a gcell that still
overflows at the judgement route (a site of padding each side, placed and
routed again, two rounds at most). In ``dfe`` one round spread 52 cells and
left no overflow (layout 17); ``dfe_1200`` and ``dfe6`` needed none, so
their layouts 1200-8 and dfe6-11 are those of run 16.

The restitch of ``dfe6`` had joined the end of the ring chain to
``scan_out[8]`` by rewiring the input of the inverter that makes
``request_addr_q[3]`` true, since the path to the scan pin passed through
it. Sign-off's equivalence check of layout dfe6-11 found the two registers
that it feeds (``request_addr_q[3]``, ``cfg_addr_q[3]``), and the bench on
its netlist read 00 for the ID word. The chain's end is now joined only
through cells that serve the path to the scan pin alone (commit 385e4d5).
Layout dfe6-12 is proved equivalent, and layouts 17 and 1200-8 came out
byte for byte the same. Layouts dfe6-7 to dfe6-11 had the same fault; their
hold and timing figures above stand.

**5. Hold at the input ports (layouts 18, 1200-9 and dfe6-13).** Layouts 17
and 1200-8 passed sign-off, but their four-copy trials missed hold at the
input pins: at FF the eq pins held +0.5 ps in ``dfe`` (+9.5 ps in release
1.3) and the core scan inputs -2.5 ps, and in ``dfe_1200`` -0.1 ps and
-0.4 ps. Release 1.3's repair had padded the ports as it
padded every end near its margin, and with that padding gone their hold was
the bare margin, which the trial's earlier neighbour clock takes (case H2).
The ports are now held 10 ps over the margin between registers (20 ps at
FF), the size of the drop at eq, with the derivative's 15 ps at the eq pins
on top (commit 6968651). That added 88, 101 and 83 hold buffers at the
ports, and the trials of the new layouts held every class again (below).

.. list-table:: Cures on routed layouts, hold buffers and timing at FF and SS
   :header-rows: 1

   * - Run
     - Cure
     - Hold buffers (scan, data, SRAM, port)
     - Setup SS
     - Hold FF
     - Cells
     - Overflow
   * - 10
     - release 1.3
     - 4,003 (2,469, 333, 1,011, 190)
     - +46.5 (sign-off)
     - +8.7 (sign-off)
     - 52,724
     - 0
   * - 11
     - gate clocks one level higher
     - stopped at global route
     - +16.6 (global route)
     - +9.6 (global route)
     - -
     - 1
   * - 12
     - chains restitched
     - 1,863 (211, 378, 1,068, 206)
     - +28.7
     - +10.4
     - 50,816
     - 0
   * - 13
     - and margin 4 ps
     - stopped at global route
     - +18.4 (global route)
     - +8.5 (global route)
     - -
     - 1
   * - 14
     - margin 4 ps, ends that miss it only
     - 1,051 (41, 11, 852, 147)
     - +23.1
     - -1.4
     - 50,004
     - 0
   * - 15
     - margin 10 ps, ends that miss it only
     - 1,233 (112, 108, 879, 134)
     - +34.6
     - +4.8
     - 50,186
     - 0
   * - 16
     - and hold buffers padded
     - stopped at global route
     - +15.3 (global route)
     - +9.9 (global route)
     - -
     - 1
   * - 17
     - and congested gcells spread
     - 1,241 (113, 112, 879, 137)
     - +29.3
     - +7.8
     - 50,195
     - 0
   * - 18
     - and input ports 10 ps over the margin
     - 1,330 (112, 114, 879, 225)
     - +25.7
     - +4.9
     - 50,284
     - 0

.. list-table:: The same cures in the other two macros
   :header-rows: 1

   * - Run
     - ``dfe_1200``: hold buffers, setup, hold
     - ``dfe6``: hold buffers, setup, hold
   * - release 1.3
     - 4,046, +35.3, +8.4 (1200-3, sign-off)
     - 6,396, +46.1, +7.9 (dfe6-6, sign-off)
   * - chains restitched
     - 1,864, +23.5, +10.3 (1200-4)
     - 2,520, +23.1, +7.4 (dfe6-7)
   * - and margin 4 ps
     - one track of overflow (1200-5)
     - 2,630, +26.3, +8.9 (dfe6-8)
   * - margin 4 ps, ends that miss it only
     - 1,110, +27.9, 0.0 (1200-6)
     - 1,703, +30.9, +1.5 (dfe6-9)
   * - margin 10 ps, ends that miss it only
     - one track of overflow (1200-7)
     - 1,926, +30.8, +4.7 (dfe6-10)
   * - and hold buffers padded
     - 1,316, +27.7, +7.4 (1200-8)
     - 1,933, +24.9, +6.3 (dfe6-11)
   * - and the ring chain's end through its own buffers
     - the same (1200-8)
     - 1,924, +24.9, +4.0 (dfe6-12)
   * - and input ports 10 ps over the margin
     - 1,410, +22.7, +6.3 (1200-9)
     - 2,011, +29.3, +8.0 (dfe6-13)

The full-load power of run 12 in ``dfe`` was 23.873 mW in standard cells
(``make check-idle-power`` on a copy of the layout), against 23.948 mW in
layout 10. The runs that stopped or failed were not measured.

Not run: a tree built with other builder options. The tree stage's log now
prints the options it ran with (``clock tree options: -max_skew 30``), and
the hook adds its bound to those of the settings instead of replacing them
(commit 2efbfb0), so an option set in the settings reaches the builder. No
option was added, since the tree was not what had changed the hold buffers.

Final figures
-------------

Layouts 18, 1200-9 and dfe6-13 were built from an empty build folder in a
fresh clone of commit 6968651 and signed off there (``release.rst``). The
hold buffers, latencies and power below are from ``make hold-report``,
``make clock-report``, ``make check-idle-power`` and ``make
power-breakdown`` in the working copy on the same layouts, whose final
DEFs are those of the clone, byte for byte.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - ``dfe``, layout 18 (10)
     - ``dfe_1200``, layout 1200-9 (1200-3)
     - ``dfe6``, layout dfe6-13 (dfe6-6)
   * - Hold buffers in the final DEF (goal)
     - 1,330 (4,003; goal 1,749)
     - 1,410 (4,046; goal 1,855)
     - 2,011 (6,396; goal 3,092)
   * - By pin: scan, data, SRAM, port
     - 112, 114, 879, 225 (2,469, 333, 1,011, 190)
     - 162, 87, 908, 253 (2,494, 312, 1,035, 205)
     - 167, 154, 1,398, 292 (4,237, 382, 1,562, 215)
   * - BUFx2 and BUFx4, area
     - 894 and 436, 109.7 um2 (323.6 um2)
     - 972 and 438, 115.6 um2 (326.6 um2)
     - 1,452 and 559, 162.9 um2 (513.2 um2)
   * - Standard cells at full load, TT
     - 23.656 mW (23.948)
     - 28.093 mW (28.437)
     - 33.958 mW (34.438)
   * - Scan paths at full load
     - 0.027 mW (0.307)
     - 0.038 mW (0.323)
     - 0.035 mW (0.526)
   * - Sign-off's ``power_mw`` (with SRAMs, estimate)
     - 26.83 mW (26.95)
     - 28.93 mW (29.05)
     - 39.49 mW (39.67)
   * - Cell area in sign-off
     - 7,613 um2 (7,813)
     - 8,058 um2 (8,247)
     - 11,147 um2 (11,513)
   * - Utilization after routing
     - 62.1% (63.5%)
     - 65.2% (66.5%)
     - 62.0% (63.7%)
   * - Skew and mean insertion, SS
     - 22.9 and 243.3 ps (22.9 and 242.9)
     - 19.2 and 241.4 ps (19.3 and 241.6)
     - 29.0 and 249.0 ps (27.9 and 248.8)
   * - Skew and mean insertion, FF
     - 13.8 and 140.2 ps (14.0 and 139.9)
     - 14.5 and 138.6 ps (13.2 and 138.7)
     - 15.4 and 145.1 ps (15.1 and 145.0)
   * - Setup at SS, func and shift (sign-off)
     - +38.5, +240.8 ps (+46.5, +225.1)
     - +29.1, +214.8 ps (+35.3, +235.5)
     - +38.7, +175.7 ps (+46.1, +171.4)
   * - Hold at FF, both modes (sign-off)
     - +5.6 ps (+8.7)
     - +7.0 ps (+8.4)
     - +6.7 ps (+7.9)
   * - Leaf and root gate enables at SS
     - +40.8, +566.5 ps (+47.7, +562.5)
     - +28.3, +451.3 ps (+34.5, +450.7)
     - +46.7, +564.2 ps (+50.0, +566.9)

The latency table of layout 18 is that of layout 10 within 1.0 ps in every
tile, since the tree did not change. What changed is the chains: 1,483 scan
buffers between two leaf gates' registers became 8, and the remaining
scan buffers sit on links between branches (57 between free registers of
two tiles, 32 between a gated and a free register). The SRAM pins keep
their 879 to 1,398 buffers, which the SRAMs' 50 ps hold asks for.

Hold lost to extraction
~~~~~~~~~~~~~~~~~~~~~~~

Over the 100 ends that start at a register with the least extracted hold,
the largest loss from the route stage's estimate (case H1):

.. list-table::
   :header-rows: 1

   * - Layouts
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - Release 1.3 (10 ps, padded)
     - 2.1 ps
     - 8.4 ps
     - 3.7 ps
   * - Chains restitched (12, 1200-4, dfe6-7)
     - 2.5 ps
     - 10.6 ps
     - 2.1 ps
   * - 4 ps, ends that miss it only (14, 1200-6, dfe6-9)
     - 10.2 ps
     - 9.7 ps
     - 7.7 ps
   * - Release 1.4 (18, 1200-9, dfe6-13)
     - 6.8 ps
     - 8.9 ps
     - 7.1 ps
   * - Sign-off's hold at FF, release 1.4
     - +5.6 ps
     - +7.0 ps
     - +6.7 ps

With the ends aimed at the margin itself, the worst losses lie between 6.8
and 10.2 ps in every macro, so a margin under about 10 ps would leave some
end to chance at sign-off. The 10 ps margin stays, and the hold buffers came
down by the order of the chains and by dropping the padding instead.

Four-copy trial at the input pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make phy-trial`` in the working copy on the hand-off views of each final
layout, worst hold at FF by class (release 1.3 and layouts 17 and 1200-8 in
brackets):

.. list-table::
   :header-rows: 1

   * - Class
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - eq, worst port
     - +11.1 ps (+9.5; +0.5)
     - +10.1 ps (+11.5; -0.1)
     - +21.5 ps (+12.3)
   * - scan_in, chains 0 to 7
     - +5.8 ps (-2.5)
     - +8.9 ps (-0.4)
     - +3.9 ps
   * - ring hop from the host
     - +9.8 ps (+5.2)
     - +10.3 ps (+4.4)
     - +10.8 ps

Release 1.3's trials left +4.4, +0.7 and +0.8 ps as the worst class of
each macro; those of release 1.4 leave +5.8, +8.9 and +3.9 ps, every one at
``scan_in``. The release clone's trials are in ``release.rst``.

Not run or open
~~~~~~~~~~~~~~~

- No tree option was tried beyond the leaf gate lift, and no free leaf was
  delayed (case H3); the tree keeps the skew of release 1.3.
- The margin was not tried between 4 and 10 ps.
- The scan test shifts through the new chains; the order of the flops along
  them is new, so any test program must take it from this release's
  netlist.

