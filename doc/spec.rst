Plasencia-DFE specification
===========================

Plasencia-DFE is the decision-feedback reflection canceller of one port of a
10GBASE-T1 PHY. Every cycle of ``core_clk`` it may take a group of six soft
samples from the equalizer. It subtracts the echoes of earlier decisions that
fall in its reflection regions, slices the corrected samples to PAM4
decisions, adapts its taps by sign-sign LMS, and lets a time-shared tracker
move each region's window by whole symbols. The block is one flat ASAP7
macro at 1.0625 GHz (941 ps). The top module and the sign-off level are both
named ``dfe``.

This document fixes the behaviour bit-exactly. Ports, the ring protocol, the
register map and the outcome of colliding requests are given in
``interface.rst``.

Groups and symbols
------------------

A group is the six symbols of one cycle in which ``eq_valid`` is sampled
high. Groups are numbered from 0 after each core reset. Lane k of group g
carries symbol n = 6g + k, so lane 0 holds the oldest symbol of a group.

Everything the block computes is defined per group. A cycle with
``eq_valid`` low (a bubble) changes no state that this document describes,
so the reference model takes the stream of valid groups and nothing else.
The only effect of bubbles is on timing, and the outputs are the same for
every bubble pattern.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Lanes
     - 6
   * - Regions (``NUM_REGIONS``)
     - 4 in ``dfe``, 6 in ``dfe6``; the RTL takes 4 to 8
   * - Taps per region
     - 8
   * - Capacity
     - 6 symbols a cycle, 6.375 Gsym/s at 941 ps
   * - Line rate
     - 5.625 GBd, 15 valid cycles in every 17
   * - Stored symbol
     - 5 bits (2-bit decision, 3-bit reliability)
   * - History row
     - 2 groups (12 symbols) in bits 59:0, bits 63:60 written as zero
   * - History depth
     - 128 rows, 1,536 symbols
   * - Region delay D
     - 72 to 1,500 symbols
   * - Deepest symbol read
     - 1,507 symbols back

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input sample x
     - 10-bit two's complement
   * - Decision level
     - -192, -64, +64, +192, coded 0, 1, 2, 3
   * - Symbol value a
     - -3, -1, +1, +3 for codes 0 to 3, or 0 where the symbol is not fed back
   * - Coefficient c
     - 12-bit two's complement, bits 19:8 of the accumulator
   * - LMS accumulator
     - 20-bit two's complement, saturating
   * - Product a * c
     - 14-bit two's complement
   * - Region sum for one lane
     - 17-bit two's complement
   * - Lane sum
     - 20-bit two's complement
   * - Corrected sample y
     - 10-bit two's complement, saturated
   * - Reliability r
     - 3-bit unsigned
   * - Tracker position p and drift v
     - 18-bit two's complement, saturating

A coefficient is the echo of a symbol of level +64 in units of 1/16 of an
input LSB. A symbol of level +192 therefore contributes three times its
coefficient, and the triple is kept beside each coefficient.

Cancellation and slicing
------------------------

For lane k of group g, symbol n = 6g + k, with x the input sample:

1. Each region i with delay D_i and coefficients c_i,0 to c_i,7 gives the
   region sum ``s_i = sum over j of a(n - D_i - j) * c_i,j``, where a(m) is
   the symbol value of symbol m as fed back (next section).
2. The lane sum is ``S = sum over i of s_i``. Integer addition is exact, so
   the order of the sum is free.
3. The corrected sample is ``y = sat(x - (S >>> 4))``, where ``>>>`` is an
   arithmetic shift (rounding towards minus infinity) and ``sat`` clamps to
   -512 to 511.
4. The decision code is 3 where y >= 128, 2 where 0 <= y < 128, 1 where
   -128 <= y < 0 and 0 where y < -128.
5. The distance to the nearest decision threshold is ``y - 128`` for code
   3, ``min(y, 128 - y)`` for code 2, ``min(-y, y + 128)`` for code 1 and
   ``-128 - y`` for code 0. The reliability is ``r = min(7, distance >>
   3)``.
6. The error is ``e = y - level``, with the level of the decision code.
   Its sign se is +1 where e >= 0 and -1 where e < 0.

``dec_decision`` carries the code and ``dec_sample`` carries y.

Symbols fed back
----------------

Every decided symbol is stored with its code and its reliability. When
group g is computed, symbol m = 6g + k - D_i - j of region i has the symbol
value a(m) of its code, unless one of these holds, in which case a(m) = 0:

- m < 0, that is the symbol was decided before the last core reset (or
  never). The memory contents from before a reset never reach a decision.
- its reliability r is below the threshold T (``CONTROL.threshold``) in
  force at group g, so that a burst of errors does not propagate.
- region i is blanked at group g after a delay write (below).

The same a(m) is used by the products and by the LMS update of group g.

Sign-sign LMS
-------------

For group g, region i and tap j the update is::

    delta_i,j(g) = sum over k of se(6g + k) * sign(a(6g + k - D_i - j))

where sign(0) = 0, so a symbol that is not fed back adds nothing. delta is
between -6 and +6.

The coefficients that group g uses are the accumulators after all updates
of groups 0 to g - 10 (an LMS latency of L = 10 groups), together with the
ring writes and window moves applied up to group g. At the boundary of
group g the region applies, in this order:

1. a ring write that takes effect at group g (``interface.rst``),
2. a window move that the tracker scheduled for group g,
3. ``acc_j = sat20(acc_j + delta_j(g - 10))`` for each tap, if g >= 10 and
   ``CONTROL.lms_enable`` is 1 at group g. If it is 0, that update is
   dropped for good.

The coefficient is bits 19:8 of the accumulator (truncation). A ring write
of coefficient w sets the accumulator to w * 256.

RLS tracker
-----------

The tracker follows the position of each region's echo inside its window
with a fixed-gain recursive least-squares estimator in its steady-state
(alpha-beta) form, with a position p and a drift v per region. It visits
region ``(g / 16) mod NUM_REGIONS`` at every group g that is a multiple of
16, if ``CONTROL.track_enable`` is 1 at group g and the region is not
blanked at group g. A visit at group g does the following, with c the
coefficients that group g uses:

1. ``m = sum over j of (2j - 7) * |c_j|``, exact (at most 17 bits).
2. ``err = m - p``, exact.
3. ``p' = sat18(p + v + rhe(err, 2))`` and ``v' = sat18(v + rhe(err, 5))``,
   where ``rhe(x, s)`` is x / 2^s rounded to the nearest integer, with ties
   to the even one.
4. If ``p' > TRACK_THRESHOLD`` and D < 1,500, the window moves later: a
   move of +1 is scheduled. If ``p' < -TRACK_THRESHOLD`` and D > 72, a
   move of -1 is scheduled. When a move is scheduled, p' is set to 0.
5. p and v take p' and v'.

A move scheduled at visit group g is applied at the boundary of group
g + 16 (step 2 of the LMS order). A move of +1 sets D = D + 1 and shifts the
accumulators towards tap 0 (``acc_j = acc_j+1`` for j < 7, ``acc_7 = 0``),
so each coefficient stays on its echo. A move of -1 sets D = D - 1 and
shifts them the other way (``acc_j = acc_j-1`` for j > 0, ``acc_0 = 0``).
A move whose group falls in a blanking period of its region, or whose group
also takes a ring write of that region's delay, is dropped. LMS updates in
flight across a move are added to the tap of the same index.

Delay range and blanking
------------------------

A region's delay always stays between 72 and 1,500. The tracker saturates
its moves at both ends, and a move is also dropped when it is applied if a
delay write in between has put D at the limit. A ring write of a delay
(bits 10:0 of the data) outside that range is not applied and sets the
sticky bit ``CORE_STATUS.delay_error``. It blanks nothing and does not drop
a move.

A ring write of a delay that takes effect at group g blanks the region for
the 12 groups g to g + 11: all its symbols feed back zero, so its products
and its LMS updates for those groups are zero, and the tracker skips it.
The window buffer needs this time to fetch the rows at the new delay, and
a write during idle is handled the same way so that the rule does not
depend on traffic.

Latency and throughput
----------------------

The block accepts a group in every cycle without stalls. A group sampled on
``eq_*`` at rising edge t of ``core_clk`` appears on ``dec_*`` after edge
t + 10. While ``dec_valid`` is low, ``dec_decision`` and ``dec_sample``
keep the values of the last group.

The feedback loop closes in 11 cycles at full rate: the decision of group
g - 12 reaches the window of group g at most 6 edges after it is made, and
the window is registered 5 edges before the decision of group g. The 12th
cycle is kept in reserve.

The reserve is used up at some delays. The row that completes a window is
read once it is written and its slot in the window buffer is free. The
pointer frees a slot at E3 of the group that moves it onto the next row,
the read goes out on that edge unless the port writes a row on it, and the
row lands in the buffer one edge after the read. We count the slack in
edges from that landing to E3 of the first group whose window needs the
row. It depends only on D mod 12 and on which half of its row holds the
newest symbol of the window:

.. list-table::
   :header-rows: 1

   * - D mod 12
     - Full rate (even half, odd half)
     - 15 of 17
   * - 0 to 5
     - 1, 2
     - 1, 2
   * - 6 to 10
     - 2, 3
     - 2, 3
   * - 11
     - 0, 1
     - 0, 1

At D mod 12 = 11 the pointer frees the slot at E3 of an odd group. At full
rate that edge also writes the row completed 8 groups earlier, so the read
waits one edge and the row lands on E3 of the group two later, which needs
it (the newest symbol of its window is the first of the row). This row is
in time with no spare edge, and a later one is not possible for a fixed
delay: row writes are at least two edges apart, so a read waits at most one
edge, and the group that needs the row is at least two groups after the one
that freed its slot. With an odd count of bubbles between the write and the
freeing edge, the write falls on E3 of even groups instead, and
D mod 12 = 5 loses its spare edge (seen with random traffic).

At full rate the port is busy on every edge, writing on every other edge and
reading on the rest, so a read that falls behind is made up only on an edge
that a bubble leaves free. A move to D - 1 from D mod 12 = 11 frees two
slots on successive edges and leaves the buffer one read behind until the
next bubble. A deeper window buffer would not remove this. At full rate the
port has one read edge for each row that the window passes at a fixed delay,
and every move to D - 1 adds a symbol of travel that only a free edge can
make up. One read behind, the buffer still serves D mod 12 = 10 to 7 in
time. At 6 the rows for D - 1 are late, and after the move to 5 the newest
symbol of even groups (tap 0 of lane 5) comes from a row that lands one edge
late, so the decisions differ from this document.

The tracker moves a region at most once a visit, every 16 x ``NUM_REGIONS``
groups. After the move from D mod 12 = 11, at least four more visits pass
before the rows for D - 1 are late, and five before a symbol is wrong. One
bubble in that time brings the buffer back. With one bubble in every N
cycles, the region's unit test kept every move in time at every phase of the
bubble for N up to 64 x ``NUM_REGIONS`` + 12 (268 cycles at four regions,
396 at six and 524 at eight), of which the four visits make up all but 12.
The interface therefore requires ``eq_valid`` to be low at least once in
every 128 cycles (Plasencia-DFE interface, section Data transfer), which
leaves a factor of 2.1 at four regions. Line-rate traffic has 2 idle cycles
in every 17 and passes the same moves (run record "Loop margin at every
delay").

Pipeline
--------

Edges count from the capture of a group at the eq port registers (E0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers
     - Unit
   * - E0
     - eq port registers, free-running
     - input
   * - E1
     - second free-running stage, root gate enables, ring token injection
     - input, idle controller, ring
   * - E2
     - broadcast copies at each tile and lane (wire stage)
     - region, lane
   * - E3
     - group boundary: ring writes, window moves, LMS accumulators
     - region
   * - E4
     - aligned and gated window of 13 symbols, coefficients and triples
     - region
   * - E5
     - region sums for six lanes
     - region
   * - E6
     - lane partial sums, one for each region (wire stage)
     - lane
   * - E7
     - lane sum
     - lane
   * - E8
     - corrected sample, saturated
     - lane
   * - E9
     - decision, reliability and error sign
     - lane
   * - E10
     - dec port registers; decision and error-sign broadcast at each tile
       (wire stage), which completes a row for an odd group
     - output, region
   * - E11
     - history write of a completed row; LMS update registered
     - region

The history memory of each region is one single-port 128x64 SRAM. Row
``(g / 2) mod 128`` holds groups 2h and 2h + 1, the even group in bits
29:0 and the odd one in bits 59:30, with 5 bits a symbol (lane 0 lowest;
within a symbol the code in bits 1:0 and the reliability in bits 4:2).
Every region writes the same row on the same edge. The port writes on the
first edge after a row completes and reads on every other edge, so the
read of a row always follows its write. The window buffer holds three rows,
so a move of one symbol needs no extra read.

Clocks and idle
---------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Contents
   * - ``core_clk``
     - 0.941 ns (0.833 ns in the 1.2 GHz grade)
     - 10 ns
     - everything but the ring side of the ring node
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring side of the ring node

The two clocks are asynchronous. They meet only inside the ring node, in a
toggle handshake whose request and data are held stable while they cross.

``core_clk`` runs from the south edge to a bank of root clock gates at the
die centre: one for each region, one for the lanes and output stage and one
for the tracker. Their enables are registers of the idle controller beside
them, loaded at E1. A branch opens at the first gated edge of a group (E2)
and stays open while a valid group is in its pipeline. A counter for each
branch is reloaded by every valid group and while a ring access is in
progress, and gives the last gated edge after the last group:

.. list-table::
   :header-rows: 1

   * - Branch
     - Last edge
     - Covers
   * - Region
     - E16
     - history write at E11, up to three row reads at E12 to E14, the last
       buffer load at E15, one spare edge
   * - Lanes and output
     - E11
     - ``dec_valid`` driven low at E11
   * - Tracker
     - E10
     - a move decided at E9 is passed to its region at E10

Every branch is open while a ring access is in progress and while the
synchronized core reset is asserted. The input stage, the idle controller, the reset
synchronizers and the core side of the ring node run on the free branch.

Leaf clock gates
~~~~~~~~~~~~~~~~

Below the root gates, register groups that hold their value in most cycles
of full-load traffic have a clock gate of their own. A gate's enable is the
group's load condition, so a gated register takes the same values on the
same edges as with a select in front of it. Its test enable is
``scan_en``, so every leaf gate is open in shift.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Enable
   * - Queue entries ``g_queue[e].queue_q`` of a region
     - 10 a region
     - the entry is pushed (``lane_valid_e10_q`` and its push slot)
   * - Window buffer slots ``g_buffer[s].buffer_q``
     - 3 a region
     - a row read lands in the slot (``read_pending_q`` and its read slot)
   * - Tap copies ``g_coef[j].coef_q``, ``triple_q``
     - 8 a region
     - the new copy differs from the held one, or reset
   * - ``weighted_q``, ``measure_q``
     - 2 a region
     - the tracker's visit at E3 and E4
   * - ``gather_q``
     - 1 a region
     - the first group of a row is decided
   * - ``retarget_position_q``, ``retarget_quotient_q``
     - 2 a region
     - a delay write is taken, and the next cycle
   * - Tracker state ``position_q``, ``drift_q`` of a region
     - 1 a region
     - the region's visit ends at E8, or reset
   * - Tracker delay copies
     - 1 a region
     - a delay write or a move of that region, or reset
   * - Tracker visit stages E6, E7 and E8
     - 3
     - a visit enters the stage
   * - Tracker limits at E4
     - 1
     - the tracker boundary at E3
   * - Tracker ``control_q`` and ``threshold_q``
     - 1
     - a ring write to either, or reset
   * - Ring node ``write_group_q``
     - 1
     - a ring write, or reset

A leaf gate opens in core reset only where every register behind it
resets synchronously, and then from a register (``gate_reset_q`` of its
unit, the reset delayed by one edge), so that the enable is timed like any
other. Other groups keep their own enable through reset. The eq and dec
port registers, the ring clock side and the ring node's crossing registers
(``core_fetch_q``, ``cfg_addr_q``, ``cfg_wdata_q``, ``access_write_q``) have no
leaf gate. A group's enable comes from registers on its own branch, since a
gate whose enable is launched by a shallower branch of the tree can take
it from the same edge in a zero-delay simulation. The E6 to E8 registers of
the tracker hold between visits, and ``move_later`` is qualified by the visit,
so that it reads 0 between visits as before.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously into its synchronizer and released at the second rising
edge of its clock after the pin rises, and every other flop resets
synchronously. A reset of one domain leaves the other running.

Core reset. Every core register returns to its reset value (coefficients
0, delays to their defaults, tracker state 0, control to its default), the
group count restarts at 0, and the history from before the reset never
reaches a decision. ``dec_valid`` is low from the first rising edge of
``core_clk`` after ``core_rst_n`` falls. From a random state (power-up,
after a scan test) it is low from the second, since the output register
sits behind the lanes' root gate, which the reset opens one edge late.
Groups sampled during the reset are dropped. A group sampled at the release
edge is dropped too, so group 0 is sampled at the third rising edge after
the pin rises or later. A ring access that meets a core reset is not
performed; ``interface.rst`` gives its status.

Ring reset. The ring side of the ring node returns to idle and its status
and last fetched data are cleared. After the release it ignores
``ring_in_*`` until ``ring_in_valid`` has been sampled low at an edge after
the release edge, and words ignored this way are neither taken nor
forwarded. The core is not affected. A handshake in flight is finished
whole by the core side, and the ring side launches nothing until it has
ended, at any core clock period. A frame that ends at an edge at which the
reset is asserted is not performed.

The handshake's request registers, which the core side samples, take no
reset from the ring reset pin. They are set to a read of ``ID`` only while
both resets are asserted, where the core side samples nothing, so a
simulation in four states from power-up asserts the two resets together
for their minimum lengths.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum
     - Derivation
   * - ``core_rst_n``
     - 40 ns and 16 ``core_clk`` cycles
     - The ring side must see the core reset (two ``ring_clk`` synchronizer
       edges and one to act, 30 ns) before the core side releases. The core
       needs two synchronizer edges, the gate enable register and two gated
       edges, which the 40 ns cover with margin.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Two synchronizer edges and two edges of the ring side.

Modes
-----

``func`` is the functional mode. In ``shift`` the test holds ``scan_en`` at
1 and runs both clocks at 100 MHz. ``scan_en`` holds every clock gate open
through its test enable. Every flop is a scan flop, in nine chains: eight
on ``core_clk`` and one on ``ring_clk``. No chain mixes clocks or ends on
the first stage of a synchronizer. Within a chain the flops behind one leaf
clock gate are stitched in one run, so the order of the flops along a chain
follows the clock tree. It is given by the layout, not by this
specification, and the hand-off's STIL file lists it cell by cell.

Scan test
---------

Scan test is slow: it loads the chains, captures once on each clock and
unloads, which is the form of test that stuck-at patterns take. The
patterns that the project runs are random and check the chains, the STIL
description and the capture against the RTL. They are not generated for
faults, and no stuck-at coverage is claimed for them, since no test pattern
generator has been run on the netlist. Shift and capture both run
from a 10 ns tester period, and the tester drives ``core_clk`` and
``ring_clk`` itself. At-speed capture from the functional clock is not
supported. The hand-off carries the chains and this protocol as an IEEE
1450 (STIL) file named after the macro (``dfe.stil``, ``dfe6.stil``), with
the protocol as the waveform table ``tester`` and the procedures
``load_unload`` and ``capture``.

.. list-table:: Events in a tester period
   :header-rows: 1

   * - Time
     - Event
   * - 0 ns
     - ``scan_in``, ``scan_en``, the resets and the functional inputs change
   * - 7 ns
     - ``scan_out`` is strobed. The functional outputs are never strobed.
   * - 8 ns
     - the pulsed clocks rise
   * - 9.5 ns
     - the pulsed clocks fall

A pattern runs as follows:

1. Load. One period with ``scan_en`` at 1, both resets high and no clock
   pulse lets ``scan_en`` settle. Then each shift period pulses both
   clocks, for as many periods as the longest chain has cells (979 in
   ``dfe`` and ``dfe_1200``, 1,398 in ``dfe6``). A shorter chain takes its
   padding first. The unload of the previous pattern is strobed in the same
   periods.
2. Capture. One period with ``scan_en`` at 0 and no clock pulse applies the
   resets and functional inputs of the pattern and lets ``scan_en`` settle.
   The next period pulses ``core_clk`` alone and the one after it
   ``ring_clk`` alone. The inputs hold their values through both.
3. The next load starts with its settling period, so ``scan_en`` has one
   period without a pulse before and after every capture. From its change at
   0 ns it has 18 ns to the next clock edge.

The protocol holds the resets high during shift. In capture they are inputs like any
other and may be asserted. The reset synchronizers' first stages capture
the pins, so a pattern set must assert each reset in some captures to test
them.

Nothing holds the SRAMs in shift. Their enables, addresses and write data
come from scan flops, so loading a pattern writes and reads them at random,
and the flops of the window buffers (``buffer_q``, 180 per region) capture
data that the patterns do not control. A test program masks those
positions on unload. After a test the SRAMs, and every register, hold
arbitrary values, so the core must be reset before traffic. The history
written by the test never reaches a decision after that reset.

Supply and static drop
----------------------

The requirement allows a static drop of 2% of the supply on each rail, in
all, and in the PHY the drops of the macro and of the top add. We share it
out as follows:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured by
   * - Macro
     - 1.0%
     - the sign-off's ``ir`` check on the routed macro, every SRAM at 3 mW
   * - PHY top, from the bumps to the macro's M8 pins
     - 1.0%
     - the placement trial's own analysis of the top grid, four copies at
       full-load power (``runs/phy_trial.rst``)

The macro's share holds its signed-off drop with about half again as
margin. The sign-off limit of the macro stays at 2%, and the shares are
judged from the figures of those two runs. Both rest on the SRAM's stated
3 mW and are estimates.

Reset values
------------

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
   * - ``CONTROL.lms_enable``
     - 1
   * - ``CONTROL.track_enable``
     - 0
   * - ``CONTROL.threshold``
     - 2
   * - ``TRACK_THRESHOLD``
     - 1,024
   * - Delay of region i
     - 72 + 176 i
   * - Coefficients, accumulators, tracker p and v
     - 0
   * - ``CORE_STATUS.delay_error``, and ``CORE_STATUS.clipped`` in revision 1
     - 0
   * - ``WRITE_GROUP``
     - 0

Reference model
---------------

The testbench holds a model of this document that works per valid group.
It takes the input groups, the ring writes with the groups at which they
took effect (read back from ``WRITE_GROUP``), and core resets, and gives
the decisions and corrected samples of every group.

RTL freeze
----------

The RTL was frozen at commit 34c8cd7, with ``NUM_REGIONS`` = 4 (trial
synthesis gave 44,878 cells at four regions and 56,303 at five, against a
planned 50,000). A later change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, named in its commit.

The outline was fixed at the same time from the synthesized area at four
regions: 6,458.5 um2 of standard cells and 1,444.6 um2 of SRAMs, 7,903.1 um2
in all, at 54% give a core of 14,635 um2. At 1.5:1 that is 148.2 x 98.8 um.
Rounded to pairs of rows (0.54 um) and to the site and M5 pitch (0.432 um),
the core is 149.040 x 98.280 um (14,647.7 um2, 54.0%). With a margin of
2.16 um on each side for pins and strap ends, the die is 153.360 x
102.600 um, 15,734.7 um2.

The sign-off limits hold the frozen outline as goals: a die area of at most
15,735 um2 and a die aspect (width over height) between 1.45 and 1.55. The
frozen die has an aspect of 1.495.

Speed grades
------------

The macro comes in two speed grades of the same RTL, outline, pins and
supply layers, so that the PHY top can take either one in the same slot.

.. list-table::
   :header-rows: 1

   * - Grade
     - Sign-off level
     - ``core_clk`` in func
     - Design description
     - Build folder
   * - 1.0625 GHz
     - ``dfe``
     - 941 ps
     - ``design.json``
     - ``build/``
   * - 1.2 GHz
     - ``dfe_1200``
     - 833 ps
     - ``design_1200.json``
     - ``build/dfe_1200/``

Every other limit is the same in both, and the ring clock and scan shift
stay at 100 MHz. The constraints of each mode are one file for both grades.
They take the core period in ps from ``CORE_PERIOD_PS``, which the build
sets from the grade's design description and sign-off from the mode
variables of the grade's configuration, and the reset and crossing bounds
follow it. ``make TARGET GRADE=1200`` builds, signs off and hands off the
1.2 GHz grade, and without ``GRADE`` the 1.0625 GHz one. Each grade has its
own netlist, synthesized for its clock. The ring handshake bound of about
1.7 ns holds for both.

Six-region derivative
---------------------

The derivative ``dfe6`` is a second macro from the same RTL with six
regions, six SRAMs and 48 taps, so each lane sums 48 products. Every
requirement of ``dfe`` holds for it unchanged, at 941 ps: corners,
uncertainty, port budgets, pin edges and bus order, layers, the static
drop share, the Vt mix, idle power, slices, scan, coverage, mutants and
the decision rate. Its own limits differ only in the cell ceiling (132,000)
and the die area (at most 23,150 um2).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off level
     - ``core_clk`` in func
     - Design description
     - Build folder
   * - ``dfe6``
     - ``dfe6``
     - 941 ps
     - ``design_dfe6.json``
     - ``build/dfe6/``

The top module keeps the name ``dfe``. Its ``NUM_REGIONS`` defaults to the
macro ``DFE_NUM_REGIONS``, which only the derivative's design description
defines (as 6), and is 4 without it, so the netlists of both grades of
``dfe`` are the same as before. ``make TARGET MACRO=dfe6`` builds, signs
off and hands off the derivative. ``ID`` reads 0xDF06, and regions 4 and 5
occupy 0x50 to 0x6F of the register map. The tracker visits each region
every 96 groups, and the bound on bubbles of the section "Latency and
throughput" is 396 cycles at six regions, so the interface rule of one idle
cycle in every 128 leaves a factor of 3.1.

The derivative's outline follows the rule of the RTL freeze from its own
trial synthesis at 941 ps (66,246 cells, 11,265 flops). The floorplan stage
reads 9,494.2 um2 of standard cells and 2,166.9 um2 of SRAMs from the
netlist, 11,661.1 um2 in all, which at 54% give a core of 21,594.6 um2. The
stage solves for a die of 1.5:1 with the margin of 2.16 um on each side
and rounds the core to pairs of rows (0.54 um) and to the site and M5 pitch
(0.432 um). The core is 181.008 x 119.340 um (21,601.5 um2, 54.0%), and the
die is 185.328 x 123.660 um, 22,917.7 um2, with an aspect of 1.499. (A core
of 1.5:1 rounded the same way would be 180.144 x 119.880 um, a die of
184.464 x 124.200 um with an aspect of 1.485. The stage's rule is the one
that gave the frozen outline of ``dfe``.) The outline is frozen in
``flow/settings_dfe6.tcl``, and ``make check-floorplan MACRO=dfe6`` holds the
placed die to it. The limits hold it as goals: at most 23,150 um2 and an
aspect between 1.45 and 1.55.

Revision 1
----------

Revision 1 of ``dfe``, ``dfe_1200`` and ``dfe6`` adds the sticky bit
``CORE_STATUS.clipped`` and the revision number in ``ID`` bits 7:4
(``interface.rst``, section Revisions). Everything else, the datapath and
every limit included, is as in revision 0.

- Each lane registers its saturation condition at E8, beside the corrected
  sample: the difference of step 3 of section Cancellation and slicing lies
  outside -512 to 511. The register has no reset, because the valid bit of
  E8 masks it at the sticky bit.
- The sticky bit sits in the ring node's core side beside ``delay_error``.
  It is set at E9 by the OR of the six lane registers and the valid bit of
  E8, cleared by the write token with the address of ``CORE_STATUS`` and
  data bit 1, and reset by the core reset. The set wins over the clear.
- The fetch of ``CORE_STATUS`` returns it in bit 1, and the fetch of ``ID``
  returns a one in bit 4.

Revision 1 is made on the released layout of revision 0 with its spare
cells and metal alone, so that a wafer held before metal can take it. Its
RTL, model and testbench are revision 0's with the patch in ``eco/``, which
the build applies to a copy. Each macro's revision 1 is its own sign-off
level (``dfe_eco1``, ``dfe_1200_eco1`` and ``dfe6_eco1``), built in the
folder ``eco1/`` of the macro's build folder.

Compact derivative
------------------

The compact derivative ``dfe_c`` carries revision 1's function at four
regions on an outline of 85% of the die of ``dfe``, so that a PHY with
four ports spends less area on them. Every requirement of ``dfe`` holds
for it unchanged at 941 ps. Its own limits differ only in the die area (at
most 13,450 um2).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off level
     - ``core_clk`` in func
     - Design description
     - Build folder
   * - ``dfe_c``
     - ``dfe_c``
     - 941 ps
     - ``build/eco1/design.json`` (the patched copy)
     - ``build/dfe_c/``

``dfe_c`` has no RTL of its own. ``make TARGET MACRO=dfe_c`` first makes
the patched copy of revision 1 (section Revision 1) and then reads the
copy's design description, the one of ``dfe_eco1``, at every stage, so
its netlist has the ``clipped`` logic in it and ``ID`` reads 0xDF14. It has
no metal-only stage. The top module keeps the name ``dfe`` in the build,
and the views are renamed ``dfe_c`` at write-out. The die is 141.696 x
94.500 um, 13,390.3 um2 (``floorplan.rst``, section Compact derivative).
