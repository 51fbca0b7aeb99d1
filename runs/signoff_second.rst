Second whole sign-off run
=========================

``signoff run signoff/dfe.toml -j 8 --record`` ran on layout 8: the frozen
RTL (four regions), the frozen outline, the stream that takes every cell
from the kit's GDS, and the hold channels of the north SRAMs fully lifted
before hold repair. It took 17 minutes. Every check passed but ``record``,
which failed only because ``signoff/pending`` still held its row while the
run wrote ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row dfe:record: remove the row
    SIGNOFF FAIL dfe (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS
     - +41.5 ps
   * - Setup slack, shift at SS
     - +218.2 ps
   * - Hold slack, worst (func and shift at FF)
     - +8.4 ps
   * - Clock latency, skew, port skew, clock slew at TT
     - 207.6 ps, 9.5 ps, 4.1 ps, 25.3 ps
   * - Static IR drop
     - 0.66% (4.6 mV), limit 2%
   * - Power at the workload, TT
     - 29.3 mW, of which 17.3 mW in the SRAMs (estimate, typical view)
   * - Router violations, DRC violations
     - 0, 0 (29,886 markers in 14 rules that stock blocks also break)
   * - Placed cells, utilization
     - 50,999, 62.6%
   * - Lines and branches covered
     - 99.5%, 99.4%
   * - Mutants caught
     - 30 of 30, and 18 of 20 in control logic

The two surviving control mutants are ``u_ring.acknowledge_q`` stuck at 0
(``rtl/dfe_ring.sv`` line 341) and ``ahead_written[0]`` stuck at 1 in a
region's read scheduler (``rtl/dfe_region.sv`` line 485). Both are within
the bars and are answered by sharper testbench runs.

The own checks ran on the same layout (``make -k checks``, ``runs/checks.rst``):
scan shift through all nine chains, no unknown output after reset, SLVT
0.0%, utilization 62.6% with every row filled, lane registers 0.000 um off
their slots, and idle power 2.31% of full load.

The notes of the run that matter for the hand-off:

- Paths through the SRAM rest on its typical-only timing view with a 10%
  derate, and its power on the 3 mW per SRAM of the specification, so those
  figures are estimates.
- The reset inputs are taken as crossings on their written reason; their
  synchronizers are tested by the reset runs of the testbench and by the
  four-state reset check.
- The DRC deck ran on 36 of the 176 windows of 10 um, as the command draws
  them. Two more draws (``signoff run --only drc --seed 2`` and ``--seed 3``)
  on the same GDS passed as well, so 108 window draws in all found no
  marker outside the rules that stock blocks break.
