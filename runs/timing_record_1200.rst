Timing record of the 1.2 GHz grade
==================================

This is the timing record of layout 1200-2 of the runs table, the layout of
the 1.2 GHz grade (core clock 833 ps), made by ``make timing-record
GRADE=1200`` in the same way as that of the 1.0625 GHz grade
(``timing_record.rst``): four router sessions, one for each mode and
corner, with propagated clocks and the flow's extracted parasitics. The
excerpt below is ``build/dfe_1200/timing_record/excerpt.rst`` as the target
wrote it. The class rules are those of ``timing_record.rst``, with LMS
accumulators and ring writes as a class of their own.

Agreement with sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - This record
     - Sign-off (``grade_1200.rst``)
     - Difference
   * - Setup, func at SS
     - +23.7 ps
     - +31.9 ps
     - 8.2 ps
   * - Setup, shift at SS
     - +182.8 ps
     - +196.8 ps
     - 14.0 ps
   * - Hold, func and shift at FF
     - +9.1 ps
     - +8.9 ps
     - 0.2 ps

Both name ``g_region[2].u_region.region_sum_q[2][16]`` from ``triple_q[0][4]``
as the worst setup endpoint in func, and ``core_rst_n`` into
``g_region[3].u_region.accumulator_q[2][18]`` in shift. As at 1.0625 GHz, our setup figures are the lower ones.

The root clock gate enables have +494.5 ps or more at 833 ps, against
+603.0 ps at 941 ps, with the enable registers beside the gates. At a clock
5% faster than the grade (793 ps) the region sums, the LMS accumulators and
the SRAM addresses would fail by up to 16.0 ps.

Excerpt
-------

Layout build/dfe_1200/flow/6_final.odb, written 2026-12-23 13:02 UTC, with build/dfe_1200/flow/6_final.spef.
Layout of commit ee23ba4: the stamps of every synthesis and layout stage hold its files (checked at ee23ba4).

Worst setup slack, func at SS: +23.7 ps at ``g_region[2].u_region.region_sum_q[2][16]$_DFF_P_/D`` (region sums).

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
     - +23.7
     - ``g_region[2].u_region.triple_q[0][4]$_DFF_P_/QN``
     - ``g_region[2].u_region.region_sum_q[2][16]$_DFF_P_/D``
     - 89.5
     - 50.7 ``remap15155 (XOR2x2_ASAP7_75t_L)``
     - 1.6 ``_005220_``
     - 25.5
   * - region sums
     - +27.3
     - ``g_region[3].u_region.coef_q[2][0]$_DFF_P_/QN``
     - ``g_region[3].u_region.region_sum_q[1][12]$_DFF_P_/D``
     - 89.7
     - 47.1 ``_083198_ (FAx1_ASAP7_75t_L)``
     - 1.5 ``_044113_``
     - 24.2
   * - LMS and ring writes
     - +24.9
     - ``g_region[2].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.accumulator_q[3][17]$_SDFF_PP0_/D``
     - 83.5
     - 62.7 ``_076940_ (AO32x1_ASAP7_75t_L)``
     - 1.8 ``_020257_``
     - 20.3
   * - LMS and ring writes
     - +25.1
     - ``g_region[2].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.accumulator_q[3][15]$_SDFF_PP0_/D``
     - 83.5
     - 62.7 ``_076940_ (AO32x1_ASAP7_75t_L)``
     - 1.8 ``_020257_``
     - 20.3
   * - LMS and ring writes
     - +28.8
     - ``g_region[2].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.accumulator_q[3][14]$_SDFF_PP0_/D``
     - 83.5
     - 62.7 ``_076940_ (AO32x1_ASAP7_75t_L)``
     - 1.8 ``_020257_``
     - 19.8
   * - LMS and ring writes
     - +28.9
     - ``g_region[2].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.accumulator_q[3][9]$_SDFF_PP0_/D``
     - 83.5
     - 62.7 ``_076940_ (AO32x1_ASAP7_75t_L)``
     - 1.8 ``_020257_``
     - 19.7
   * - SRAM paths
     - +24.6
     - ``g_region[1].u_region.cfg_addr_e2_q[7]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.u_sram.u_macro/addr_in[2]``
     - 77.0
     - 52.1 ``_083331_ (NAND2x1_ASAP7_75t_L)``
     - 2.6 ``_008667_``
     - 50.0
   * - SRAM paths
     - +25.3
     - ``g_region[1].u_region.cfg_addr_e2_q[7]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.u_sram.u_macro/addr_in[5]``
     - 77.0
     - 52.1 ``_083331_ (NAND2x1_ASAP7_75t_L)``
     - 2.6 ``_008667_``
     - 50.0
   * - SRAM paths
     - +26.9
     - ``g_region[1].u_region.cfg_addr_e2_q[7]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.u_sram.u_macro/addr_in[3]``
     - 77.0
     - 52.1 ``_083331_ (NAND2x1_ASAP7_75t_L)``
     - 2.6 ``_008667_``
     - 50.0
   * - SRAM paths
     - +28.1
     - ``g_region[0].u_region.base_row_q[1]$_SDFFE_PP0P_/QN``
     - ``g_region[0].u_region.u_sram.u_macro/addr_in[4]``
     - 75.4
     - 42.2 ``_090618_ (NAND2x1_ASAP7_75t_L)``
     - 1.5 ``_050390_``
     - 50.0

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
     - +499.6
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 70.5
     - 23.7 ``_057474_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_013633_``
     - 47.4
     - -163.3
   * - ``g_region[1].u_gate_region.u_icg``
     - +498.9
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 72.0
     - 23.0 ``_058493_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_014810_``
     - 47.1
     - -163.5
   * - ``g_region[2].u_gate_region.u_icg``
     - +494.5
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 75.2
     - 23.7 ``_059707_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_016084_``
     - 47.2
     - -163.8
   * - ``g_region[3].u_gate_region.u_icg``
     - +495.6
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 77.1
     - 21.2 ``_060397_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_006505_``
     - 46.5
     - -164.2
   * - ``u_gate_lanes.u_icg``
     - +536.3
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 70.0
     - 16.6 ``_061361_ (INVx1_ASAP7_75t_L)``
     - 0.2 ``_007913_``
     - 44.7
     - -137.2
   * - ``u_gate_rls.u_icg``
     - +541.0
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 76.0
     - 23.1 ``_057477_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_007905_``
     - 46.3
     - -118.0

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
     - +258.8
     - ``eq_sample[37]``
     - ``u_input.sample_e0_q[37]$_DFFE_PP_/D``
     - 110.6
   * - ``eq_sample``
     - fall
     - 375
     - +249.2
     - ``eq_sample[37]``
     - ``u_input.sample_e0_q[37]$_DFFE_PP_/D``
     - 127.0
   * - ``eq_valid``
     - rise
     - 375
     - +167.0
     - ``eq_valid``
     - ``u_input.sample_e0_q[59]$_DFFE_PP_/D``
     - 207.2
   * - ``eq_valid``
     - fall
     - 375
     - +162.5
     - ``eq_valid``
     - ``u_input.sample_e0_q[59]$_DFFE_PP_/D``
     - 206.3
   * - ``dec_decision``
     - rise
     - 425
     - +212.9
     - ``dec_decision[7]``
     - ``u_output.dec_decision_q[7]$_SDFFE_PP0P_/QN``
     - 137.3
   * - ``dec_decision``
     - fall
     - 425
     - +217.1
     - ``dec_decision[7]``
     - ``u_output.dec_decision_q[7]$_SDFFE_PP0P_/QN``
     - 133.1
   * - ``dec_sample``
     - rise
     - 425
     - +207.0
     - ``dec_sample[20]``
     - ``u_output.dec_sample_q[20]$_SDFFE_PP0P_/QN``
     - 143.6
   * - ``dec_sample``
     - fall
     - 425
     - +212.0
     - ``dec_sample[20]``
     - ``u_output.dec_sample_q[20]$_SDFFE_PP0P_/QN``
     - 138.6
   * - ``dec_valid``
     - rise
     - 425
     - +236.7
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 114.1
   * - ``dec_valid``
     - fall
     - 425
     - +238.6
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 112.2

.. list-table:: Setup endpoints by class, func, SS, and at a clock 5% faster (793.3 ps)
   :header-rows: 1
   :widths: 16 10 10 10 10 44

   * - Class
     - Endpoints
     - Under 39.7 ps
     - Worst slack
     - Worst at 5% faster
     - Worst endpoint
   * - region sums
     - 408
     - 16
     - +23.7
     - -16.0
     - ``g_region[2].u_region.region_sum_q[2][16]$_DFF_P_/D``
   * - LMS and ring writes
     - 1920
     - 36
     - +24.9
     - -14.8
     - ``g_region[2].u_region.accumulator_q[3][17]$_SDFF_PP0_/D``
   * - lane sums and slicer
     - 1014
     - 0
     - +52.6
     - +12.9
     - ``g_lane[2].u_lane.sum_q[17]$_DFF_P_/D``
   * - SRAM paths
     - 522
     - 8
     - +24.6
     - -15.1
     - ``g_region[1].u_region.u_sram.u_macro/addr_in[2]``
   * - ports
     - 249
     - 0
     - +162.5
     - +122.8
     - ``u_input.sample_e0_q[59]$_DFFE_PP_/D``
   * - crossings and resets
     - 2249
     - 0
     - +176.2
     - +136.5
     - ``g_region[2].u_region.read_data_q[2]$_SDFF_PP0_/D``
   * - clock gate enables
     - 6
     - 0
     - +494.5
     - +454.9
     - ``g_region[2].u_gate_region.u_icg/ENA``
   * - other
     - 11427
     - 1
     - +37.2
     - -2.5
     - ``g_region[2].u_region.weighted_q[2][13]$_DFFE_PP_/D``

Worst hold slack, func at FF: +9.1 ps at ``g_region[0].u_region.accumulator_q[6][2]$_SDFF_PP0_/SI`` (other).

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
   * - other
     - +9.1
     - ``g_region[0].u_region.accumulator_q[5][3]$_SDFF_PP0_/QN``
     - ``g_region[0].u_region.accumulator_q[6][2]$_SDFF_PP0_/SI``
     - 31.2
     - -
     - 0.1 ``_000714_``
     - 6.3
   * - other
     - +9.4
     - ``g_region[1].u_region.queue_q[0][7][0]$_DFFE_PP_/QN``
     - ``g_region[1].u_region.queue_q[2][7][0]$_DFFE_PP_/SI``
     - 32.4
     - -
     - 0.1 ``_001781_``
     - 5.9
   * - other
     - +9.4
     - ``g_region[1].u_region.reliability_e10_q[8]$_DFFE_PP_/QN``
     - ``g_region[1].u_region.gather_q[16]$_DFFE_PP_/SI``
     - 29.1
     - -
     - 0.1 ``_006982_``
     - 6.4
   * - other
     - +9.5
     - ``u_input.sample_e1_q[8]$_DFFE_PP_/QN``
     - ``u_input.sample_e1_q[39]$_DFFE_PP_/SI``
     - 30.0
     - -
     - 0.1 ``_003560_``
     - 6.4
   * - other
     - +9.6
     - ``g_region[0].u_region.retarget_quotient_q[1]$_DFFE_PP_/QN``
     - ``g_region[0].u_region.retarget_position_q[12]$_DFFE_PP_/SI``
     - 30.7
     - -
     - 0.2 ``_006424_``
     - 6.3
   * - other
     - +9.7
     - ``g_region[3].u_region.weighted_q[1][13]$_DFFE_PP_/QN``
     - ``g_region[3].u_region.weighted_q[3][15]$_DFFE_PP_/SI``
     - 29.8
     - -
     - 0.1 ``_002705_``
     - 6.8
   * - other
     - +9.7
     - ``g_region[2].u_region.code_e10_q[11]$_DFFE_PP_/QN``
     - ``g_region[2].u_region.reliability_e10_q[9]$_DFFE_PP_/SI``
     - 29.8
     - -
     - 0.1 ``_006585_``
     - 6.4
   * - other
     - +10.0
     - ``g_region[3].u_region.accumulator_q[5][6]$_SDFF_PP0_/QN``
     - ``g_region[3].u_region.accumulator_q[6][1]$_SDFF_PP0_/SI``
     - 31.5
     - -
     - 0.3 ``_000204_``
     - 6.2
   * - other
     - +10.0
     - ``g_region[2].u_region.gather_q[6]$_DFFE_PP_/QN``
     - ``g_region[2].u_region.code_e10_q[5]$_DFFE_PP_/SI``
     - 31.4
     - -
     - 0.2 ``_006826_``
     - 5.8
   * - other
     - +10.0
     - ``g_lane[1].u_lane.sample_delay_q[45]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.sample_delay_q[44]$_DFF_P_/SI``
     - 30.9
     - -
     - 0.1 ``_003217_``
     - 6.1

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
     - +119.6
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 32.8
     - 8.0 ``_057474_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_013633_``
     - -10.3
     - 66.7
   * - ``g_region[1].u_gate_region.u_icg``
     - +119.8
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 33.3
     - 7.7 ``_058493_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_014810_``
     - -10.2
     - 66.8
   * - ``g_region[2].u_gate_region.u_icg``
     - +121.9
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 34.7
     - 8.0 ``_059707_ (INVx1_ASAP7_75t_L)``
     - 0.2 ``_016084_``
     - -10.3
     - 67.2
   * - ``g_region[3].u_gate_region.u_icg``
     - +121.9
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 35.5
     - 6.9 ``_060397_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_006505_``
     - -10.1
     - 67.7
   * - ``u_gate_lanes.u_icg``
     - +97.9
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 31.0
     - 6.7 ``_061361_ (INVx1_ASAP7_75t_L)``
     - 0.1 ``_007913_``
     - -9.8
     - 49.0
   * - ``u_gate_rls.u_icg``
     - +91.2
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 33.4
     - 9.3 ``_057477_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_007905_``
     - -10.2
     - 36.5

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
     - +28.2
     - ``eq_sample[42]``
     - ``u_input.sample_e0_q[42]$_DFFE_PP_/D``
     - 42.1
   * - ``eq_sample``
     - fall
     - 375
     - +16.7
     - ``eq_sample[42]``
     - ``u_input.sample_e0_q[42]$_DFFE_PP_/D``
     - 41.1
   * - ``eq_valid``
     - rise
     - 375
     - +31.4
     - ``eq_valid``
     - ``u_input.sample_e0_q[12]$_DFFE_PP_/D``
     - 45.6
   * - ``eq_valid``
     - fall
     - 375
     - +21.2
     - ``eq_valid``
     - ``u_input.sample_e0_q[12]$_DFFE_PP_/D``
     - 45.9
   * - ``dec_decision``
     - rise
     - 425
     - +30.7
     - ``dec_decision[6]``
     - ``u_output.dec_decision_q[6]$_SDFFE_PP0P_/QN``
     - 54.0
   * - ``dec_decision``
     - fall
     - 425
     - +30.9
     - ``dec_decision[6]``
     - ``u_output.dec_decision_q[6]$_SDFFE_PP0P_/QN``
     - 54.2
   * - ``dec_sample``
     - rise
     - 425
     - +30.0
     - ``dec_sample[54]``
     - ``u_output.dec_sample_q[54]$_SDFFE_PP0P_/QN``
     - 52.9
   * - ``dec_sample``
     - fall
     - 425
     - +30.4
     - ``dec_sample[54]``
     - ``u_output.dec_sample_q[54]$_SDFFE_PP0P_/QN``
     - 53.2
   * - ``dec_valid``
     - rise
     - 425
     - +28.4
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 50.5
   * - ``dec_valid``
     - fall
     - 425
     - +28.9
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 51.1

Worst setup slack, shift at SS: +182.8 ps at ``g_region[3].u_region.accumulator_q[2][18]$_SDFF_PP0_/D`` (crossings and resets).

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
     - ``g_region[2].u_region.rows_written_q[0]$_SDFFE_PP0P_``
     - +6785.0
     - ``g_region[2].u_region.buffer_q[0][2]$_DFFE_PP_``
     - +6760.5
   * - 1
     - 978
     - ``g_region[2].u_region.buffer_q[0][12]$_DFFE_PP_``
     - +6797.7
     - ``g_region[2].u_region.window_history_q[5][0]$_DFF_P_``
     - +6778.4
   * - 2
     - 977
     - ``g_region[2].u_region.queue_q[0][7][1]$_DFFE_PP_``
     - +6789.7
     - ``g_region[2].u_region.queue_q[6][7][1]$_DFFE_PP_``
     - +6774.2
   * - 3
     - 978
     - ``g_region[2].u_region.queue_q[9][2][0]$_DFFE_PP_``
     - +6816.3
     - ``g_region[2].u_region.queue_q[8][6][0]$_DFFE_PP_``
     - +6796.3
   * - 4
     - 978
     - ``g_region[2].u_region.queue_q[9][6][0]$_DFFE_PP_``
     - +6804.0
     - ``g_region[3].u_region.coef_q[5][5]$_DFF_P_``
     - +6793.2
   * - 5
     - 977
     - ``g_region[3].u_region.triple_q[5][3]$_DFF_P_``
     - +6800.5
     - ``g_region[3].u_region.buffer_q[0][1]$_DFFE_PP_``
     - +6796.6
   * - 6
     - 978
     - ``g_region[3].u_region.buffer_q[0][16]$_DFFE_PP_``
     - +6796.1
     - ``g_region[3].u_region.buffer_q[0][17]$_DFFE_PP_``
     - +6773.8
   * - 7
     - 978
     - ``g_region[3].u_region.buffer_q[2][17]$_DFFE_PP_``
     - +6801.7
     - ``g_region[3].u_region.queue_q[0][0][2]$_DFFE_PP_``
     - +6761.1
   * - 8
     - 96
     - ``u_ring.fetch_data_q[5]$_DFFE_PP_``
     - +6770.1
     - ``u_ring.fetch_data_q[11]$_DFFE_PP_``
     - +6780.9

Worst hold slack, shift at FF: +9.1 ps at ``g_region[0].u_region.accumulator_q[6][2]$_SDFF_PP0_/SI`` (other).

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
     - ``g_region[2].u_region.rows_written_q[0]$_SDFFE_PP0P_``
     - +28.8
     - ``g_region[2].u_region.buffer_q[0][2]$_DFFE_PP_``
     - +66.8
   * - 1
     - 978
     - ``g_region[2].u_region.buffer_q[0][12]$_DFFE_PP_``
     - +22.6
     - ``g_region[2].u_region.window_history_q[5][0]$_DFF_P_``
     - +60.8
   * - 2
     - 977
     - ``g_region[2].u_region.queue_q[0][7][1]$_DFFE_PP_``
     - +25.3
     - ``g_region[2].u_region.queue_q[6][7][1]$_DFFE_PP_``
     - +59.6
   * - 3
     - 978
     - ``g_region[2].u_region.queue_q[9][2][0]$_DFFE_PP_``
     - +16.6
     - ``g_region[2].u_region.queue_q[8][6][0]$_DFFE_PP_``
     - +48.7
   * - 4
     - 978
     - ``g_region[2].u_region.queue_q[9][6][0]$_DFFE_PP_``
     - +19.6
     - ``g_region[3].u_region.coef_q[5][5]$_DFF_P_``
     - +45.9
   * - 5
     - 977
     - ``g_region[3].u_region.triple_q[5][3]$_DFF_P_``
     - +13.9
     - ``g_region[3].u_region.buffer_q[0][1]$_DFFE_PP_``
     - +44.1
   * - 6
     - 978
     - ``g_region[3].u_region.buffer_q[0][16]$_DFFE_PP_``
     - +14.8
     - ``g_region[3].u_region.buffer_q[0][17]$_DFFE_PP_``
     - +54.2
   * - 7
     - 978
     - ``g_region[3].u_region.buffer_q[2][17]$_DFFE_PP_``
     - +18.7
     - ``g_region[3].u_region.queue_q[0][0][2]$_DFFE_PP_``
     - +59.8
   * - 8
     - 96
     - ``u_ring.fetch_data_q[5]$_DFFE_PP_``
     - +50.8
     - ``u_ring.fetch_data_q[11]$_DFFE_PP_``
     - +74.0

