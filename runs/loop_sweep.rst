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

Interface rule
--------------

The lag that a move to D - 1 from D mod 12 = 11 leaves at full rate lasts
until the next bubble, so we bound the input rather than the design.
``eq_valid`` must be low at least once in every 128 cycles. To measure the
tolerance we gave the region's unit test (``+moves +pattern=5
+bubble_every=N``) and the bench (``+bubble_every=N``) traffic with exactly
one bubble in every N cycles, and ran every phase of the bubble against the
moves (``+bubble_phase=P`` for P = 0 to N - 1).

The tracker stand-in of the unit test moves a region at every visit, the
fastest that the tracker can move it. That is every 64 groups in region 0 of
4, every 96 in region 5 of 6 and every 128 in region 7 of 8. The moves down
from 84 cross D mod 12 = 11 once (83 to 82). The moves from 1,500 cross it
twice in region 0 (1,499 and 1,487) and once in the other two. In the bench
the tracker moves region 0 from 1,499 at every visit.

.. list-table:: Phases that failed, moves down (the moves up passed at every N and phase)
   :header-rows: 1

   * - One bubble in every
     - Region 0 of 4, from 84 and 1,500
     - Region 5 of 6
     - Region 7 of 8
     - Bench, 4 regions, from 1,499
   * - 64
     - 0 and 0 of 64
     - 0 and 0
     - 0 and 0
     - 0 of 64
   * - 128
     - 0 and 0 of 128
     - 0 and 0
     - 0 and 0
     - 0 of 128
   * - 256
     - 0 and 0 of 256
     - 0 and 0
     - 0 and 0
     - 0 of 256
   * - 512
     - 245 and 489 of 512
     - 116 and 116
     - 0 and 0
     - 0 of 512
   * - 1,024
     - 757 and 1,012 of 1,024
     - 629 and 629
     - 501 and 500
     - 504 of 1,024
   * - no bubble
     - fail
     - fail
     - fail
     - fail, 384 errors
   * - Largest N that passes at every phase
     - 268
     - 396
     - 524
     - 520

The limits come from runs on each side. At N = 269 one phase fails from 84
in region 0 of 4, at 397 one in region 5 of 6 and at 525 one in region 7 of
8, while 268, 396 and 524 pass at every phase. The bench passes every phase
at 520 and fails at one of 521. At 576, 640, 704 and 768 it fails at
exactly N - 520 phases.

Of the spacings 64 to 1,024, the largest that passes in both testbenches at
four regions is 256, and the unit test also passes 256 at six regions and
512 at eight. The exact limit at four regions is 268 cycles. The rule of 128
cycles leaves a factor of 2.09 at four regions, 3.1 at six and 4.1 at
eight, and 4.06 against the bench.

The figure follows from the visit spacing. The lag starts at the move from
D mod 12 = 11, four visits later (D mod 12 = 6) the rows for D - 1 are late,
and the first error of every failing segment is that check. One bubble
anywhere in a span of 64 x ``NUM_REGIONS`` + 12 cycles brings the buffer
back. The four visits make up all of that span but 12 cycles, and we did
not trace those 12 edge by edge. With one bubble in every N cycles each
phase passes while N is at most the span, and beyond it about N - 268
phases of N fail for each crossing at four regions (from 84: 1 at 269, 4 at
272, 20 at 288, 52 at 320 and 245 at 512).

The bench tolerates more because its first wrong decision comes later than
the unit test's check. A move to D - 1 leaves tap 0 at zero, and the late
symbol is the one that tap 0 of lane 5 takes, so nothing shows until the
bench writes tap 0 again after its model has reached 1,493. In the run
without bubbles the move to 1,498 comes at group 532 and the first error at
group 1,040 (the group of the move was read from a probe of the region's
delay register in a local copy of the bench, not committed). The bench's
span of 520 cycles is set by its own write timing, so the unit test sets
the figure.

Runs
~~~~

All runs are on commit b0f93c6 (RTL as frozen), with Verilator 5.046 in
``build/loop_sweep``.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Result
   * - ``make region-test``
     - 1 s
     - pass, unchanged
   * - ``make loop-sweep``
     - 7 s
     - pass. The six listed misses (moves down at full rate, two segments
       in three regions) fail as before, with the same error counts. The
       moves at one bubble in 128 cycles give 0 errors in every segment
       and region.
   * - ``make loop-sweep-cases``
     - 12 s
     - each of the three refusals seen
   * - ``make loop-bubbles``
     - 49 s
     - pass, the unit test's columns of the table above
   * - ``make loop-bubbles LOOP_BUBBLE_SPACINGS="268 269 396 397 524 525"``
     - 53 s
     - the limits above
   * - bench build (the command of the make include for the bench)
     - 49 s
     -
   * - ``+test=worst_delay +moves=down +bubble_every=128``
     - 0.5 s
     - BENCH PASS, 1,744 groups
   * - bench phase sweeps, N = 64, 128, 256, 512 and 1,024 at every phase
     - 3.7 min
     - the bench's column of the table above, BENCH PASS at every phase
       of 128
   * - bench phase sweeps, N = 520, 521, 576, 640, 704 and 768
     - 7 min
     - the bench's limit above
   * - ``+test=worst_delay +moves=down``
     - 0.5 s
     - BENCH FAIL, 384 errors (listed miss, unchanged)
   * - the twelve other runs of the sign-off's list, ``+test=worst_delay``
       and ``+test=worst_delay +bubble_every=128``
     - 37 s
     - BENCH PASS each

The bench phase sweeps were run as a shell loop, four runs at a time::

  Vdfe_tb +test=worst_delay +moves=down +bubble_every=N +bubble_phase=P +period_ns=0.941

In the team's simulator we ran ``+test=worst_delay``, the run at the bound
(BENCH PASS, 1,744 groups), ``+bubble_every=512`` at phase 0 (BENCH PASS)
and the moves without bubbles (BENCH FAIL, 408 errors from group 1,042 on
lane 5, with a random stream that differs from Verilator's).

The region testbench now counts the moves down at full rate apart. Their
names mark them as outside the interface rule, each must fail in every
region with its first error on the rows for D - 1 at D mod 12 = 6 and a
late row at 5. The run fails on any other error and on a listed miss that
fails otherwise or not at all. ``make loop-sweep`` also requires six listed misses.
``make loop-sweep-cases`` shows the refusals of a failing segment that is
not listed (moves at one bubble in 1,024 cycles), of listed misses that
pass (``+move_percent=0``, so no visit moves) and of the tolerance table
with its bound set to 512 cycles.

We also probed mixed moves from a local copy of the unit test, not
committed. Moves that swing between 83 and 82 at full rate for 3,000
groups gave no error, so the lag does not grow past one read. Moves up
between the moves down only delay the failure (down, up, down and then down
fails two visits later than down alone). Sequences of up and down moves at
one bubble in 128 and in 256 cycles (every seventh phase) all passed.

The bench prints ``region 0 at D = 1493 after 6 moves`` while its model
still lags the design. After the last write of tap 0 the tracker goes on to
1,490, and the model's closing line counts 9 moves.

Not checked under the rule:

- Only one bubble at a fixed spacing was run at the bound. Other traffic
  inside the rule was run as before (15 of 17, single and paired bubbles,
  random 60%), and the delay writes in traffic were not repeated at one
  bubble in 128 cycles.
- Six and eight regions were run only through the unit test's check
  instances. The bench runs at the four regions of the RTL.
- Moves at every visit are the fastest the tracker can make. The tracker's
  own decisions were run only in the bench.
- Only four runs went through the team's simulator, all at phase 0.

Six regions
-----------

The derivative ``dfe6`` sets ``NUM_REGIONS`` = 6 through its design
description. ``make loop-sweep MACRO=dfe6`` and the other targets of the
region's unit test now build it with the macros of that description, and
its first check then runs region 0 of the configuration's region count
(region 0 of 6 here, region 0 of 4 for ``dfe``). The other two checks stay
region 5 of 6 and region 7 of 8, so at six regions two of the three run at
the derivative's visit spacing of 96 groups.

Fixed delays and delay writes do not depend on the region count, since the
sweep moves no window. The sweep gave the slack tables above unchanged,
with 119 of 119 delays at D mod 12 = 11 at slack 0 (91,389 windows at full
rate and 67,017 at 15 of 17), every window at 0 read after waiting for a
row write into a slot the pointer had just freed. Writes in traffic gave
a first window at slack 1 or more, and moves up passed.

The moves down at full rate fail in all three checks as listed, with the
first error on the rows for D - 1 at D mod 12 = 6 and then a late row at
5. Region 0 of 6 fails later than region 0 of 4 (groups 594 and 882
against 466 and 658) because its visits are further apart::

  listed miss: moves down from 84, full traffic, outside the interface rule, region 0: 10819 errors, the first at group 594 with D = 78 (residue 6): buffer invariant broken for D-1..D+1; first late row at group 688 with D = 77 (residue 5)
  listed miss: moves down from 1500, full traffic, outside the interface rule, region 0: 11420 errors, the first at group 882 with D = 1494 (residue 6): buffer invariant broken for D-1..D+1; first late row at group 976 with D = 1493 (residue 5)

At 15 of 17 and at one bubble in 128 cycles every move segment gave 0
errors in every check.

Under the interface rule the tolerance of region 0 of 6 is that of
region 5 of 6. Both pass every phase up to one bubble in 396 cycles
(64 x 6 + 12), and one phase of each move segment down fails at 397. The
bench at six regions passes every phase up to 562 cycles.

.. list-table:: Phases that failed at six regions, moves down (the moves up passed at every N and phase)
   :header-rows: 1

   * - One bubble in every
     - Region 0 of 6, from 84 and 1,500
     - Region 5 of 6
     - Region 7 of 8
     - Bench, 6 regions, from 1,499
   * - 64, 128 and 256
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0
   * - 512
     - 116 and 116 of 512
     - 116 and 116
     - 0 and 0
     - 0 of 512
   * - 1,024
     - 629 and 629 of 1,024
     - 629 and 629
     - 501 and 500
     - 460 of 1,024
   * - no bubble
     - fail
     - fail
     - fail
     - fail, 297 errors
   * - Largest N that passes at every phase
     - 396
     - 396
     - 524
     - 562

The rule of 128 cycles leaves a factor of 3.09 against the unit test at
six regions and 4.39 against the bench, against 2.09 and 4.06 at four.
The bench fails at phase 75 of 563, at 2 phases of 564 and at 3 of 565.
Without bubbles its first error is on lane 5 of group 1,052 (group 1,040
at four regions)::

  BENCH FAIL 3098.968 ns: group 1052 lane 5: expected decision 0 sample -512, seen decision 0 sample -304

Runs at six regions
~~~~~~~~~~~~~~~~~~~

All runs are on the RTL of commit cfa95b4 with Verilator 5.046, the unit
test in its own build folder for each configuration.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Result
   * - ``make region-test MACRO=dfe6``
     - 1 s
     - pass, region 0 of 6 with 57 moves in 90 visits, slack 0 (1 at
       D = 72 and after a refill)
   * - ``make loop-sweep MACRO=dfe6``
     - 5 s (37 s with the build)
     - pass, six listed misses
   * - ``make loop-sweep-cases MACRO=dfe6``
     - 14 s
     - each of the three refusals seen
   * - ``make loop-bubbles MACRO=dfe6``
     - 44 s
     - pass, the unit test's columns of the table above
   * - ``make loop-bubbles MACRO=dfe6 LOOP_BUBBLE_SPACINGS="396 397"``
     - 22 s
     - the limit above
   * - ``make loop-sweep``, four regions, after the change
     - 6 s
     - pass, the listed misses at the groups and delays of the record above
   * - ``make loop-bubbles``, four regions, after the change
     - 51 s
     - pass, the unit test's columns of the four-region table unchanged
   * - ``+test=worst_delay``, six regions
     - 2.0 s
     - BENCH PASS, 4,213 groups
   * - ``+test=worst_delay +moves=down +bubble_every=128``, six regions
     - 0.5 s
     - BENCH PASS, 1,755 groups
   * - ``+test=worst_delay +moves=down +line_rate``, six regions
     - 0.7 s
     - BENCH PASS, 1,766 groups
   * - ``+test=worst_delay +moves=down``, six regions
     - 0.7 s
     - BENCH FAIL, 297 errors (listed miss)
   * - bench phase sweeps at six regions, N = 64, 128, 256, 512 and 1,024
     - 5.1 min
     - the bench's column of the table above
   * - bench phase sweeps at six regions, N = 561 to 565
     - 7 min
     - the bench's limit above

The bench runs used the make include's build for ``MACRO=dfe6``, four
runs at a time as before. The team's simulator ran the twelve runs of the
sign-off's list at six regions (BENCH PASS each), but none of the phase
sweeps.

Not checked at six regions:

- Five and seven regions were not run, and eight only through the unit
  test's third check.
- The bench's tolerance was measured for the moves of region 0 only.
