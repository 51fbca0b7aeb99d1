Testbench at six regions
========================

The six-region derivative ``dfe6`` is the RTL of ``dfe`` with
``NUM_REGIONS`` = 6 from its design description. The testbench reads the
region count from ``ID``, so it runs unchanged at six regions. We measured
the twelve runs of the sign-off's list at six regions against four, and
answered the surviving mutants of the three configurations with two new
checks in existing runs. The list of runs, the design descriptions and the
RTL are unchanged.

Run times
---------

The budget is 40 s for the twelve runs together, as the sign-off measures
them. On its own build they take about 3 s at six regions and 2 s at four,
so no run was shortened. ``make bench`` builds without C++ optimization
and takes about fifteen times as long, 48 s at six regions, which is over
40 s but is not the measure of the budget. The ``history`` run, which must
pass 65,600 groups to read ``WRITE_GROUP_HIGH`` at 1, is 40% of either.

.. list-table:: Twelve runs together, wall time
   :header-rows: 1

   * - Configuration
     - Sign-off build, before
     - Sign-off build, after
     - ``make bench``, before
     - ``make bench``, after
   * - ``dfe``
     - 2.03 s
     - 2.10 s
     - 31.3 s
     - 31.8 s
   * - ``dfe_1200``
     - 2.13 s
     - 2.12 s
     -
     - 35.5 s
   * - ``dfe6``
     - 3.13 s
     - 3.03 s
     - 46.3 s
     - 48.4 s

The sign-off build's figures are the least of five repeats of each run's
command from the runs below, interleaved so that the load of the machine
falls on before and after alike. Single runs varied by up to a factor of
two with that load, and the ``rtl_simulation_s`` figure of the sign-off's
reports lies between 2.5 and 5.9 s for the same builds. The ``make bench``
figures before were taken with the two builds running side by side. The
per-run times are tabled in the testbench notes (section Run times).

Survivors
---------

With the bench as released, the mutants check of ``dfe_1200`` and that of
``dfe6`` each left one survivor in the draw over all modules, the same
site in both, and ``dfe6`` one more in control logic::

  note: survivor 11 (all): rtl/dfe_region.sv:721: bit 10 of 'accumulator_q[j]' stuck at 1 in '-accumulator_q[j][19:8]', in the logic of g_region[1].u_region.magnitude_e3 (Yosys's $neg, pin A, bit 2 of 12)
  note: survivor 108 (control): rtl/dfe_region.sv:96: 'delay_data >= 11'(DELAY_MIN)' stuck at 1, in the logic of g_region[5].u_region.delay_in_range

Survivor 11 is on tap 4 of region 1 (the mutated netlist negates
``g_region[1].u_region.accumulator_q[4]`` with bit 10 forced). A negative
coefficient with bit 2 clear then enters the tracker measure 4 too small.
Whether the tracker run's echoes bring that tap to such a value at a visit,
and whether the error survives into bits 17:2 of p and v, depends on the
random stream. With the sign-off's seed it does not. The tracker run now
ends with a core reset and a section with every coefficient of every
region negative and bits 2:0 clear (tap j of region i at -8 (1 + i + j),
so m = 672), adaptation off and no move possible, and reads the position
and drift of every region after exactly three visits. From p = v = 0, an
error of 4 to 28 in m either way (bit 2 of any tap's magnitude) changes at
least one of the two read-backs at that count, which we checked for every
such error in a model of the filter. At other counts some errors cancel.

Survivor 108 accepts delays below 72 in region 5. The range run wrote its
out-of-range delays to regions 0 to 3 only, and now writes 71 and 1,501 to
every region in idle, with ``delay_error`` and the delay read back after
each.

Before the sign-off runs we put each fault by hand into a scratch copy of
the RTL and ran the changed runs, with the sign-off's seed and with
Verilator's default seed, in Verilator and in the team's simulator. Each
failed::

  BENCH FAIL 14223.968 ns: tracker on negative taps: register 0x29 read 006d (status 1), expected 006e
  BENCH FAIL 11023.968 ns: delay_error: register 0x02 read 0000 (status 1), expected 0001

The first line is from four regions, and six regions read the same values.
The sign-off runs after the change give::

  11,all,caught,test=tracker,"rtl/dfe_region.sv:721: bit 10 of 'accumulator_q[j]' stuck at 1 ..."
  108,control,caught,test=range,"rtl/dfe_region.sv:96: 'delay_data >= 11'(DELAY_MIN)' stuck at 1 ..."

Sign-off runs
-------------

Each run is ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 4``, named by its output folder in
``build/tb_work/``, two at a time. Every check passed in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``dfe_before``
     - 99.46% (738 of 742)
     - 99.38% (321 of 323)
     - 30 of 30
     - 20 of 20
   * - ``dfe_after``
     - 99.46%
     - 99.38%
     - 30 of 30
     - 20 of 20
   * - ``dfe_1200_before``
     - 99.46%
     - 99.38%
     - 29 of 30
     - 20 of 20
   * - ``dfe_1200_after``
     - 99.46%
     - 99.38%
     - 30 of 30
     - 20 of 20
   * - ``dfe6_before``
     - 99.46%
     - 99.38%
     - 29 of 30
     - 19 of 20
   * - ``dfe6_after``
     - 99.46%
     - 99.38%
     - 30 of 30
     - 20 of 20

The bars are 90% of lines and branches, 26 of 30 and 14 of 20. The lines
and branches left out are the same four lines and two branches of the
tracker in every run. In each control draw one mutant was proved
equivalent (the ring's ``cfg_valid_q`` at line 298), and the ``dfe6``
draw had one more set aside by the sign-off's rule for RAM pins
(``sram_enable`` of region 5 stuck at 1) and redrawn. We also ran
``--only lock,design,bench`` on ``dfe6`` alone before the change
(``dfe6_bench``, bench 16 of 16).

Changes
-------

- The range run writes 71 and 1,501 to every region during idle.
- The tracker run ends with the negative-tap section above.
- The region's unit test runs its first check at the region count of the
  configuration, and its make include passes the design description's
  macros to its build (runs at six regions in the record "Loop margin at
  every delay").

Not checked
-----------

- The gate-level runs and the rest of the sign-off were not run.
- The team's simulator ran the twelve runs of each configuration once
  (BENCH PASS each) and the two faults above, but no mutants check.
- The bench runs at four and six regions only.
