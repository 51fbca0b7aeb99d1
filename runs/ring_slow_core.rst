Ring reset with a slow core clock
=================================

A ring reset forgets a handshake in flight, and the core side can still
finish it and fetch ``ID`` before the acknowledge settles (Plasencia-DFE
interface, section Register map, the row of a handshake in progress at a
ring reset). The ring side's busy flag keeps the next frame from launching
into that, as long as the core side starts within about 8 ring cycles of
the reset. The ring node's RTL states that bound as core periods up to 2.5
ring periods (25 ns), far below the rated 941 ps, and the ring's unit test
runs its section "frame right after a ring reset with the core side busy"
at a 25 ns core clock by default.

An earlier note said that a ring reset could spoil the next read above 2.5
ring periods, as seen at 60 ns. No record of that run was kept, so the
section was run again at slower core clocks through the test's
``+slow_core_ps`` argument. The test was built by the command of
``tests/unit/dfe_core_tests.sh`` (Verilator 5.046, commit c3f3cda) in a
scratch folder, and each run took under 2 s.

.. list-table::
   :header-rows: 1

   * - Core period in the section
     - Result
   * - 25, 30, 60, 80, 100, 110, 120 and 140 ns
     - 18 passed, 0 failed
   * - 130 ns
     - 17 passed, 1 failed: ``j=1 m=14: wrong data df06``
   * - 150 ns
     - 17 passed, 1 failed: ``j=3 m=16: wrong data df06``
   * - 200 and 400 ns
     - 17 passed, 1 failed: ``no frame found the core side busy``, the
       section's own premise, not a data error

So the 60 ns case does not fail with the present RTL and test. The first
wrong read appears at a core period of 130 ns, 13 ring periods, where the
read after the reset returned the stand-in's ``ID`` in place of its
register. The bound of 2.5 ring periods stands as the design's stated
limit. The section tries four reset phases and 24 gaps at each period, so
it found no wrong read below 130 ns but does not prove that none exists
there. A core clock that slow is out of range in any case, since
accesses can be dropped above about 1.7 ns.
