Timing record of the signed-off layout
======================================

Sign-off gives the worst slack of the block but not the paths behind it.
This record names them for layout 9 of the runs table, the layout of release
1.0, built in a fresh clone from commit 0183917: the worst setup and hold
endpoints by class, the enables of the root clock gates, the paths of the
equalizer and decision ports, and the ends of the nine scan chains. ``make
timing-record`` (rules in ``scripts/timing_record.mk``) runs
``scripts/timing_record.tcl`` in four sessions of the router, one for each
mode (func, shift) and corner: setup at SS with the slow libraries and hold
at FF with the fast ones. Each session loads one corner only, since with
both corners in one session the generated clock latencies and the timing
views mix them. Clocks are propagated and the extracted parasitics of the
flow (``6_final.spef``) are read. The full text report goes to
``build/timing_record/timing_record.rpt`` and the excerpt below is
``build/timing_record/excerpt.rst`` as written by the target. The first
version of this record was made on layout 8 (commit bc7b9bc).

Agreement with sign-off
-----------------------

We compared the worst slacks with those of the whole sign-off run on the
same layout (``runs/release.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - This record
     - Sign-off
     - Difference
   * - Setup, func at SS
     - +42.7 ps
     - +57.4 ps
     - 14.7 ps
   * - Setup, shift at SS
     - +179.3 ps
     - +192.3 ps
     - 13.0 ps
   * - Hold, func and shift at FF
     - +8.5 ps
     - +8.9 ps
     - 0.4 ps

Both name the same worst endpoints (the accumulator of region 0 from
``cfg_addr_e2_q[6]`` in func, ``core_rst_n`` into ``accumulator_q[4][18]`` of
region 2 in shift, ``scan_in[7]`` in hold). Our setup figures are the lower
ones, as on layout 8, where the gap was
9.5 ps in func and OpenSTA 3.1.0 gave the same figure as the router on the
flow's netlist, SPEF and constraints. We take the difference to come from
sign-off's own extraction, which we did not examine.

Classes
-------

The script puts each path in the first class whose rule matches:

.. list-table::
   :header-rows: 1

   * - Class
     - Rule on the instance names
   * - Crossings and resets
     - bounded by ``set_max_delay`` (reset pins, clock crossings), launched
       and captured by different clocks, or starting or ending in a reset
       synchronizer (``*_reset.*``) or a handshake synchronizer
       (``*_sync.*``)
   * - Ports
     - starts or ends at a port
   * - Clock gate enables
     - ends on an ``ICG`` cell
   * - SRAM paths
     - starts or ends on the SRAM macro
   * - Region sums
     - ends on the D pin of ``g_region[i].u_region.region_sum_q`` (E5)
   * - Lane sums and slicer
     - ends on the D pin of a register of ``g_lane[k].u_lane`` (E6 to E9)
   * - Other
     - region control and LMS, tracker, ring node, input and output stages,
       and the links of the scan chains (flop to SI)

In each table the clock-to-output runs from the launching clock pin to the
register output, the largest cell stage is the longest arc through one cell
and the largest wire stage the longest from a driver to a load. Skew is the
clock difference as it enters the slack, after the clock reconvergence
pessimism is removed, so a negative skew takes slack. All figures are in ps.
The root gates are found as the ``ICG`` cells within 6 um of the die
centre, and the script fails unless there are as many as the SRAM tiles
plus two. The chains are traced in the database from each ``scan_out`` back
through buffers, inverters and SI pins. Their lengths (977 or 978 flops on
chains 0 to 7, 96 on chain 8) agreed with ``scripts/scan_chains.py`` on the
flow's netlist.

Excerpt
-------

Layout build/flow/6_final.odb, written 2026-12-23 09:30 UTC, with build/flow/6_final.spef.
Layout of commit 0183917: the stamps of every synthesis and layout stage hold its files (checked at 8fc8adf).

Worst setup slack, func at SS: +42.7 ps at ``g_region[0].u_region.accumulator_q[1][1]$_SDFF_PP0_/D`` (other).

.. list-table:: Worst 10 setup endpoints, func, SS
   :header-rows: 1
   :widths: 12 8 22 22 8 14 14 8

   * - Class
     - Slack
     - Startpoint
     - Endpoint
     - Clock-to-output
     - Largest cell
     - Largest wire
     - Setup
   * - region sums
     - +47.7
     - ``g_region[3].u_region.minus_one_q[3]$_DFF_P_/QN``
     - ``g_region[3].u_region.region_sum_q[0][15]$_DFF_P_/D``
     - 93.2
     - 74.9 ``_069304_ (FAx1_ASAP7_75t_L)``
     - 5.8 ``_029730_``
     - 18.4
   * - other
     - +42.7
     - ``g_region[0].u_region.cfg_addr_e2_q[6]$_SDFF_PP0_/QN``
     - ``g_region[0].u_region.accumulator_q[1][1]$_SDFF_PP0_/D``
     - 71.1
     - 77.6 ``remap3119 (OA21x2_ASAP7_75t_L)``
     - 1.4 ``_016912_``
     - 24.7
   * - other
     - +42.9
     - ``g_region[0].u_region.cfg_addr_e2_q[6]$_SDFF_PP0_/QN``
     - ``g_region[0].u_region.accumulator_q[1][0]$_SDFF_PP0_/D``
     - 71.1
     - 77.6 ``remap3119 (OA21x2_ASAP7_75t_L)``
     - 1.4 ``_016912_``
     - 24.6
   * - other
     - +44.1
     - ``g_region[0].u_region.cfg_addr_e2_q[6]$_SDFF_PP0_/QN``
     - ``g_region[0].u_region.accumulator_q[1][9]$_SDFF_PP0_/D``
     - 71.1
     - 77.6 ``remap3119 (OA21x2_ASAP7_75t_L)``
     - 1.4 ``_016912_``
     - 26.1
   * - other
     - +44.8
     - ``g_region[0].u_region.cfg_addr_e2_q[6]$_SDFF_PP0_/QN``
     - ``g_region[0].u_region.accumulator_q[1][10]$_SDFF_PP0_/D``
     - 71.1
     - 77.6 ``remap3119 (OA21x2_ASAP7_75t_L)``
     - 2.0 ``_016912_``
     - 25.7
   * - other
     - +45.4
     - ``g_region[0].u_region.cfg_addr_e2_q[6]$_SDFF_PP0_/QN``
     - ``g_region[0].u_region.accumulator_q[1][17]$_SDFF_PP0_/D``
     - 71.1
     - 77.6 ``remap3119 (OA21x2_ASAP7_75t_L)``
     - 2.1 ``_016912_``
     - 25.5
   * - other
     - +46.2
     - ``g_region[0].u_region.cfg_addr_e2_q[6]$_SDFF_PP0_/QN``
     - ``g_region[0].u_region.accumulator_q[1][8]$_SDFF_PP0_/D``
     - 71.1
     - 77.6 ``remap3119 (OA21x2_ASAP7_75t_L)``
     - 1.3 ``_016912_``
     - 24.5
   * - other
     - +46.7
     - ``g_region[2].u_region.cfg_wdata_e2_q[4]$_DFFE_PP_/QN``
     - ``g_region[2].u_region.accumulator_q[1][0]$_SDFF_PP0_/D``
     - 65.3
     - 58.8 ``_053876_ (AND2x4_ASAP7_75t_L)``
     - 5.0 ``_012646_``
     - 27.9
   * - other
     - +46.8
     - ``g_region[0].u_region.cfg_addr_e2_q[6]$_SDFF_PP0_/QN``
     - ``g_region[0].u_region.accumulator_q[1][5]$_SDFF_PP0_/D``
     - 71.1
     - 77.6 ``remap3119 (OA21x2_ASAP7_75t_L)``
     - 1.2 ``_008183_``
     - 24.4
   * - other
     - +47.0
     - ``g_region[0].u_region.cfg_addr_e2_q[6]$_SDFF_PP0_/QN``
     - ``g_region[0].u_region.accumulator_q[1][7]$_SDFF_PP0_/D``
     - 71.1
     - 77.6 ``remap3119 (OA21x2_ASAP7_75t_L)``
     - 1.2 ``_008183_``
     - 24.4

.. list-table:: Root clock gate enables, func, SS
   :header-rows: 1
   :widths: 20 8 22 8 14 14 7 7

   * - Gate
     - Slack
     - Enable register
     - Clock-to-output
     - Largest cell
     - Largest wire
     - Setup
     - Skew
   * - ``g_region[0].u_gate_region.u_icg``
     - +606.9
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 71.0
     - 22.8 ``_051316_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_009937_``
     - 46.5
     - -165.4
   * - ``g_region[1].u_gate_region.u_icg``
     - +603.0
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 74.3
     - 23.1 ``_051315_ (INVx1_ASAP7_75t_L)``
     - 0.4 ``_006503_``
     - 46.5
     - -165.5
   * - ``g_region[2].u_gate_region.u_icg``
     - +605.9
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 79.0
     - 16.8 ``_051314_ (INVx1_ASAP7_75t_L)``
     - 0.7 ``_006504_``
     - 45.0
     - -165.6
   * - ``g_region[3].u_gate_region.u_icg``
     - +603.0
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 72.6
     - 24.4 ``_051313_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_009934_``
     - 46.9
     - -165.5
   * - ``u_gate_lanes.u_icg``
     - +649.9
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 69.4
     - 15.2 ``_051318_ (INVx1_ASAP7_75t_L)``
     - 0.1 ``_007913_``
     - 45.8
     - -132.6
   * - ``u_gate_rls.u_icg``
     - +652.7
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 77.7
     - 21.8 ``_051317_ (INVx1_ASAP7_75t_L)``
     - 0.4 ``_007905_``
     - 45.6
     - -114.6

.. list-table:: Equalizer and decision ports, func, SS (setup)
   :header-rows: 1
   :widths: 14 6 8 8 14 30 10

   * - Bus
     - Edge
     - Budget (ps)
     - Slack
     - Worst port
     - Register
     - In the block (ps)
   * - ``eq_sample``
     - rise
     - 375
     - +358.1
     - ``eq_sample[17]``
     - ``u_input.sample_e0_q[17]$_DFFE_PP_/D``
     - 117.0
   * - ``eq_sample``
     - fall
     - 375
     - +347.1
     - ``eq_sample[17]``
     - ``u_input.sample_e0_q[17]$_DFFE_PP_/D``
     - 133.7
   * - ``eq_valid``
     - rise
     - 375
     - +205.7
     - ``eq_valid``
     - ``u_input.sample_e0_q[33]$_DFFE_PP_/D``
     - 269.8
   * - ``eq_valid``
     - fall
     - 375
     - +181.6
     - ``eq_valid``
     - ``u_input.sample_e0_q[33]$_DFFE_PP_/D``
     - 299.5
   * - ``dec_decision``
     - rise
     - 425
     - +311.7
     - ``dec_decision[3]``
     - ``u_output.dec_decision_q[3]$_SDFFE_PP0P_/QN``
     - 149.5
   * - ``dec_decision``
     - fall
     - 425
     - +315.2
     - ``dec_decision[3]``
     - ``u_output.dec_decision_q[3]$_SDFFE_PP0P_/QN``
     - 146.0
   * - ``dec_sample``
     - rise
     - 425
     - +315.5
     - ``dec_sample[17]``
     - ``u_output.dec_sample_q[17]$_SDFFE_PP0P_/QN``
     - 144.3
   * - ``dec_sample``
     - fall
     - 425
     - +319.7
     - ``dec_sample[25]``
     - ``u_output.dec_sample_q[25]$_SDFFE_PP0P_/QN``
     - 139.2
   * - ``dec_valid``
     - rise
     - 425
     - +323.8
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 136.0
   * - ``dec_valid``
     - fall
     - 425
     - +325.9
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 133.9

.. list-table:: Setup endpoints by class, func, SS, and at a clock 5% faster (896.2 ps)
   :header-rows: 1
   :widths: 16 10 10 10 10 44

   * - Class
     - Endpoints
     - Under 44.8 ps
     - Worst slack
     - Worst at 5% faster
     - Worst endpoint
   * - region sums
     - 408
     - 0
     - +47.7
     - +2.9
     - ``g_region[3].u_region.region_sum_q[0][15]$_DFF_P_/D``
   * - lane sums and slicer
     - 1014
     - 0
     - +64.7
     - +19.8
     - ``g_lane[0].u_lane.corrected_q[8]$_DFF_P_/D``
   * - SRAM paths
     - 395
     - 0
     - +74.1
     - +29.3
     - ``g_region[3].u_region.u_sram.u_macro/addr_in[6]``
   * - ports
     - 249
     - 0
     - +181.6
     - +136.8
     - ``u_input.sample_e0_q[33]$_DFFE_PP_/D``
   * - crossings and resets
     - 2294
     - 0
     - +148.0
     - +103.2
     - ``g_region[2].u_region.blank_q[1]$_SDFFE_PP0P_/D``
   * - clock gate enables
     - 6
     - 0
     - +603.0
     - +558.2
     - ``g_region[3].u_gate_region.u_icg/ENA``
   * - other
     - 13429
     - 4
     - +42.7
     - -2.1
     - ``g_region[0].u_region.accumulator_q[1][1]$_SDFF_PP0_/D``

Worst hold slack, func at FF: +8.5 ps at ``g_region[3].u_region.buffer_q[2][43]$_DFFE_PP_/SI`` (ports).

.. list-table:: Worst 10 hold endpoints, func, FF
   :header-rows: 1
   :widths: 12 8 22 22 8 14 14 8

   * - Class
     - Slack
     - Startpoint
     - Endpoint
     - Clock-to-output
     - Largest cell
     - Largest wire
     - Hold
   * - ports
     - +8.5
     - ``scan_in[7]``
     - ``g_region[3].u_region.buffer_q[2][43]$_DFFE_PP_/SI``
     - -
     - 13.8 ``hold12774 (BUFx4_ASAP7_75t_L)``
     - 0.5 ``scan_in[7]``
     - 6.3
   * - other
     - +9.6
     - ``g_region[2].u_region.queue_q[3][7][2]$_DFFE_PP_/QN``
     - ``g_region[2].u_region.queue_q[3][6][3]$_DFFE_PP_/SI``
     - 31.9
     - -
     - 0.1 ``_001429_``
     - 6.1
   * - other
     - +9.7
     - ``g_region[3].u_region.window_history_q[4][8]$_DFF_P_/QN``
     - ``g_region[3].u_region.window_history_q[5][24]$_DFF_P_/SI``
     - 29.2
     - -
     - 0.1 ``_005716_``
     - 6.5
   * - other
     - +9.8
     - ``g_region[2].u_region.queue_q[3][7][0]$_DFFE_PP_/QN``
     - ``g_region[2].u_region.queue_q[2][6][2]$_DFFE_PP_/SI``
     - 32.2
     - -
     - 0.1 ``_001427_``
     - 6.1
   * - other
     - +10.0
     - ``g_region[2].u_region.queue_q[9][3][2]$_DFFE_PP_/QN``
     - ``g_region[2].u_region.queue_q[8][3][2]$_DFFE_PP_/SI``
     - 31.4
     - -
     - 0.1 ``_001565_``
     - 6.1
   * - other
     - +10.0
     - ``g_region[3].u_region.window_live_q[9]$_DFF_P_/QN``
     - ``g_region[3].u_region.window_live_q[8]$_DFF_P_/SI``
     - 30.0
     - -
     - 0.1 ``_005704_``
     - 6.5
   * - other
     - +10.1
     - ``g_region[1].u_region.gather_q[23]$_DFFE_PP_/QN``
     - ``g_region[1].u_region.gather_q[20]$_DFFE_PP_/SI``
     - 29.0
     - -
     - 0.0 ``_006967_``
     - 6.5
   * - other
     - +10.2
     - ``g_region[1].u_region.reliability_e10_q[12]$_DFFE_PP_/QN``
     - ``g_region[1].u_region.code_e10_q[8]$_DFFE_PP_/SI``
     - 29.5
     - -
     - 0.0 ``_006986_``
     - 6.2
   * - other
     - +10.2
     - ``u_input.sample_e1_q[40]$_DFFE_PP_/QN``
     - ``u_input.sample_e1_q[23]$_DFFE_PP_/SI``
     - 31.0
     - -
     - 0.2 ``_003592_``
     - 6.0
   * - other
     - +10.2
     - ``g_region[1].u_region.weighted_q[0][9]$_DFFE_PP_/QN``
     - ``g_region[1].u_region.triple_q[6][7]$_DFF_P_/SI``
     - 31.4
     - -
     - 0.1 ``_002845_``
     - 6.5

.. list-table:: Root clock gate enables, func, FF
   :header-rows: 1
   :widths: 20 8 22 8 14 14 7 7

   * - Gate
     - Slack
     - Enable register
     - Clock-to-output
     - Largest cell
     - Largest wire
     - Hold
     - Skew
   * - ``g_region[0].u_gate_region.u_icg``
     - +125.2
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 33.1
     - 7.6 ``_051316_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_009937_``
     - -10.4
     - 71.7
   * - ``g_region[1].u_gate_region.u_icg``
     - +126.9
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 34.4
     - 7.7 ``_051315_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_006503_``
     - -10.5
     - 71.9
   * - ``g_region[2].u_gate_region.u_icg``
     - +125.8
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 36.3
     - 5.1 ``_051314_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_006504_``
     - -9.9
     - 71.9
   * - ``g_region[3].u_gate_region.u_icg``
     - +126.8
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 33.7
     - 8.2 ``_051313_ (INVx1_ASAP7_75t_L)``
     - 0.2 ``_009934_``
     - -10.6
     - 71.8
   * - ``u_gate_lanes.u_icg``
     - +103.9
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 32.4
     - 4.8 ``_051318_ (INVx1_ASAP7_75t_L)``
     - 0.1 ``_007913_``
     - -9.5
     - 49.5
   * - ``u_gate_rls.u_icg``
     - +98.7
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 34.4
     - 8.8 ``_051317_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_007905_``
     - -9.5
     - 38.0

.. list-table:: Equalizer and decision ports, func, FF (hold)
   :header-rows: 1
   :widths: 14 6 8 8 14 30 10

   * - Bus
     - Edge
     - Budget (ps)
     - Slack
     - Worst port
     - Register
     - In the block (ps)
   * - ``eq_sample``
     - rise
     - 375
     - +30.9
     - ``eq_sample[29]``
     - ``u_input.sample_e0_q[29]$_DFFE_PP_/D``
     - 49.9
   * - ``eq_sample``
     - fall
     - 375
     - +20.2
     - ``eq_sample[29]``
     - ``u_input.sample_e0_q[29]$_DFFE_PP_/D``
     - 49.2
   * - ``eq_valid``
     - rise
     - 375
     - +23.6
     - ``eq_valid``
     - ``u_input.sample_e0_q[28]$_DFFE_PP_/D``
     - 52.7
   * - ``eq_valid``
     - fall
     - 375
     - +34.3
     - ``eq_valid``
     - ``u_input.sample_e0_q[28]$_DFFE_PP_/D``
     - 53.4
   * - ``dec_decision``
     - rise
     - 425
     - +31.6
     - ``dec_decision[1]``
     - ``u_output.dec_decision_q[1]$_SDFFE_PP0P_/QN``
     - 54.7
   * - ``dec_decision``
     - fall
     - 425
     - +32.0
     - ``dec_decision[1]``
     - ``u_output.dec_decision_q[1]$_SDFFE_PP0P_/QN``
     - 55.1
   * - ``dec_sample``
     - rise
     - 425
     - +31.0
     - ``dec_sample[56]``
     - ``u_output.dec_sample_q[56]$_SDFFE_PP0P_/QN``
     - 53.3
   * - ``dec_sample``
     - fall
     - 425
     - +31.4
     - ``dec_sample[56]``
     - ``u_output.dec_sample_q[56]$_SDFFE_PP0P_/QN``
     - 53.8
   * - ``dec_valid``
     - rise
     - 425
     - +36.8
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 59.8
   * - ``dec_valid``
     - fall
     - 425
     - +36.5
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 59.5

Worst setup slack, shift at SS: +179.3 ps at ``g_region[2].u_region.accumulator_q[4][18]$_SDFF_PP0_/D`` (crossings and resets).

.. list-table:: Scan chains, shift, SS (setup)
   :header-rows: 1
   :widths: 6 8 34 9 34 9

   * - Chain
     - Flops
     - First flop
     - From scan_in
     - Last flop
     - To scan_out
   * - 0
     - 977
     - ``g_region[2].u_region.gather_q[21]$_DFFE_PP_``
     - +6795.5
     - ``g_region[2].u_region.buffer_q[0][32]$_DFFE_PP_``
     - +6762.6
   * - 1
     - 978
     - ``g_region[2].u_region.buffer_q[0][33]$_DFFE_PP_``
     - +6787.8
     - ``g_region[2].u_region.window_history_q[5][1]$_DFF_P_``
     - +6767.1
   * - 2
     - 977
     - ``g_region[2].u_region.queue_q[1][6][3]$_DFFE_PP_``
     - +6805.9
     - ``g_region[2].u_region.queue_q[0][7][0]$_DFFE_PP_``
     - +6793.9
   * - 3
     - 978
     - ``g_region[2].u_region.queue_q[9][7][1]$_DFFE_PP_``
     - +6815.6
     - ``g_region[2].u_region.queue_q[8][3][3]$_DFFE_PP_``
     - +6805.1
   * - 4
     - 978
     - ``g_region[2].u_region.queue_q[9][2][2]$_DFFE_PP_``
     - +6809.5
     - ``g_region[3].u_region.accumulator_q[6][4]$_SDFF_PP0_``
     - +6797.0
   * - 5
     - 977
     - ``g_region[3].u_region.queue_q[0][7][2]$_DFFE_PP_``
     - +6792.3
     - ``g_region[3].u_region.queue_q[7][4][1]$_DFFE_PP_``
     - +6778.2
   * - 6
     - 978
     - ``g_region[3].u_region.queue_q[0][6][3]$_DFFE_PP_``
     - +6785.2
     - ``g_region[3].u_region.queue_q[9][3][1]$_DFFE_PP_``
     - +6772.0
   * - 7
     - 978
     - ``g_region[3].u_region.buffer_q[2][43]$_DFFE_PP_``
     - +6830.2
     - ``g_region[3].u_region.code_e10_q[1]$_DFFE_PP_``
     - +6754.5
   * - 8
     - 96
     - ``u_ring.fetch_data_q[14]$_DFFE_PP_``
     - +6774.3
     - ``u_ring.fetch_data_q[10]$_DFFE_PP_``
     - +6769.2

Worst hold slack, shift at FF: +8.5 ps at ``g_region[3].u_region.buffer_q[2][43]$_DFFE_PP_/SI`` (ports).

.. list-table:: Scan chains, shift, FF (hold)
   :header-rows: 1
   :widths: 6 8 34 9 34 9

   * - Chain
     - Flops
     - First flop
     - From scan_in
     - Last flop
     - To scan_out
   * - 0
     - 977
     - ``g_region[2].u_region.gather_q[21]$_DFFE_PP_``
     - +23.7
     - ``g_region[2].u_region.buffer_q[0][32]$_DFFE_PP_``
     - +66.1
   * - 1
     - 978
     - ``g_region[2].u_region.buffer_q[0][33]$_DFFE_PP_``
     - +26.7
     - ``g_region[2].u_region.window_history_q[5][1]$_DFF_P_``
     - +64.1
   * - 2
     - 977
     - ``g_region[2].u_region.queue_q[1][6][3]$_DFFE_PP_``
     - +18.1
     - ``g_region[2].u_region.queue_q[0][7][0]$_DFFE_PP_``
     - +51.2
   * - 3
     - 978
     - ``g_region[2].u_region.queue_q[9][7][1]$_DFFE_PP_``
     - +13.9
     - ``g_region[2].u_region.queue_q[8][3][3]$_DFFE_PP_``
     - +45.7
   * - 4
     - 978
     - ``g_region[2].u_region.queue_q[9][2][2]$_DFFE_PP_``
     - +16.9
     - ``g_region[3].u_region.accumulator_q[6][4]$_SDFF_PP0_``
     - +44.7
   * - 5
     - 977
     - ``g_region[3].u_region.queue_q[0][7][2]$_DFFE_PP_``
     - +17.3
     - ``g_region[3].u_region.queue_q[7][4][1]$_DFFE_PP_``
     - +52.2
   * - 6
     - 978
     - ``g_region[3].u_region.queue_q[0][6][3]$_DFFE_PP_``
     - +20.5
     - ``g_region[3].u_region.queue_q[9][3][1]$_DFFE_PP_``
     - +55.3
   * - 7
     - 978
     - ``g_region[3].u_region.buffer_q[2][43]$_DFFE_PP_``
     - +8.5
     - ``g_region[3].u_region.code_e10_q[1]$_DFFE_PP_``
     - +64.3
   * - 8
     - 96
     - ``u_ring.fetch_data_q[14]$_DFFE_PP_``
     - +47.6
     - ``u_ring.fetch_data_q[10]$_DFFE_PP_``
     - +80.2

Reading
-------

- Setup is held by two kinds of path. The worst ten endpoints are the LMS
  accumulators of region 0 written from the ring (from the region's ring
  write address ``cfg_addr_e2_q`` through the address decode into the
  accumulator's load), at +42.7 to +47.0 ps, and the region sums, from the
  coefficient multiples through the product selection, the full-adder tree
  and the final adder, at +47.7 ps. Both are logic, with a few ps in wires.
  On layout 8 the region sums came first (+32.0 ps); the spare cells and
  the routing reserve moved the placement, and both kinds now lie within
  5 ps of each other.
- The lanes keep +64.7 ps and the SRAM address +74.1 ps (an estimate, as
  the SRAM has a typical view only).
- The worst hold endpoint is the first flop of scan chain 7, from
  ``scan_in[7]`` (+8.5 ps in both modes). Then come scan links inside the
  regions, a flop output straight into the next SI pin, at +9.6 ps and up.
- The root gates are clocked at the root of their branch and their enable
  registers at the leaves, so the enables lose about 165 ps of skew in
  setup and still keep at least +603.0 ps. In hold the same skew helps and
  every enable keeps at least +98.7 ps.
- Every port path keeps at least +181.6 ps of setup against its budget
  (``eq_valid``, falling) and +20.2 ps of hold (``eq_sample``, falling).
  The scan ports keep thousands of ps of setup at the 10 ns shift clock, at
  least +8.5 ps of hold into the first flops and +44.7 ps out of the last.

A clock 5% faster
-----------------

At 1.116 GHz the period would be 896.2 ps, 44.8 ps less. Four setup
endpoints would then fail, all LMS accumulators of region 0 written from
the ring address, the worst by 2.1 ps. The region sums would keep 2.9 ps,
the lanes 19.8 ps and the SRAM address 29.3 ps (estimate), and the ports,
crossings and clock gates far more. Hold does not depend on the period.

The first change we would try is to free SLVT for the setup repair of the
layout and rebuild at 896 ps. Every cell is LVT now, against an SLVT limit
of 28%, and on layout 8 swapping the 91 LVT cells of its seven failing paths
for their SLVT twins, in memory and with no placement change, raised all
seven above 44.8 ps. The accumulator path would next gain from a register
stage that decodes the ring write address into a load enable per tap one
group ahead, which the group-boundary rule of ring writes allows. Nothing
was changed in the design.

Rerunning on a new layout
-------------------------

After a rebuild, ``make timing-record`` times the new ``6_final`` files,
and its excerpt replaces the one above. The first line of the excerpt names
the commit whose files the stamps of the synthesis and layout stages hold.
``TIMING_DB`` and ``TIMING_SPEF`` point the target at another layout. The
script stops with an error when a file is missing, when a driven net has no
parasitics, when a section finds no path, when no root gate or the wrong
number of them is found, and when a chain cannot be traced.
``make timing-record-case`` shows two refusals: the routed layout with a
SPEF that holds only the ``core_rst_n`` net
(``tests/cases/timing_record_one_net.spef``), and a database that does not
exist::

  one net: refused as expected: Error: timing_record.tcl, 86 54996 driven nets have no parasitics in tests/cases/timing_record_one_net.spef (first: core_clk {eq_sample[0]} {eq_sample[10]})
  no database: refused as expected: Error: timing_record.tcl, 22 missing file: build/timing_record/case/absent.odb

Not checked
-----------

- The gap to sign-off was not traced into its extraction.
- Crosstalk is not modelled in this record.
- The faster clock was not run through the flow. Its estimate keeps the port
  budgets (375 and 425 ps) and the clock uncertainty as they are, and charges
  the full 44.8 ps to every endpoint, including those of the ring clock.
- The class rule reads names only. A path that starts in one class and ends
  in another is put in the first class that matches.
