Lockstep of the gated RTL with release 1.2
==========================================

Commit 74504c3 adds leaf clock gates to the region, the tracker and the
ring node, and they must change nothing at the ports. We ran the bench
unchanged against a top named ``dfe`` that holds two copies of the design:
the RTL of the working tree (here that of 74504c3), whose outputs drive the
pins, and the RTL of release 1.2 (commit 710ce44), read from git at run
time. The modules of each copy carry a prefix (``gated_``, ``r12_``) so
that both fit in one simulation. The kit's clock gate cell and the SRAM
model are shared, since they are not part of the RTL.

Every output (``scan_out``, ``dec_valid``, ``dec_decision``,
``dec_sample``, ``ring_out_valid`` and ``ring_out_data``) of the two copies
is compared on the rising and the falling edge of both ``core_clk`` and
``ring_clk``. Register reads return on ``ring_out_*``, so every read-back of
the bench is part of the comparison. A mismatch is an ``$error`` with the
time, the edge, the cycle counts, the port and both values, and the run
counts them all.

Runs
----

``make lockstep`` builds the bench in the simulator as ``make bench`` does
and runs the sign-off's twelve runs and the three ``worst_delay`` runs of
the testbench notes. A run passes on exit code 0, ``LOCKSTEP PASS`` and the
bench's own verdict. The full-rate moves (``+test=worst_delay +moves=down``)
are a listed miss of the bench, so ``BENCH FAIL`` is expected there. The
bench counted 384 errors at four regions, 297 at six and 445 at 1.2 GHz,
and the released copy matched the gated one on every edge of those runs
too. ``MACRO=dfe6`` builds with ``DFE_NUM_REGIONS`` = 6, and ``GRADE=1200``
runs the bench at the 0.833 ns core period of its design description.

.. list-table:: ``make lockstep``, two-state start at zero
   :header-rows: 1

   * - Configuration
     - Core period
     - Runs passed
     - Core cycles
     - Ring cycles
     - Mismatches
     - Wall time of the runs
   * - ``dfe``
     - 0.941 ns
     - 15 of 15
     - 320,804
     - 31,490
     - 0
     - 45.6 s
   * - ``dfe6``
     - 0.941 ns
     - 15 of 15
     - 353,748
     - 34,590
     - 0
     - 74.6 s
   * - ``dfe_1200``
     - 0.833 ns
     - 15 of 15
     - 350,761
     - 30,550
     - 0
     - 47.0 s

The build of the two copies takes about 40 s on four threads, so a whole
``make lockstep`` took 84 s for ``dfe``, 117 s for ``dfe6`` and 88 s for
``dfe_1200``. The files of the gated RTL hash to ``ce98c37ad2739260`` (the
first 16 digits of the SHA-256 of the files of the design description,
printed by ``make lockstep``). A later change to ``rtl/`` needs a new run.

.. list-table:: Core cycles of each run
   :header-rows: 1

   * - Run
     - ``dfe``
     - ``dfe6``
     - ``dfe_1200``
   * - ``workload``
     - 6,634
     - 6,634
     - 6,771
   * - ``loop`` (with ``+worst_delay``)
     - 11,937
     - 13,860
     - 12,869
   * - ``history``
     - 80,385
     - 85,539
     - 82,053
   * - ``idle``
     - 22,595
     - 29,864
     - 25,078
   * - ``core_reset``
     - 37,038
     - 37,038
     - 41,561
   * - ``ring_reset``
     - 25,029
     - 25,029
     - 28,176
   * - ``resets``
     - 12,510
     - 10,959
     - 10,192
   * - ``writes``
     - 24,976
     - 27,994
     - 27,695
   * - ``range``
     - 18,993
     - 23,648
     - 21,309
   * - ``frames``
     - 13,255
     - 13,255
     - 14,539
   * - ``tracker``
     - 17,261
     - 21,958
     - 19,076
   * - ``random +seed=1``
     - 34,753
     - 40,406
     - 44,718
   * - ``worst_delay``
     - 8,398
     - 10,502
     - 9,040
   * - ``worst_delay +moves=down +bubble_every=128``
     - 3,520
     - 3,531
     - 3,842
   * - ``worst_delay +moves=down``
     - 3,520
     - 3,531
     - 3,842

Random start
------------

``make lockstep-random`` runs the same list with every variable of the
simulation started from a seeded two-state random value
(``LOCKSTEP_SEED``, 1 by default). The two copies hold different registers,
so they start from different states, and the comparison begins when the
second reset pin is released (63.988 ns, and 64.141 ns at 1.2 GHz). Before that the outputs differ, as expected. A check run of
``workload`` with seed 1 and the comparison from time zero gave 49
mismatches. The seed also reaches the bench's own random stream, so
``resets`` and ``random`` take other paths than in the runs above.

.. list-table:: ``make lockstep-random``
   :header-rows: 1

   * - Configuration
     - Seed
     - Runs passed
     - Core cycles
     - Mismatches
     - Wall time of the runs
   * - ``dfe``
     - 1
     - 15 of 15
     - 325,660
     - 0
     - 44.8 s
   * - ``dfe``
     - 2
     - 15 of 15
     - 337,594
     - 0
     - 45.7 s
   * - ``dfe``
     - 3
     - 15 of 15
     - 324,672
     - 0
     - 44.8 s
   * - ``dfe6``
     - 1
     - 15 of 15
     - 358,636
     - 0
     - 69.2 s
   * - ``dfe_1200``
     - 1
     - 15 of 15
     - 354,194
     - 0
     - 48.5 s

Bad case
--------

``make lockstep-case`` applies a patch from ``tests/cases/`` to a copy of
the gated ``dfe_ring.sv``. It moves the ring node's fetch register
(``core_fetch_q``, 16 flops without reset, loaded when a read is done) onto
a leaf gate with the enable ``read_done | gate_reset_q``, so the gate is
held open in core reset. A core reset soon after a read's acknowledge then
reloads the register from the cleared read data, and the read returns 0
with good status. The target passes only if the ``core_reset`` run fails
with a mismatch on ``ring_out_data``. It did, with 93 mismatches (counted
per edge and port) in 81,045 comparisons. The first::

  LOCKSTEP MISMATCH 18279.395 ns, core_clk rise, core cycle 19425, ring cycle 1828: ring_out_data gated 00 released 01

The bench failed the same run on its own, with two errors::

  BENCH FAIL 18413.968 ns: read cut by a core reset at 11.0 ns returned 0000 with good status
  BENCH FAIL 20453.968 ns: read cut by a core reset at 19.0 ns returned 0000 with good status

The case was run for ``dfe`` only. It took 41 s with its own build.

Not checked
-----------

- The simulation is two-state, so no output is ever X. The comparison
  treats X in both copies as equal and X in one as a mismatch, but that
  rule was not exercised, and the four-state simulator was not run.
- ``scan_en`` is held at 0 by the bench, so the test enable of every gate
  and the shift mode are not compared.
- Only the ports are compared. A gated register that holds a wrong value
  which no run brings to an output is not seen, and the runs prove no
  equivalence.
- The simulation has no delays, so the timing of the gate enables and any
  glitch on a gated clock are outside this check.
- The stimulus is that of the bench, with its known misses (core periods
  between 1.5 and 10 ns, traffic with a slow clock, the tracker's
  saturation, the wrap of the group count).
