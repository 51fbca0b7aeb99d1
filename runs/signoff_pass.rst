Signed-off run
==============

``signoff run signoff/dfe.toml -j 8`` ran on layout 8 with the testbench of
commit 8a0008b, which catches both mutants that had survived the second run.
It took 13 minutes, compared its figures with ``runs/signoff.csv`` and gave
the verdict::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that do not apply: nothing is frozen by an ECO, ASAP7 has no
antenna rules, no committed view is held to a rebuilt one, the block has no
hardened sub-block, and the configuration lists no planted fault.

The figures are those of ``signoff_second.rst``, with the mutants now at
30 of 30 and 20 of 20 in control logic. ``make -k checks`` ran on the same
layout straight after and passed every own check (scan shift through nine
chains, no unknown output after reset on the RTL and the netlist, SLVT
0.0%, every row site covered, lane registers 0.000 um off their slots, idle
power 2.3% of full load).
