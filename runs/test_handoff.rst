Test hand-off: scan description and pattern test
================================================

We checked the new hand-off steps on the layouts of release 1.4 (layouts 18,
1200-9 and dfe6-13). A fresh clone of 7efab47 first gave, with ``make
signoff`` for each macro side by side, SIGNOFF PASS (29 passed) and every own
check in 1,258, 1,257 and 1,849 s. Its final DEFs were the same, byte for
byte, as those of the release 1.4 clone, and setup (+38.5 / +29.1 /
+38.7 ps), hold (+5.6 / +7.0 / +6.7 ps), ``power_mw`` (26.83 / 28.93 /
39.49), full-load standard cells (23.656 / 28.093 / 33.958 mW), idle
(2.73 / 2.56 / 1.95%) and hold buffers (1,330 / 1,410 / 2,011) were those
of the README.

The clone was then pulled to a6b6716 and ``make release`` ran for each macro
(240, 236 and 345 s). Each wrote the STIL file, read it back through the
delivered netlist and passed the pattern test with its bad case refused::

  READ-BACK PASS build/handoff/dfe.stil: 7923 cells on 9 chains equal the netlist cell by cell, polarity and inversion included; 66 spare flops on no chain
  PATTERN PASS 256 patterns, 7203 positions each unloaded at 0 and 1
  READ-BACK PASS build/dfe6/handoff/dfe6.stil: 11273 cells on 9 chains equal the netlist cell by cell, polarity and inversion included; 82 spare flops on no chain
  PATTERN PASS 256 patterns, 10193 positions each unloaded at 0 and 1

``dfe_1200`` gave the same figures as ``dfe``. Masked positions are the
window buffer's flops, which capture SRAM read data (720 in ``dfe`` and
``dfe_1200``, 1,080 in ``dfe6``). The first runs compared wrong bits in
registers declared with a nonzero low index or two packed dimensions, until
the RTL side took each variable whole; a run with the resets held high left
the first stage of each reset synchronizer at 1 in every pattern, so each
reset is now asserted in one capture of eight.

Release 1.5 repeated every run below in a fresh clone of 265bbec, pulled
to 7eaeddb, on final DEFs equal byte for byte to those of release 1.4, and
each gave the same figures (``release.rst``, section Release 1.5).

Scan description
----------------

``flow/scan_description.tcl`` writes the STIL file from the final database
when the hand-off is written. It traces each chain back from ``scan_out``
through buffers, inverters and the SI pin of each scan flop, and counts one
inversion for each flop's QN and each inverter, so that every cell carries
its polarity against ``scan_in``. The read-back
(``make check-handoff-stil``) traces the delivered netlist again, on its own
parser, and compares cell by cell. Chains of the three macros, from its
table:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - ``dfe`` and ``dfe_1200``: cells, inverted, ScanInversion
     - ``dfe6``: cells, inverted, ScanInversion
   * - 0, 1
     - ``core_clk``
     - 978, 489, 0
     - 1,397, 698, 1
   * - 2
     - ``core_clk``
     - 979, 489, 1
     - 1,397, 698, 1
   * - 3, 4
     - ``core_clk``
     - 978, 489, 0
     - 1,397, 698, 1
   * - 5
     - ``core_clk``
     - 979, 489, 1
     - 1,397, 698, 1
   * - 6
     - ``core_clk``
     - 978, 489, 0
     - 1,397, 698, 1
   * - 7
     - ``core_clk``
     - 979, 489, 1
     - 1,398, 699, 0
   * - 8
     - ``ring_clk``
     - 96, 48, 0
     - 96, 48, 1
   * - All
     -
     - 7,923 (66 spare flops on no chain)
     - 11,273 (82 spare flops on no chain)

The inverted cells are those that hold the complement of the bit shifted in
at ``scan_in``. Each scan flop's QN output inverts the link after it, so
about half of the cells are inverted, and a chain's inversion at
``scan_out`` follows its length except where an inverter sits in a link
(chain 8 of ``dfe6``). The order differs between ``dfe`` and ``dfe_1200``,
whose trees differ. The file of ``dfe`` begins with its source and its
layout, and chain 8 begins::

  Source "written by flow/scan_description.tcl";
  Source "layout dfe, 6_final.def sha256 ea411bc7ee7a785e";
  ...
  ScanChain "chain8" {
    ScanLength 96;
    ScanIn "scan_in[8]";
    ScanOut "scan_out[8]";
    ScanMasterClock "ring_clk";
    ScanInversion 0;
    ScanCells
      "u_ring.fetch_data_q[6]$_DFFE_PP_" // true
      ! "u_ring.request_wdata_q[14]$_DFFE_PP_" // inverted
      ! "u_ring.request_addr_q[3]$_SDFFE_PP0P_" // true

The same chain of ``dfe_1200`` (``6_final.def sha256 0d237fe7bd245130``)
starts at ``u_ring.fetch_data_q[8]$_DFFE_PP_`` and that of ``dfe6``
(``dfe6.stil``, ``23c7852480ff8171``) at
``u_ring.request_addr_q[1]$_SDFFE_PP0P_``, with ``ScanInversion 1``.

Protocol
--------

The protocol (``doc/spec.rst``, section Scan test) uses a 10 ns period:
inputs change at 0 ns, ``scan_out`` is strobed at 7 ns and the clocks pulse
from 8 to 9.5 ns. ``scan_en`` gets one period without a pulse before and
after each capture, which gives it 18 ns from its change to the next clock
edge, and capture pulses ``core_clk`` and then ``ring_clk``. Commit 4bcdcb7
moves ``make check-scan`` to these times. Commit dfb55be adds the
arrival of ``scan_en`` to the timing record (``runs/timing_record.rst``,
section Scan enable arrival). Its latest arrival at SS is 1,032.1,
1,335.7 and 1,784.4 ps at the flops' SE pins (7,923, 7,923 and 11,273
pins) and 975.7, 1,333.9 and 1,556.1 ps at the clock gates' SE pins (124,
124 and 182), each at least 16.2 ns inside the settling time. Both modes
keep their case analysis on ``scan_en``; only this section of the record
removes it.

Commit 0c9ddbf makes the four-copy trial's tester follow the protocol: it
changes ``scan_in`` 2 ns after the clock edge at the top's clock port and
strobes ``scan_out`` 1 ns before the next edge. Hold in shift by hop, at FF,
before and after (``runs/phy_trial.rst``, section Tester timing of the scan
protocol):

.. list-table::
   :header-rows: 1

   * - Hop
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - Tester to copy 0, chains 0 to 7
     - +5.8 to +1,784.9 ps
     - +8.9 to +1,787.8 ps
     - +3.9 to +1,764.7 ps
   * - Copy to copy, chains 0 to 7
     - +105.5 ps, unchanged
     - +100.1 ps
     - +108.9 ps
   * - Copy to copy, chain 8
     - +200.2 ps, unchanged
     - +191.0 ps
     - +235.9 ps
   * - Copy 3 to tester, chains 0 to 7
     - +33.4 to +1,278.5 ps
     - +28.7 to +1,273.4 ps
     - +20.7 to +1,291.4 ps

Func keeps the block's port hold at ``scan_in`` (+5.8, +8.9 and +3.9 ps),
since no tester runs there, and the worst hold of the shift session is now
the ring hop from the host (+9.8, +10.1 and +10.8 ps). ``make
phy-trial-cases`` still refuses its five cases.

Pattern test
------------

``make check-patterns`` (``scripts/pattern_test.py``, the netlist bench
``tests/scan/dfe_pattern_tb.sv`` and an RTL bench that the script writes)
loads 256 random patterns through the chains of the delivered netlist with
the protocol's timing. Each capture has random functional inputs, and the
core and ring resets are asserted in one capture of eight each. The RTL of
the same macro is loaded with the same state by the register names and
polarities of the STIL file and given the same inputs and capture edges.
The window buffer flops (``buffer_q``, 180 a region) capture SRAM read data,
which the shifting writes at random, and are masked. The masked set is
found by tracing the SRAMs' read data through the netlist. The figures from
the runs of ``make release`` above:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - Patterns
     - 256
     - 256
     - 256
   * - Positions compared
     - 7,203
     - 7,203
     - 10,193
   * - Positions masked (SRAM read data)
     - 720
     - 720
     - 1,080
   * - Bits compared
     - 1,843,968
     - 1,843,968
     - 2,609,408
   * - Mismatches
     - 0
     - 0
     - 0
   * - Positions not seen at both 0 and 1
     - 0
     - 0
     - 0

Cases refused
-------------

- ``make check-handoff-cases``: ``handoff_stil_swapped`` (cells 20 and 21
  of chain 3 swapped) and ``handoff_stil_polarity`` (cell 40 of chain 5
  with the wrong polarity), written by ``tests/cases/stil_cases.py``.
- ``make check-patterns-case``: the file with cells 20 and 21 of chain 3
  naming each other's register, which gave 159 mismatches in ``dfe``.
- ``make timing-record-case``: the scan enable section refuses a settling
  time of 0.1 ns and a flop whose SE is held at 1.
- ``make phy-trial-cases``: the trial's five cases, unchanged.

Not covered
-----------

- Stuck-at coverage has no figure, because no test pattern generator is
  installed. The random patterns show that load, capture and unload agree
  with the RTL, not which faults they detect.
- At-speed capture from the functional clock is out of scope, so delay
  faults are not tested.
- The logic between the SRAMs and the window buffers is hidden by the
  masked flops, and the SRAMs themselves are not tested.
- The masked set is traced in the netlist under test, so a fault that
  joined SRAM read data to more flops would widen the mask instead of
  failing.
- The timing record's settling margin counts to the clock edge at the
  ports and leaves out the clock insertion and each pin's setup time (the
  margin is over 16 ns, against a few hundred picoseconds of both).
