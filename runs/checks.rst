Own checks on the routed layout
===============================

Sign-off judges most of the block, but not scan shifting, the state of the
outputs after a reset from an unknown start, the share of SLVT cells, the
fill of the rows, the lane slices after routing or the power in idle. We
check these with short scripts of our own. Each one ran on the real design
and was shown once to refuse a bad input kept in ``tests/cases``. The
targets are in ``scripts/checks.mk``: ``make checks`` runs all of them and
``make check-cases`` runs every bad input and expects each to be refused.

All figures below come from one run of ``make -k checks`` and ``make -k
check-cases`` on the routed layout of the four-region netlist in
``build/flow`` (``6_final``, 50,999 standard cells, 7,917 scan flops, DEF
checksum beginning 71f38f23). The simulations run in four states, without
specify blocks, so cells switch in zero time.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Read
     - Figure
     - Result
   * - Scan shift
     - ``check-scan``
     - ``6_final.v``
     - 9 of 9 chains, 256 bits each
     - pass
   * - Reset from X
     - ``check-reset-x``
     - RTL and ``6_final.v``
     - 0 unknown outputs in 400 core and 40 ring cycles, 200 groups
     - pass
   * - SLVT share
     - ``check-vt-share``
     - ``6_final.def``
     - 0.0% of 50,999 cells (bar 28%)
     - pass
   * - Utilization and row fill
     - ``check-utilization``
     - ``6_final.def``
     - 62.6%, 156 empty sites
     - fail
   * - Lane slices
     - ``check-slices-routed``
     - ``6_final.def``
     - 918 registers, worst 0.000 um (bar 2 um)
     - pass
   * - Idle power
     - ``check-idle-power``
     - ``6_final`` netlist, DEF and SPEF
     - 2.30% of full load (bar 15%)
     - pass

Scan shift
----------

``scripts/scan_chains.py`` traces each chain in the netlist from
``scan_out`` back to ``scan_in``, through the SI pin of each flop and any
buffers and inverters, and counts its flops and inversions. It fails if a
chain does not reach its ``scan_in``, if a flop sits on two chains, or if a
scan flop is on none. The testbench ``tests/scan/dfe_scan_tb.sv`` then
holds ``scan_en`` at 1, runs both clocks at 100 MHz (``ring_clk`` 2.5 ns
behind), shifts a pattern of 0011 and 252 random bits into every chain and
compares ``scan_out`` with it after exactly the traced length. Each SDFH
inverts, so a chain's output is inverted where its flops and inverters add
up to an odd number.

::

  chain 0: 977 flops, 1079 inversions, scan_out inverted
  chain 8: 96 flops, 98 inversions, scan_out true
  7917 of 7917 scan flops on 9 chains
  chain 0: 256 bits out after 977 shifts as shifted in, inverted
  SCAN PASS 9 chains

The bad input ``tests/cases/check_scan_se_tied.sed`` ties the SE pin of
``u_ring.fetch_data_q[3]`` low in a copy of the netlist. The trace still
passes, since SI is connected, and the shift is refused::

  SCAN FAIL chain 8: 256 of 256 bits wrong after 96 shifts, first at shift 96 (got x, want 0)

A second one, ``tests/cases/check_scan_si_open.sed``, ties the SI pin of
``u_ring.fetch_data_q[5]`` low, and the trace refuses it before any
simulation::

  error: chain 8: net 1'b0 has no driver and is not scan_in[8]

Reset from X
------------

``scripts/reset_x.sv`` starts the design with every register and memory
unknown and both reset pins at X. At 5 ns it pulls both pins low, releases
``core_rst_n`` after 40 ns and ``ring_rst_n`` after 4 ``ring_clk`` cycles,
the minimum lengths of the specification (section Resets), with the clocks
at 941 ps and 10 ns. It first confirms that ``dec_valid`` and
``ring_out_valid`` are unknown before the reset, then samples every output
but ``scan_out`` on each falling edge of its own clock from the release on:
400 ``core_clk`` cycles for ``dec_*`` and 40 ``ring_clk`` cycles for
``ring_out_*``. Each must be known, and zero until the first group is
delivered, as the specification and the interface note (section Data
transfer) require. From the 100th core cycle after the release, 200 groups
of random samples are sent, so that history from before the reset would
show up as X if it reached a decision. Both the RTL and the routed netlist
pass, with all 200 groups delivered::

  checked 400 core cycles and 40 ring cycles after release, 200 groups delivered
  RESET PASS

The bad input ``tests/cases/check_reset_x_output.patch`` removes the reset
of ``dec_sample_q`` from the output stage, in a copy under
``build/checks``::

  RESET FAIL 45.216 ns: dec_valid 0, dec_decision 000, dec_sample xxxxxxxxxxxxxxx
  RESET FAIL 400 samples with an unknown or nonzero output

Layout figures
--------------

``scripts/vt_share.py`` counts the standard cells of the DEF by threshold
flavour. Fill, decap, taps and the SRAMs are not counted. The layout is LVT
only (50,999 cells). The bad input ``tests/cases/check_vt_slvt.def`` holds
three cells, one of them SLVT, and is refused at 33.3%.

``scripts/utilization.py`` reports the areas of the DEF and checks that
every site of every row holds a cell, a tap, fill or decap. The
specification sets no utilization limit, so the figure is reported and not
judged.

.. list-table::
   :header-rows: 1

   * - Kind
     - Area (um2)
     - Share of the core
   * - Standard cells
     - 7,681.8
     - 52.4%
   * - Taps
     - 45.5
     - 0.3%
   * - Fill and decap
     - 5,291.8
     - 36.1%
   * - SRAMs
     - 1,444.6
     - 9.9%
   * - Utilization (cells, taps and SRAMs)
     -
     - 62.6%

The row fill fails on the routed layout. Both gaps lie in the row at
y = 77.49 um, which straddles the halo of the north SRAMs, and each is 78
sites wide right in front of an SRAM's pin side, where the hold channel is
kept::

  FAIL: 156 empty sites in 2 gaps of the rows
    row at y 77.490 um: x 20.088 to 24.300 um, 78 sites
    row at y 77.490 um: x 129.060 to 133.272 um, 78 sites

The final DEF still holds two placement blockages, exactly over these
gaps::

  BLOCKAGES 2 ;
      - PLACEMENT RECT ( 20088 77490 ) ( 24280 77760 ) ;
      - PLACEMENT RECT ( 129080 77490 ) ( 133272 77760 ) ;

They are the hold channel blockages of the row that straddles the halo. The
clock tree stage lifts only the channel blockages that lie inside the
SRAM's box widened by its halo, which starts at y = 77.736 um, so these two,
starting at 77.490 um, stay and keep the fill out. The layout must lift
them too, or fill these sites. The
small DEF ``tests/cases/check_utilization_gap.def`` has one filler removed
and is refused for 2 empty sites, while ``check_vt_slvt.def``, whose row is
full, passes.

The lane slices were measured by ``scripts/slice_check.py`` against the
slots of the placement run: 918 registers, every one on its slot.

Idle power
----------

The workload run of the testbench (``+test=workload``) runs on the routed
netlist with the kit's cell models, and every net of the netlist is written
to a VCD. It passes (BENCH PASS) and prints its windows::

  FIGURE full_start_ns 827.1
  FIGURE full_end_ns 2586.8
  FIGURE idle_start_ns 2708.2
  FIGURE idle_end_ns 5531.2

``scripts/idle_power.py`` cuts one VCD for each window, declares each net
again at every cell pin on it (the power analysis reads pins, not nets),
and ``scripts/idle_power.tcl`` reports power in OpenROAD at the typical
corner with the extracted SPEF and propagated clocks. Standard-cell power
is the total less the SRAMs. The check fails if either window annotates
fewer than 95% of the pins, or if the netlist and the DEF have different
instance counts.

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells (mW)
     - Of which clock tree (mW)
     - SRAMs (mW)
     - Pins annotated
   * - Full load, 15 groups in 17 cycles
     - 29.515
     - 4.877
     - 12.013
     - 99.6%
   * - Idle, valid low
     - 0.680
     - 0.221
     - 0.516
     - 99.6%

Idle draws 2.30% of the full-load standard-cell power. What remains is the
free branch (input stage, idle controller, reset synchronizers and the core
side of the ring node), the clock tree up to the root gates, and leakage.
The SRAM power rests on its typical-only view and is an estimate.

Before routing the check falls back to the placed netlist and DEF, with
wire parasitics estimated from the layer RC. We ran that path once on the
placement of the same flow run (``make check-idle-power POWER_STAGE=3_place``)
and it gave 2.033 mW against 46.232 mW, or 4.40%. Its full-load figure is far
above the routed one, and the SRAMs show 1.6 mW instead of 12.0 mW. We did
not look into either difference, so only the routed ratio is the check's
result.

The bad input ``tests/cases/check_idle_power_clocks.py`` rewrites the idle
window so that the 345 nets of the ``core_clk`` tree, gated branches
included, toggle with the clock pin::

  idle         15.345     4.840    11.950    27.296      99.6%
  FAIL: idle power is 52.0% of full load, above 15%

Crossings
---------

We added ``[[crossing]]`` entries to the sign-off configuration and ran
``signoff run signoff/dfe.toml --only crossings,structure,size --out
build/signoff_crossings``. The run reads the netlist of the routed DEF
(7,917 flops), not the synthesized one. The check reads the routed
database only: a run on a copy of the configuration without the DEF was
refused with "the configuration has no files.odb", so the synthesized
netlist was not judged. The first run found 1,625 unlisted crossings.

.. list-table::
   :header-rows: 1

   * - Scheme
     - From
     - To
   * - synchroniser
     - ``u_ring.request_q``, ``acknowledge_q``, ``core_ready_q``, ``busy_q``
     - first stages of ``u_request_sync``, ``u_acknowledge_sync``,
       ``u_core_ready_sync``, ``u_core_busy_sync``
   * - qualified
     - ``u_ring.request_write_q``, ``request_addr_q``, ``request_wdata_q``
     - ``u_ring.access_write_q``, ``cfg_addr_q``, ``cfg_wdata_q``
   * - qualified
     - ``u_ring.core_fetch_q``
     - ``u_ring.fetch_data_q``
   * - reset
     - ``core_rst_n``, ``ring_rst_n``
     - ``u_core_reset.stage_q``, ``u_ring_reset.stage_q``
   * - other
     - ``core_rst_n``, ``ring_rst_n``
     - every other flop of the domain

The reset scheme alone failed, because the pin reaches the synchronous reset
of every flop through the AND gate of its synchronizer, not only the two
stages. That assertion path is listed as ``other`` with its reason, so
sign-off takes it on the reason and does not verify it. With these entries::

  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  crossings    12 of 12 items passed
        note: listed with a reason, and not verified: other/core_rst_n, other/ring_rst_n

Open and unchecked
------------------

- The rows of the routed layout have 156 empty sites under two hold channel
  blockages that the clock tree stage leaves (above). This check fails until
  the layout fills them.
- The asynchronous assertion of both resets into every flop rests on the
  written reason of the crossing entries and on the one-period bound of the
  constraints. Nothing of ours tests it.
- All simulations are zero-delay. Shift timing and glitch power are left to
  timing sign-off and are not counted here.
- The scan check shifts only, with both resets released. Capture is not
  tested, and both bad inputs break chain 8.
- The reset check sends no ring access after the release, and asserts each
  reset only once, both together from X.
- The idle window is the bench's own, with no ring access during it.
