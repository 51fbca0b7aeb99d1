Loop margin at every delay
==========================

The window of group g needs its newest row in the window buffer by E3 of
group g. The region's unit testbench measures, for every window, the slack
in edges between the edge that loads that row into its slot and E3 of the
group. A slack of 0 is in time with no spare edge. A late row fails the run
("row missing for the window"), and so do the window symbols, region sums,
accumulators and measures that the per-group model of the region predicts.
The same check runs for D - 1 and D + 1 at every group, so that a tracker
move finds its rows.

We swept every delay from 72 to 1,500 at full rate and at 15 of 17, ran
delay writes and tracker moves into every residue of D mod 12, and ran the
top-level bench at the worst delays. Every fixed delay is in time. Tracker
moves to D - 1 at full rate are not: the frozen RTL then feeds back a symbol
from a row that lands one edge late.

Runs
----

All runs are on commit e156c20 with Verilator 5.046, in ``build/loop_sweep``.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Result
   * - ``make region-test`` (build and default scenarios)
     - 20 s
     - pass, unchanged from before (slack 0, 1 at D = 72, 1 after a refill)
   * - ``make loop-sweep`` (four chunks, one thread each)
     - 4 s
     - fail: chunks ``mid``, ``high`` and ``top`` pass, ``low`` fails on
       the moves down at full rate
   * - bench build (the command of ``tools/sim.mk``)
     - 41 s
     -
   * - ``+test=worst_delay``
     - 0.8 s
     - BENCH PASS, 3,832 groups
   * - ``+test=worst_delay +moves=down``
     - 0.3 s
     - BENCH FAIL, 384 errors
   * - ``+test=worst_delay +moves=down +line_rate``
     - 0.4 s
     - BENCH PASS, 1,551 groups

Each delay of the sweep starts from a core reset with the delay written in
idle and runs 512 groups past its first window that holds a decided symbol
(D / 6 groups, at least 12). The 512 groups take the memory through two
wraps after it is full, the 9-bit group count through one, and the 30-group
phase of 15-of-17 traffic against the row pairs through 17 repeats. The
three regions of the test (0 of 4, 5 of 6, 7 of 8) run the same delay, and
the window counts below add them.

Fixed delays
------------

The slack is the minimum over all 1,429 delays of each residue, split by
the half of the row that holds the newest symbol of the window. The last
columns count the windows at slack 0 and how their row was read: after
waiting one edge for a row write, into a slot the pointer had freed on the
edge of the request, or on the edge after the row's own write.

.. list-table:: Full rate
   :header-rows: 1

   * - D mod 12
     - Slack, even half
     - Slack, odd half
     - Delays at 0
     - Windows at 0
     - Waited
     - Freed
     - After write
   * - 0 to 5
     - 1
     - 2
     - 0
     - 0
     -
     -
     -
   * - 6 to 10
     - 2
     - 3
     - 0
     - 0
     -
     -
     -
   * - 11
     - 0
     - 1
     - 119 of 119
     - 91,389
     - 91,389
     - 91,389
     - 0

.. list-table:: 15 of 17
   :header-rows: 1

   * - D mod 12
     - Slack, even half
     - Slack, odd half
     - Delays at 0
     - Windows at 0
     - Waited
     - Freed
     - After write
   * - 0 to 5
     - 1
     - 2
     - 0
     - 0
     -
     -
     -
   * - 6 to 10
     - 2
     - 3
     - 0
     - 0
     -
     -
     -
   * - 11
     - 0
     - 1
     - 119 of 119
     - 67,017
     - 67,017
     - 67,017
     - 0

Every window at slack 0 was read into a slot that the pointer freed on E3
of an odd group and waited one edge for the row write on that edge. None is
bound by the row's own write. This is the reason given in the loop section
of the specification: at D mod 12 = 11 the advance falls on odd groups,
whose E3 carries the write of the row completed 8 groups earlier.

We also swept the whole range once by hand with the other patterns of the
test (``+pattern=1``, ``2`` and ``4``). All passed. Single bubbles (2 of 3)
gave no window at 0 (minimum 1 at D mod 12 = 5), paired bubbles (3 of 5)
gave 0 at D mod 12 = 11 only, and random 60% traffic gave 0 at both 5 and 11,
because an odd count of bubbles moves the write onto E3 of even groups.

Delay changes
-------------

``+changes`` runs, at full rate and at 15 of 17, 48 ring writes of the delay
in traffic to all three regions (1,488 + c and 72 + c, then 756 + c and
744 + c, for c = 0 to 11, each followed by 64 groups), then tracker moves of
one symbol at every visit: up from 72 and from 1,488, down from 84 and from
1,500, 1,536 groups each. Every residue is entered at least six times in
each direction by writes and by moves, near both ends.

.. list-table::
   :header-rows: 1

   * - Change
     - Full rate
     - 15 of 17
   * - Writes in traffic
     - pass, first window after the blanking at slack 1 or more
     - pass, first window at slack 1 or more
   * - Moves up from 72 and from 1,488
     - pass
     - pass
   * - Moves down from 84 and from 1,500
     - fail in all three regions
     - pass (slack 0 also at D mod 12 = 10, before a bubble)

The failing segments, from the run's list of misses::

  moves down from 84, full traffic, region 0: 13565 errors, the first at group 466 with D = 78 (residue 6):
    buffer invariant broken for D-1..D+1; first late row at group 528 with D = 77 (residue 5)
  moves down from 1500, full traffic, region 0: 22473 errors, the first at group 658 with D = 1494 (residue 6):
    buffer invariant broken for D-1..D+1; first late row at group 720 with D = 1493 (residue 5)

Regions 5 and 7 fail the same way at the same delays, later in the run
because their visits are further apart. Once a symbol is wrong the
accumulators leave the model, so the later errors of a segment follow from
the first, and the full-rate slack table of the moves is not meaningful.

Cause
-----

At full rate the SRAM port writes on every other edge and reads on the
rest, so it has no free edge. A read that falls behind is made up only on
an edge that a bubble leaves free. A move to D - 1 steps the pointer by 7
symbols. From D mod 12 = 11 it advances on E3 of the move group, one edge
after the advance of the odd group before it, whose read was already
pushed back by a row write onto that same edge. The second read then waits
two edges, and every later read follows one slot behind. A trace of region
0 in the segment from 84 (printed from a local copy of the testbench, not
committed; ``adv`` is the pointer's advance, ``se`` a move to D - 1)::

  e602 D=83 base 95.11 loaded 110 | adv 1 se 0 | req 1 row 98 wr 1 rd 0
  e603 D=83 base 96.5  loaded 101 | adv 1 se 1 | req 1 row 98 wr 0 rd 1
  e604 D=82 base 97.0  loaded 001 | adv 0 se 0 | req 1 row 99 wr 1 rd 0
  e605 D=82 base 97.6  loaded 011 | adv 1 se 0 | req 1 row 99 wr 0 rd 1

In the sweep at 78 and 79, by contrast, all three slots are loaded before
each advance. Behind by one read, the buffer still serves D mod 12 = 10 to 6
in time (they have 2 edges of slack at a fixed delay), but at D mod 12 = 6
the rows for D - 1 are late, and after the move to D mod 12 = 5 the row
that holds the newest symbol of even-group windows (window symbol 12, tap 0
of lane 5) lands one edge late. The slot still holds the row three before,
so that symbol is wrong until the next move or bubble. Starting the moves
at 1,498, 1,494 or 1,493 fails only after the next move from
D mod 12 = 11 (at 1,481), and starting at 82 does not fail, which agrees.

The bench reproduces it at the pins: ``+moves=down`` lets the tracker take
region 0 from 1,499 to 1,493 in full-rate traffic, with tap 0 written to
2,047 on the way and again at 1,493. The first error::

  BENCH FAIL 3088.968 ns: group 1040 lane 5: expected decision 0 sample -512, seen decision 0 sample -183

and the run ends with ``BENCH FAIL 384 errors`` (lane 5 of even groups
first, other lanes later through the decisions fed back). With
``+line_rate`` the same six moves run at 15 of 17 and pass.

The RTL is frozen and was not changed. The failing segments stay in the
region testbench as listed misses, so ``make loop-sweep`` fails, and
``+test=worst_delay +moves=down`` is a listed miss of the bench.

Bench at the worst delays
-------------------------

``+test=worst_delay`` sets the four regions to 1,499 and 83 (D mod 12 = 11)
and 1,493 and 77 (5), with echoes at those delays, random coefficients and
threshold 0. It runs 900 cycles at full rate, 680 at 15 of 17 and 600 at
random 88%, then writes each delay to the next region in full-rate traffic
and runs 600 cycles more: 3,832 groups compared bit for bit, BENCH PASS.
``+delays=95,1487,72,1500`` passed as well. The run for the sign-off's list
is ``+test=worst_delay``.

Not checked
-----------

- The sweep reaches each delay by a write in idle after a reset. Delays
  reached by writes in traffic or by moves are covered only by the
  ``+changes`` segments above.
- Moves down were run from 84 and from 1,500 only (and by hand from 1,498,
  1,494, 1,493, 900, 83 and 82). That a move to D + 1 makes up the lost read
  was not isolated.
- The delay changes were run at full rate and 15 of 17 in the make target,
  and by hand with single, paired and random bubbles (all passed).
- The bench runs at ``NUM_REGIONS`` = 4 only, and none of these runs went
  through the team's simulator.
