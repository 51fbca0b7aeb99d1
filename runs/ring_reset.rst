Ring reset and tracker read-back mend
=====================================

Two faults of the released RTL were shown after release 1.8 (design review
M1 and M2). Both are in the RTL that every level shares, so the mend went
into ``rtl/`` at fecd563 and every level was laid out and signed off again.

Ring reset and the request fields
---------------------------------

The ring node's request toggle, write flag and address took their reset
value from ``ring_reset_n``, which is the reset pin ANDed with the
synchronizer's second stage. The pin reaches each of these flops on its own,
bounded only by the ring period of its ``set_max_delay``, so at the
asserting edge each flop decided alone. A reset that reached the toggle
before the held fields toggled the request back to 0 while the write flag
and address kept the last write, and the core side, which is not in reset,
performed that write again or wrote to a mix of the address and 0. A
zero-delay simulation cannot show this, since every flop sees the pin at the
same instant.

The fields now load only at a launch and take no reset from the pin. The pin
only keeps the toggle from flipping at the asserting edge, which is one
flop's decision, so a frame that ends at that edge is not performed. The
toggle and the fields are set to a read of ``ID`` by ``request_reset_q``, a
register, and only while the core side is in reset as well, where nothing
samples them. A handshake in flight at a ring reset is finished whole by the
core side. The ring side's busy flag (the acknowledge against the request,
and the core side's busy level) then covers it exactly, so the former bound
of 2.5 ring periods on the core clock no longer applies.

The unit test stands for the asynchronous arrival by forcing the held fields
across the asserting edge. Built by the commands of
``tests/unit/dfe_core_tests.sh`` (Verilator 5.046):

.. list-table::
   :header-rows: 1

   * - Section of ``dfe_ring_tb``
     - 8aa2e9d (before)
     - fecd563 (after)
   * - ring reset reaching the toggle and the held fields at different
       edges
     - FAIL, 4 errors: two writes of 0x0123 (to 0x34 and to 0x00) and a
       read of 0x34
     - PASS
   * - write launched before a ring reset, core clock 941 ps
     - FAIL, 11 errors: the core side reads ``ID`` after the write
     - PASS
   * - write launched before a ring reset, core clock 5 ns
     - FAIL, 24 errors: the write is lost and ``ID`` read in its place
     - PASS
   * - ring reset at the edge that ends a write frame
     - PASS
     - PASS
   * - the 18 earlier sections
     - PASS
     - PASS

The section "frame right after a ring reset with the core side busy" was run
again at slower core clocks through ``+slow_core_ps``:

.. list-table::
   :header-rows: 1

   * - Core period
     - Before
     - After
   * - 25 ns
     - PASS
     - PASS, 50 of 96 frames found the core side busy
   * - 60, 130, 150, 400 ns and 1 us
     - 130 ns: FAIL, wrong data; 400 ns: FAIL, no frame found the core side
       busy
     - PASS, 72 of 96 frames found the core side busy at each

On the mended RTL (a6ebc53) the locked testbench passed with ``make
signoff-bench`` in 325 s (lock, design, bench 16 of 16, coverage, mutants 2
of 2), and revision 1's bench with ``make eco1-bench`` in 216 s.

Tracker position read-back
--------------------------

The tracker wrote p' into the region's position register at E9 and cleared
it one edge later when the visit scheduled a move, so that the threshold
compare would not drive the write enables of every position bit. For that
cycle the register and the read-back held a value that p never takes, and a
ring read fetched then returned it. The register now takes 0 at E9 when the
visit schedules a move and p' otherwise, and its gate opens on the visit
alone.

The tracker's unit test gained two checks at every visit: the position
register after E9, and a read of the position in the cycle after the visit,
with the address held on it between tokens. Before the mend the test at
four regions failed 3,538 of 229,477 checks; after it every check passes at
four, six and eight regions. The other registers that a ring read can fetch
(``ID``, ``CORE_STATUS``, ``WRITE_GROUP``, ``CONTROL``,
``TRACK_THRESHOLD``, the drift, ``DELAY`` and ``COEF``) were read in the RTL
for the same kind of one-cycle value, and each is written once per update.

Layouts and sign-off
--------------------

The mend adds one flop (``request_reset_q``) and changes the enables of
the tracker's position registers, so every level was laid out again on
its frozen outline, floorplan and flow (``runs.rst``, layouts 19, 1200-10,
dfe6-15 and c-4, and revision 1 on the first three by the metal-only
stage). Each level gives SIGNOFF PASS with every own check passed, and the
scan check counts one flop more than before (7,924 in revision 0 of
``dfe``). The four-copy trials of the first layouts of ``dfe6`` and
``dfe_c`` missed hold at ``scan_in``, and those two macros now hold their
input ports 10 and 15 ps more. The runs and figures are in
``release.rst``, section Release 1.9.
