Testbench of revision 1
=======================

Revision 1 adds ``CORE_STATUS.clipped`` and the revision number in ``ID``
bits 7:4. Its model and testbench are revision 0's with
``eco/revision1.patch`` applied to a copy in the build folder, as its RTL
is, so ``tb/`` and the design descriptions of the repository stay those of
revision 0. The patch leaves the RTL hunks as they were.

Model and bench
---------------

The model sets ``clipped`` when any lane of a valid group has a slicer
input outside -512 to 511, and keeps one bit for each of the last 64
groups. A clear keeps the clips of the groups that reach E8 in or after
the cycle in which it enters E1. At full rate that is groups g - 7 and
later, g being the write's ``WRITE_GROUP``. The bench gives the model the
groups from the edges that took them, the edge at which the frame ended
and the edge by which ``WRITE_GROUP`` came back. Where a bubble between
groups g - 1 and g leaves a clip on either side of the clear, the model
marks the bit open and the bench does not check it until the next clip or
clear.

- ``ID`` is decoded into the region count (bits 3:0) and the revision
  (bits 7:4), which must be 1. It reads 0xDF14 at four regions and 0xDF16
  at six.
- ``clipped`` is checked wherever the model knows it, that is on every
  ``CORE_STATUS`` read while the core is quiet. A read in traffic samples
  the bit at a moment that the bench does not know, so bit 1 is left
  unchecked there and bit 0 is checked as before.
- ``check_model_registers`` also reads ``CORE_STATUS``, and the random run
  writes 1, 2 and 3 to it in turn. A write with bit 1 set takes its group
  from ``WRITE_GROUP``, as other core writes in traffic do.
- The tracker run measures negative taps a second time with bit 7 set in
  every magnitude (m stays 672). The clipped test starts with a read of
  ``WRITE_GROUP`` after a core reset, before any write. The specification
  gives no reset value for it, and the bench takes the model's, 0.

The new test is ``+test=clipped``. Sign-off's design check allows twelve
bench runs (``fail bench/runs: 13 runs (at most 12)`` with a thirteenth
entry), so the design descriptions run it after ``range`` as ``+test=range
+clipped``, as ``loop`` takes ``+worst_delay``.

.. list-table:: Sections of ``+test=clipped``
   :header-rows: 1

   * - Section
     - What it covers
   * - Lanes
     - Each lane alone after a core reset: slicer inputs of -512 and 511
       leave the bit clear, -513 and 512 set it, and a write of 2 clears
       it. The core reset ahead of each lane clears the lane before.
   * - Bubbles
     - Samples of -512 and 511 in bubbles inside blocks whose lane sums are
       all 6141 or all -6141, one clip between bubbles, and bubbles behind
       a sample that would clip with the sums of the next group.
   * - Writes
     - With the bit set: writes with data bit 1 set to ``ID``,
       ``RING_STATUS``, ``CONTROL``, ``TRACK_THRESHOLD``, ``WRITE_GROUP``,
       a delay, two coefficients, tracker registers, unused addresses and
       addresses one bit away from 0x02; ``CORE_STATUS`` writes of 0x0001
       and 0xFFFD; a ring reset. Then each bit of ``CORE_STATUS`` cleared on
       its own and both together.
   * - Clear sweep
     - A clear in full-rate traffic with one clip of lane 0 at 4 to 11
       groups before it, every second trial with a bubble behind the clip,
       until a clip 7 and 8 edges ahead of the clear's group has been seen
       in both kinds. Each trial is read back in idle.

The clipped sections use region 0 at its reset delay with c0 = 2047, LMS
and tracking off and threshold 7, so that a marker sample of 511 feeds
back +3 into its own lane 12 groups later and a sample of 0 feeds back
nothing.

Faults put in by hand
---------------------

Each fault below was put into a scratch copy of the patched RTL and run
with the range run (``+test=range +clipped``) or the tracker run in
Verilator. Every one failed. The first bubble section alone did not catch
``clip_valid`` tied to 1, because the input stage holds its sample
through a bubble, and the held-sample section was added for it.

.. list-table::
   :header-rows: 1

   * - Fault
     - First failing check
   * - ``clipped`` cleared by every core write
     - clipped after a write of ffff to 0x00
   * - ``clip_valid`` tied to 1
     - clipped after samples held through bubbles
   * - ``clip_valid`` from the valid bit of E9
     - clipped after -513 in lane 0
   * - The clear wins over a clip in the same cycle
     - clipped after a clear at group 467, clip at group 460
   * - Lane 5 left out of the OR
     - clipped after -513 in lane 5
   * - Saturation above 511 only
     - clipped after -513 in lane 0
   * - Clear by data bit 0
     - clipped after its clear, lane 0
   * - Clear decoded from address bits 3:0
     - clipped after a write of 0002 to 0x12
   * - ``write_group_q`` reset with bit 26 set
     - ``WRITE_GROUP_HIGH`` after a core reset (0400 against 0000)
   * - Bit 7 of tap 3's magnitude of region 2 stuck at 0
     - tracker on negative taps (0x39 reads 0083 against 006e)

The last two are sign-off's survivors 2 and 29 of the first runs below.

Landing run
-----------

``make eco1-bench`` makes the copy and runs every bench entry of its
design description but ``history`` through the ``bench`` target of the
simulator's make include, in Verilator as sign-off does. From a fresh
build it took 85 s and 107 s on the two patches below, of which the eleven
runs take about 18 s. ``make eco1-bench-case`` puts
``tests/cases/eco1_clear_any_write.patch`` on top of the patch and must
see the range run fail::

  eco1_bench_case: refused as expected: BENCH FAIL 29473.968 ns: clipped after a write of ffff to 0x00: register 0x02 read 0000 (status 1), expected 0002

It took 72 s and 90 s. The team's simulator ran the same copy through
the same make include with the same overrides: the twelve runs of the list
and ``+test=clipped`` passed in 6 s together, build included. The listed
miss of revision 0, ``+test=worst_delay +moves=down``, still fails as
recorded, with 384 errors from lane 5 of group 1,040 in Verilator (408 in
the team's simulator, whose random stream differs).

The lint target on the patched RTL (``make eco1-lint``, also with
``MACRO=dfe6``) gave no warning. With the bench added as top, ``-Wall``
gives the classes of warning that it gives with revision 0's bench, and
the warnings on ``rtl/`` are the same in both.

Sign-off runs
-------------

Each run is ``signoff run signoff/NAME_eco1.toml --only
lock,design,bench,coverage,mutants -j 4`` after ``make eco1-src``, with
its own ``--out`` in ``eco1/signoff_bench`` of the macro's build folder,
one at a time. Every check passed in every run, and the verdict is
``SIGNOFF PARTIAL`` since ``--only`` leaves the other checks out. The
first two runs are of the patch without the two survivor checks, and the
last three of the patch as committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Decision rate
     - Wall time
   * - ``dfe_eco1``, first
     - 99.47% (754 of 758)
     - 99.37% (313 of 315)
     - 28 of 30
     - 18 of 20
     - 5,626.1
     - 370 s
   * - ``dfe6_eco1``, first
     - 99.47%
     - 99.37%
     - 29 of 30
     - 19 of 20
     - 5,626.1
     - 493 s
   * - ``dfe_eco1``
     - 99.47%
     - 99.37%
     - 30 of 30
     - 18 of 20
     - 5,626.1
     - 430 s
   * - ``dfe6_eco1``
     - 99.47%
     - 99.37%
     - 30 of 30
     - 19 of 20
     - 5,626.1
     - 478 s
   * - ``dfe_1200_eco1``
     - 99.47%
     - 99.37%
     - 30 of 30
     - 18 of 20
     - 6,355.5
     - 436 s

The twelve runs took 4.4, 6.0 and 4.3 s (``rtl_simulation_s``) against the
budget of 40 s. No mutant of these draws fell in the logic of revision 1.
The survivors left are those of revision 0 in the leaf gates' reset
terms::

  note: survivor 101 (control): .../rtl/dfe_rls.sv:37: '~reset_n' inverted, in the logic of u_rls.gate_reset_q
  note: survivor 108 (control): .../rtl/dfe_region.sv:58: g_region[1].u_region.gate_reset_q stuck at 1

``dfe6_eco1`` has the first as survivor 103. The registers behind these
gates load only under their own conditions, and the gate still opens on
the first edge of a core reset, so by our reading of the RTL neither fault
changes an output, and no bench run can catch them. The tracker's and the
region's unit tests catch them (Plasencia-DFE overview, section Closed and
open). They were not rerun here.

Not covered
-----------

- ``clipped`` is not checked in traffic, nor after a clear with a bubble
  between groups g - 1 and g where a clip lies in the open range.
- What a lane computes in a bubble is not given by the specification. The
  bubble sections cover the cases named above only.
- ``history`` is left out of ``make eco1-bench``. Sign-off's bench check
  runs it.
- Gate-level simulation and the layout of revision 1 are not part of
  these runs.
