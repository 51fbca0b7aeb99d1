Stuck-at grade of the scan patterns
===================================

We graded the scan patterns by single stuck-at fault simulation on the
delivered netlists of the four shipped levels: revision 1 of ``dfe``,
``dfe_1200`` and ``dfe6`` and the compact derivative ``dfe_c``. No test
pattern generator is installed, so the patterns stay random, and the grade
says which faults they detect. Nothing of the RTL, the netlists, the layouts,
the constraints or the limits changed.

The netlists are those of the release builds: revision 1's hand-off views of
release 1.7 (delivered unchanged in release 1.8) and ``dfe_c``'s of release
1.8. Their SHA-256 digests begin ``3cd42bf3966accad`` (``dfe``),
``bacc62f4ccaa7876`` (``dfe_1200``), ``72d7d00831d6ab3e`` (``dfe6``) and
``c9e08dd6f0960f55`` (``dfe_c``). Each grade ran as ``make fault-grade``
with the level's patched design description, ``FAULT_NETLIST`` and
``FAULT_STIL`` set to the delivered netlist and scan description, and
``FAULT_JOBS=6``, two grades side by side on 12 of the 15 cores.

Method
------

- The fault list is stuck-at 0 and 1 on every pin of every standard cell of
  the netlist, uncollapsed. An output pin's fault holds the whole net, and an
  input pin's fault only that pin. It is counted by cell kind in
  ``counts.tsv``. The SRAM macros' 552 pins (828 in ``dfe6``) and their
  arrays are outside it, since memory test is out of scope, as are the
  unused spare cells and the tie cells that feed only them.
- A sample of 2,000 faults is drawn uniformly with seed 1, and each grade
  adds six planted faults: stuck-at 0 and 1 on a chained flop's CLK pin, on
  the clock tree buffer that drives it, and on another flop's SI pin.
- Faults that reach no compared position are classed by a netlist trace
  and not simulated. The trace runs back from the D pins of the flops that
  are not masked, the SI, SE and CLK pins of every chained flop, and
  ``scan_out``. A clock gate's enable, and a test enable stuck at 1, act
  only in the capture and count only where they reach a compared flop.
- The netlist is copied once with a stuck value on every sampled pin, each
  an ``and`` or ``or`` gate whose other input is set at time 0 from the
  ``+fault`` index. Index 0 selects no fault.
- Every run starts from the same fixed state, every flop table, register
  and SRAM word at 0, and stays in two values, as a tester does. Index 0
  first runs the whole set and its unload is held to the RTL by the pattern
  test's compare (0 mismatches, every compared position at 0 and 1). Its
  unload is then the reference.
- A fault is detected when a compared unload position differs from the
  reference. Only ``scan_out`` is strobed, so no primary output counts. No
  run gave an unknown value, so no fault is possibly detected.
- Each simulated fault runs on one thread and stops at its first detection;
  an undetected one runs the whole set. A fault is therefore run to 256
  patterns and only those still undetected go on to the cap of 1,024.
- The grade fails on a fault-free mismatch, a sampled pin that the netlist
  lacks, a crash or a time-out (three times the fault-free run and a
  minute), a planted fault that the chain flush misses, or an undetected
  fault on the path from a chained flop's QN to the next SI.

Patterns
--------

The set is the chain flush followed by random patterns. Each pattern's
state, padding and capture inputs are drawn from the pattern seed (1) and
its own index, so a shorter set is a prefix of a longer one. The masks are
the pattern test's: the window buffer flops, which capture SRAM read data
(720 in ``dfe``, ``dfe_1200`` and ``dfe_c``, 1,080 in ``dfe6``).

The first grade of ``dfe`` used uniform bits. Its undetected faults were
traced to the registers that each reaches first: 100 of the 237 in the rest
reached the LMS accumulators, whose update ORs the queue entries of every
set bit of the one-hot ``pop_slot_q``, and 43 the product selects, of which
a window symbol with several of its four selects set ORs several products.
The reset synchronizers, whose last stage gates the reset with its pin, held
the core in reset in about half of the captures.

The weighted patterns load the last stage of each synchronizer released in
7 patterns of 8, each slot register (``pop_slot_q``, ``push_slot_q``,
``base_slot_q``) with one bit set, and each window symbol with at most one
select. Three sets were graded on the same 400 faults of the placed ``dfe``
netlist at 256 patterns:

.. list-table::
   :header-rows: 1

   * - Set
     - Detected of 400
     - Coverage, 95% interval
     - Against uniform
   * - uniform
     - 310
     - 77.50%, 73.16 to 81.32%
     -
   * - synchronizers released in 7 of 8
     - 313
     - 78.25%, 73.95 to 82.01%
     - 3 gained, 0 lost
   * - weighted (all three rules)
     - 323
     - 80.75%, 76.60 to 84.31%
     - 13 gained, 0 lost

The difference is paired fault by fault, so 13 gained and none lost is
well outside chance. The weighted set is the delivered one.

On the delivered ``dfe`` netlist the uniform set was graded in full first,
in a clone of 30abe48 (83.75%, 82.07 to 85.30%). The weighted set gave
85.65% (84.05 to 87.12%) on the same sample, with 40 faults gained and 2
lost.

Rate and size
-------------

Before the sample was fixed, one full-length fault was timed alone on one
thread: an undetected fault of ``dfe`` took 26.5 s for the flush and 1,024
patterns, and index 0 of ``dfe6`` 74.2 s. With about 15% of a sample running
full length and the rest stopping early, 2,000 faults a level and a cap of
1,024 patterns came to about 1.9 hours on 12 cores for the four levels. The
grades then ran as two lanes of 6 jobs:

.. list-table::
   :header-rows: 1

   * - Level
     - Fault list
     - Simulated
     - Traced, not simulated
     - Fault-free run
     - Wall time
     - Time of runs
   * - ``dfe``
     - 414,898
     - 1,971
     - 35
     - 27.1 s
     - 1,871 s
     - 11,184 s
   * - ``dfe_1200``
     - 429,766
     - 1,970
     - 36
     - 28.8 s
     - 2,391 s
     - 14,212 s
   * - ``dfe6``
     - 606,144
     - 1,969
     - 37
     - 75.9 s
     - 5,445 s
     - 32,435 s
   * - ``dfe_c``
     - 411,274
     - 1,971
     - 35
     - 35.0 s
     - 2,138 s
     - 12,793 s

The runs took 70,624 s together, 1.6 hours on 12 cores. The simulated
count includes the six planted faults, and the traced count is of the
sample only. The fault-free run is index 0 over the whole set within the
grade, with the other lane running. The largest kinds of the list are the
scan flops (79,300 faults in ``dfe``, ``dfe_1200`` and ``dfe_c``, 112,800
in ``dfe6``), AO32, full adders, inverters and AO221. Outside the list are
the SRAM pins (1,104 faults, 1,656 in ``dfe6``), 2,690 to 3,394 faults on
unused spare cells and 56 to 74 on their ties.

Coverage
--------

``dfe``, ``dfe_1200`` and ``dfe6`` ran in a clone of 293d810 and ``dfe_c``
in the same clone pulled to fd52ca4, whose trace classes the test enables
of masked flops without simulation. The reports below were written again at
fd52ca4 from the same results. Coverage is detected faults over the 2,000
sampled, with the 95% score interval:

.. list-table::
   :header-rows: 1

   * - Patterns
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
     - ``dfe_c``
   * - chain flush
     - 14.90%
     - 13.80%
     - 12.60%
     - 15.05%
   * - 64
     - 74.70%
     - 75.50%
     - 73.50%
     - 76.10%
   * - 128
     - 78.35%
     - 78.70%
     - 77.05%
     - 78.65%
   * - 256
     - 81.00%
     - 81.80%
     - 79.85%
     - 80.45%
   * - 512
     - 83.55%
     - 84.40%
     - 83.10%
     - 83.25%
   * - 768
     - 84.70%
     - 85.15%
     - 84.05%
     - 84.65%
   * - 1,024
     - 85.65%
     - 85.95%
     - 84.90%
     - 85.55%
   * - interval at 1,024
     - 84.05 to 87.12%
     - 84.36 to 87.40%
     - 83.26 to 86.40%
     - 83.94 to 87.02%

Every grade passed: index 0 gave 0 mismatches against the RTL with every
compared position unloaded at 0 and 1, no run crashed or timed out, the six
planted faults were detected by the chain flush, and every sampled fault on
a chain's scan path was detected. No fault was possibly detected. The curve
still gains about one point for each 256 patterns at the cap, so the
delivered count is the cap: 1,024 patterns after the flush, 10.10 ms on the
tester for ``dfe``, ``dfe_1200`` and ``dfe_c`` and 14.39 ms for ``dfe6``
(``doc/integration.rst``, section Test patterns).

Undetected faults
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
     - ``dfe_c``
     - Example (``dfe`` unless named)
   * - the rest, random-pattern resistant
     - 199
     - 197
     - 208
     - 207
     - ``_48039_/A2`` stuck at 0, before an accumulator
   * - clock gate enables
     - 46
     - 46
     - 50
     - 43
     - ``_49750_/B1`` stuck at 1, the enable of ``g_region[0].u_region.g_coef[4].u_gate``
   * - behind masked flops or into the SRAMs
     - 36
     - 27
     - 37
     - 29
     - ``_48517_/B`` stuck at 0, into an SRAM input
   * - structurally unobservable (no load, or an output pin left open)
     - 5
     - 8
     - 7
     - 5
     - ``_57902_/CON`` stuck at 1
   * - logic between the last flops and the output ports
     - 1
     - 2
     - 0
     - 1
     - ``output9025/A`` stuck at 1
   * - reset synchronizers and their gates
     - 0
     - 0
     - 0
     - 3
     - ``_53068_/A2`` stuck at 1 (``dfe_c``)
   * - ``scan_en`` and the other test controls
     - 0
     - 0
     - 0
     - 1
     - ``retarget_position_q[5]/SE`` stuck at 1 (``dfe_c``), a gated flop
   * - inputs held by ties
     - 0
     - 1
     - 0
     - 0
     - ``spare_ring_1_4/B1`` stuck at 1 (``dfe_1200``), a used spare
   * - total
     - 287
     - 281
     - 302
     - 289
     -

No fault is called redundant, since none was proven so. The region tiles
hold 86% of the sample and almost all of the misses: their coverage is
84.75% in ``dfe`` (83.92% in ``dfe6``), against 99.2% or more in the lanes,
100% in the clock tree and the output stage, and 71 to 100% in the input
stage, ring node and tracker, whose samples are small (15 to 74 faults).

The requirements set no coverage target, and every level stays under 95%.
The largest classes and what would raise each:

- The rest (197 to 208 faults, 10%). About a third reach the LMS
  accumulators first (69 to 76 faults): their next value is selected by a
  coefficient write from the ring, a window move and saturation, which
  random states rarely set, since saturation needs an accumulator within a
  step of its limit. Another 43 to 57 reach the product selects, whose
  window symbols are gated by the live and blank conditions of the group
  count against the delay, 4 to 17 the region sums and 10 to 20 the SRAM
  port scheduler. Weighted patterns that load accumulators near their
  limits, the move and write conditions in a share of the patterns, and
  group counts near the delay would raise this class, each graded again.
- Clock gate enables (43 to 50). In ``dfe`` 45 of the 46 are on the gates
  of the coefficient copies (28 stuck at 1, 18 at 0), whose enable
  compares a copy with its next value. A stuck-at 1
  there opens the gate when the two are equal, so the copy reloads its own
  value and no output changes; a stuck-at 0 inside the comparison shows
  only when a single bit differs. Patterns that load a copy equal to its
  accumulator's top bits, or off by one bit, would reach the second kind.
- Behind masked flops or into the SRAMs (27 to 37). These need a design
  change for a later revision: an SRAM bypass in test mode, or observe
  points on the address and write data.
- An output strobe in the capture would add the 1 or 2 faults between the
  output registers and the ports.

Pattern file and the check's cases
----------------------------------

The delivered set for each level is the flush and 1,024 weighted patterns
with seed 1. The stimulus digests of the graded sets at 1,024 patterns are
``fa2d15d3b05be50d`` (``dfe``), ``b6b98117ee7347d6`` (``dfe_1200``),
``b7f810e06cc7d45c`` (``dfe6``) and ``fe16f06efde9c010`` (``dfe_c``), the
first 16 digits of each. A pattern file of ``dfe``'s delivered netlist,
written from the pattern test's RTL responses, took 19,706,766 bytes. Read
back and applied to the netlist it gave::

  UNLOAD COMPARED mismatches 0, unknown 0

with its digest equal to the graded prefix's. Its cases were refused::

  handoff_patterns_unload: refused as expected: MISMATCH pattern 512 shift 0 chain 0: unloaded 1, expected 0
  handoff_patterns_load: refused as expected: PATTERN FAIL stimulus sha256 1a0040abb6a3a7b8... of 1024 patterns differs from fa2d15d3b05be50d...
  handoff_patterns_count: refused as expected: PATTERN FAIL no digest for 1023 patterns in .../digests.tsv
  handoff_patterns_prefix: refused as expected: PATTERN FAIL .../prefix.stil holds 960 patterns, 1024 wanted

The landing check grades 64 faults of the placed ``dfe`` netlist at 256
patterns with its five cases. On the landing check of d8093ea (28 steps
passed, 1,584 s with the grades running beside it) it gave 81.25% and::

  grade_fault_free: refused as expected: mismatch: pattern 1, chain 1 cell 302 (g_lane[0].u_lane.corrected_e9_q[0]$_DFF_P_): unloaded 1, expected 0
  grade_missing_pin: refused as expected: GRADE FAIL sampled pin missing_cell_of_the_case/A2 is not in build/flow/3_place.v
  grade_crash: refused as expected: GRADE FAIL fault 65: the run ended in a crash (log fault_65.log)
  grade_timeout: refused as expected: GRADE FAIL fault 65: the run ended in a timeout (log fault_65.log)
  grade_scan_path: refused as expected: GRADE FAIL scan path fault 69 (g_region[1].u_region.accumulator_q[4][9]$_SDFF_PP0_/SI stuck at 0) undetected

Its planted faults on a clock pin and on the root gate that stands in for a
tree buffer (the placed netlist has no tree) were detected by the flush.

Not covered
-----------

- Delay faults: the capture is not at speed, which is out of scope.
- The SRAM arrays and pins, and the faults seen only behind the masked
  flops.
- The primary outputs, which the protocol does not strobe.
- The grades ran on the delivered netlists of release 1.7 and 1.8, whose
  layouts release 1.9 does not change. ``make release`` and ``make
  release-eco1`` grade each shipped level again in the release build; that
  build, and revision 0's pattern files (written from the same seed, not
  graded), have not run yet.
