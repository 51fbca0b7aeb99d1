Plasencia-DFE interface
=======================

This is what is seen at the ports and through the register ring. The
behaviour of the datapath is in ``spec.rst``.

Ports
-----

Bits of a bus are ordered lane by lane, lane 0 in the low bits (lane k of
``eq_sample`` is bits 10k+9 to 10k).

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Direction
     - Clock
     - Edge
     - Function
   * - ``eq_valid``
     - 1
     - in
     - core_clk
     - west
     - a group is presented
   * - ``eq_sample``
     - 60
     - in
     - core_clk
     - west
     - six 10-bit soft samples
   * - ``dec_valid``
     - 1
     - out
     - core_clk
     - east
     - a group is delivered, 10 cycles after it was sampled
   * - ``dec_decision``
     - 12
     - out
     - core_clk
     - east
     - six 2-bit decision codes
   * - ``dec_sample``
     - 60
     - out
     - core_clk
     - east
     - six 10-bit corrected samples
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 8
     - in
     - ring_clk
     - north, west half
     - ring words from the previous node or the host
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 8
     - out
     - ring_clk
     - north, east half
     - ring words to the next node or the host
   * - ``ring_clk``, ``ring_rst_n``
     - 1, 1
     - in
     -
     - north
     - ring clock (100 MHz) and its reset, active low
   * - ``core_clk``, ``core_rst_n``
     - 1, 1
     - in
     -
     - south
     - core clock (1.0625 GHz) and its reset, active low
   * - ``scan_en``
     - 1
     - in
     -
     - south
     - shift enable; also holds every clock gate open
   * - ``scan_in``, ``scan_out``
     - 9, 9
     - in, out
     - per chain
     - south
     - chains 0 to 7 on core_clk, chain 8 on ring_clk

``scan_out`` is driven by the chains that the scan stage stitches. In the
RTL it reads zero.

Data transfer
-------------

A group is taken at every rising edge of ``core_clk`` at which
``eq_valid`` is high, with no handshake and no stall. ``dec_valid`` is
high for exactly one cycle per group, 10 cycles after the edge that
sampled the group, in the same order. While it is low, ``dec_decision``
and ``dec_sample`` hold the last group's values; after a core reset they
read zero until the first group.

``eq_valid`` must be low for at least one cycle in every 128 consecutive
cycles. A source paced by the line rate (2 idle cycles in every 17) meets
this rule. With longer runs of valid cycles every group is still taken, but
a run of tracker moves to D - 1 can leave the window buffer one read behind,
and the decisions can then differ from the specification (Plasencia-DFE
specification, section Latency and throughput).

Register ring
-------------

Every node forwards each ring word that it takes with one ``ring_clk`` cycle
of latency.
A frame is an unbroken run of valid words followed by at least one cycle
with ``ring_in_valid`` low. An access frame has exactly five words.

.. list-table:: Access frame
   :header-rows: 1

   * - Word
     - Bits
     - Request
     - Response
   * - 0
     - 7:0
     - hop count
     - 0
   * - 1
     - 7
     - 1 for a write, 0 for a read
     - unchanged
   * - 1
     - 6
     - 0
     - 1 (the frame has been executed)
   * - 1
     - 5
     - 0
     - read: 1 if the returned data is from a completed fetch
   * - 1
     - 4:0
     - 0
     - unchanged
   * - 2
     - 7:0
     - register address
     - unchanged
   * - 3
     - 7:0
     - write data 15:8
     - read: returned data 15:8
   * - 4
     - 7:0
     - write data 7:0
     - read: returned data 7:0

A node handles a frame as follows.

- A frame whose word 1 has bit 6 set is a response. It is forwarded
  unchanged. A frame without a word 1 counts as a request.
- A request frame with a hop count above zero is for a later node. It is
  forwarded with the hop count less one and is otherwise unchanged.
- A request frame with a hop count of zero is for this node. It is
  forwarded as a response: word 1 gets bit 6, and for a read, bit 5 and
  words 3 and 4 carry the status and data of the previous fetch from this
  node. The access is performed at the end of the frame if the frame had
  exactly five words.
- A frame of another length is not performed, and sets
  ``RING_STATUS.frame_error`` if it was for this node. Its words are
  forwarded as above.
- During a ring reset, and after its release, the node ignores
  ``ring_in_*`` until ``ring_in_valid`` has been sampled low at an edge
  after the release edge, so the tail of a frame is never taken for a new
  one. Words ignored this way are neither taken nor forwarded
  (``ring_out_valid`` stays low).

``ring_out_data`` is zero while ``ring_out_valid`` is low.

Writes are posted. A read returns the value fetched by the previous read to
this node, with that fetch's status, and starts the fetch of its own
address, so the ring never stalls. To read one register the host sends two
reads. A fetch completes within 4 ``ring_clk`` cycles of the end of its
frame, and the response to the next read is decided at its word 1, so the
host leaves at least 3 idle cycles after a read frame before the next read
frame for the same node. A fetch that failed or has not completed returns
zero with bit 5 clear, and so does the first read after a ring reset. A read
frame of the wrong length still returns the previous fetch but starts no
new one, so the next read returns that same fetch again. Bit 5 of word 1 is
replaced only in read responses.

Accesses to registers of the core cross to ``core_clk`` through a toggle
handshake. With both clocks at their rated frequencies it completes within
4 ``ring_clk`` cycles, while two frames for one node are at least 6 cycles
apart, so no access finds the handshake busy. The bound holds for a core
period up to about 1.7 ns. If an access finds the handshake busy (a clock
out of range), or the core is in reset, it is not performed, a read's fetch
is marked failed, and ``RING_STATUS.dropped`` is set. Accesses to
``RING_STATUS`` need no handshake and are performed in every case. Every
write that crosses to the core records its group in ``WRITE_GROUP``, also a
write to a read-only or unused address.

Register map
------------

Data is 16 bits. Signed fields are sign-extended on reads. Unused bits and
unused addresses read zero, and writes to them and to read-only registers
are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - read
     - bits 15:8 0xDF, bits 7:4 the revision (0 or 1), bits 3:0
       ``NUM_REGIONS``
   * - 0x01
     - ``RING_STATUS``
     - read, write 1 to clear
     - bit 0 ``dropped``, bit 1 ``cut`` (a handshake cut by a core reset),
       bit 2 ``frame_error``, bit 3 ``core_ready`` (read only: the core is
       out of reset). Held in the ring clock domain; needs no handshake.
   * - 0x02
     - ``CORE_STATUS``
     - read, write 1 to clear
     - bit 0 ``delay_error`` (a delay write out of range); in revision 1
       also bit 1 ``clipped`` (a slicer input saturated in a valid group)
   * - 0x03
     - ``CONTROL``
     - read, write
     - bit 0 ``lms_enable``, bit 1 ``track_enable``, bits 4:2
       ``threshold``
   * - 0x04
     - ``TRACK_THRESHOLD``
     - read, write
     - 16-bit unsigned tracker move threshold
   * - 0x05
     - ``WRITE_GROUP_LOW``
     - read
     - bits 15:0 of the group at which the last core write took effect
   * - 0x06
     - ``WRITE_GROUP_HIGH``
     - read
     - bits 31:16 of the same
   * - 0x10 + 16i
     - ``DELAY[i]``
     - read, write
     - region i's delay D, 11 bits
   * - 0x11 + 16i + j
     - ``COEF[i][j]``
     - read, write
     - coefficient j (0 to 7) of region i, 12-bit signed
   * - 0x19 + 16i
     - ``TRACK_POSITION[i]``
     - read
     - bits 17:2 of the tracker's p for region i
   * - 0x1A + 16i
     - ``TRACK_DRIFT[i]``
     - read
     - bits 17:2 of the tracker's v for region i

Region i occupies 0x10 + 16i to 0x1F + 16i, for i below ``NUM_REGIONS``.
``dfe`` (both grades) has four regions and reads ``ID`` as 0xDF04 in
revision 0 and 0xDF14 in revision 1. The six-region derivative ``dfe6``
reads 0xDF06 and 0xDF16 and adds regions 4 and 5 at 0x50 to 0x6F. Its ports, protocol, register fields and rules are those of
``dfe``, and the rule on ``eq_valid`` (section Data transfer) holds for it
unchanged.

Revisions
---------

Revision 1 differs from revision 0 in two register bits, and in nothing
else that is seen at the ports. Software reads the revision from ``ID``
bits 7:4 before it uses ``clipped``, which reads 0 in revision 0.

- ``CORE_STATUS.clipped`` (bit 1) is set when the slicer input of any lane
  saturated in a valid group, that is when x - (S >>> 4) fell outside -512
  to 511 (``spec.rst``, section Cancellation and slicing). A bubble never
  sets it, since the lanes compute in every cycle and a bubble carries no
  sample. It is held until a ring write to ``CORE_STATUS`` with bit 1 set,
  and it is 0 after a core reset. A write to any other address, or to
  ``CORE_STATUS`` with bit 1 clear, leaves it as it is.
- The clear acts in the cycle in which the write enters the pipeline at E1.
  A group reaches E8, where its saturation is seen, seven slots after it
  entered E1, so the clear removes the clips of the groups that reached E8
  before that cycle, and the clip of the group at E8 in that cycle, and of
  every later group, sets the bit again after the clear. With a valid group
  in every cycle from group g - 8 to g, where g is the write's
  ``WRITE_GROUP``, the clips of groups up to g - 8 are cleared and those of
  groups g - 7 and later are kept.
- ``ID`` bits 7:4 read 1.

When writes take effect
-----------------------

A write to a core register takes effect at a group boundary. When the
handshake delivers it, the core injects it into the pipeline slot that
holds the next group to enter (E1 in ``spec.rst``), whether that slot
holds a group or a bubble. The write is then applied by every unit at the
boundary of the first group g that enters after it, ahead of that group's
updates, and ``WRITE_GROUP`` records g (the number of groups taken since the
core reset at that moment). During idle the write is applied at once, and
g is the group that will come next. No access waits for traffic.

Reads sample the register at the moment the core side fetches it. A
register that traffic updates (coefficients, delays, tracker state) may
change from one group to the next, so such a read is exact only during idle
or with adaptation and tracking off. It then returns the state before the
boundary of the next group, that is without the window move and the LMS
update that this boundary applies.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ring write of a coefficient and the LMS update at the same group
     - the write first, then the update: the accumulator is w * 256 plus
       the update
   * - Ring write of a delay and a window move at the same group
     - the write wins; the move is dropped and the region is blanked for 12
       groups
   * - Window move and LMS updates in flight
     - the move first; updates computed before it are added to the tap of
       the same index
   * - Ring write of a coefficient and a window move at the same group
     - the write, then the shift, then the LMS update
   * - Ring write of ``CONTROL`` and an update at the same group
     - the new ``lms_enable`` and ``threshold`` apply to that group
   * - Two ring writes to one register
     - applied in the order received; each records its own group
   * - Any access while the core is in reset
     - not performed; ``dropped`` is set, and a read's fetch is marked failed
   * - A handshake in progress when the core reset is asserted
     - ended without effect; ``cut`` is set, and a read's fetch is marked failed
   * - A handshake in progress when the ring reset is asserted
     - finished whole by the core side: a write is performed, and a read
       fetches but its data is not returned. The node launches nothing
       until that handshake has ended. A frame that ends at an edge at which
       the reset is asserted is not performed
   * - Both resets asserted together
     - the handshake ends as for a core reset, and after the core's release
       the core side makes at most one read of ``ID``, which changes nothing
   * - A delay write out of range and a window move at the same group
     - the write is not applied and blanks nothing; the move is performed
   * - A clear of a ``RING_STATUS`` bit in the cycle that sets it
     - the bit stays set
   * - Any access during idle
     - performed as in traffic; the branches it needs are opened for it
   * - Ring write to ``CORE_STATUS`` and a delay error at the same group
     - applied in the order received: a clear received after the delay
       write clears the error, one received before it does not
   * - Ring write of 1 to ``CORE_STATUS`` bit 1 and a clip at E8 in the
       cycle of the clear (revision 1)
     - the clip is counted after the clear, so ``clipped`` stays set
