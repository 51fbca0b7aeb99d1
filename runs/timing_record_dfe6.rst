Timing record of the six-region derivative
==========================================

This is the timing record of layout dfe6-5 of the runs table, the layout
of the six-region derivative ``dfe6`` at 941 ps with the leaf clock gates of
release 1.3, made by ``make
timing-record MACRO=dfe6`` in the same way as that of ``dfe``
(``timing_record.rst``): four router sessions, one for each mode and
corner, with propagated clocks and the flow's extracted parasitics. The
excerpt below is ``build/dfe6/timing_record/excerpt.rst`` as the target
wrote it, and the class rules are those of ``timing_record_1200.rst``.

Agreement with sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - This record
     - Sign-off (release 1.3)
     - Difference
   * - Setup, func at SS
     - +44.3 ps
     - +52.1 ps
     - 7.8 ps
   * - Setup, shift at SS
     - +168.4 ps
     - +176.1 ps
     - 7.7 ps
   * - Hold, func and shift at FF
     - +8.2 ps
     - +7.9 ps
     - 0.3 ps

Both name ``g_region[3].u_region.region_sum_q[1][12]`` as the worst setup
endpoint in func, and ``core_rst_n`` into an accumulator of region 1 in
shift (``accumulator_q[4][17]`` here, ``[4][15]`` in sign-off). As for both
grades of ``dfe``, our setup figures are the lower ones.

The eight root gates have +571.6 ps or more at SS (+595.7 ps in release
1.2). The 174 leaf gates have +53.5 ps or more at SS, the worst being the
tap-copy compare of ``g_coef[*]``, and +52.9 ps or more at FF. At a clock 5%
faster every class but the region sums (-0.5 ps) would still close.

Excerpt
-------

Layout build/dfe6/flow/6_final.odb, written 2026-12-23 23:39 UTC, with build/dfe6/flow/6_final.spef.
Layout of commit 74504c3: the stamps of every synthesis and layout stage hold its files (checked at 1522168).

Worst setup slack, func at SS: +44.3 ps at ``g_region[3].u_region.region_sum_q[1][12]$_DFF_P_/D`` (region sums).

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
     - +44.3
     - ``g_region[3].u_region.plus_three_q[8]$_DFF_P_/QN``
     - ``g_region[3].u_region.region_sum_q[1][12]$_DFF_P_/D``
     - 64.0
     - 71.2 ``_116253_ (FAx1_ASAP7_75t_L)``
     - 2.6 ``_070221_``
     - 25.4
   * - region sums
     - +48.9
     - ``g_region[5].u_region.g_coef[4].triple_q[6]$_SDFF_PP0_/QN``
     - ``g_region[5].u_region.region_sum_q[1][15]$_DFF_P_/D``
     - 100.1
     - 65.6 ``_107532_ (FAx1_ASAP7_75t_L)``
     - 1.9 ``_069909_``
     - 23.6
   * - region sums
     - +50.0
     - ``g_region[5].u_region.plus_one_q[6]$_DFF_P_/QN``
     - ``g_region[5].u_region.region_sum_q[0][15]$_DFF_P_/D``
     - 64.1
     - 57.8 ``rebuffer2109 (BUFx2_ASAP7_75t_L)``
     - 3.2 ``net2109``
     - 17.8
   * - region sums
     - +50.2
     - ``g_region[5].u_region.g_coef[4].triple_q[6]$_SDFF_PP0_/QN``
     - ``g_region[5].u_region.region_sum_q[1][8]$_DFF_P_/D``
     - 100.1
     - 65.6 ``_107532_ (FAx1_ASAP7_75t_L)``
     - 1.3 ``_069909_``
     - 25.7
   * - region sums
     - +51.5
     - ``g_region[1].u_region.plus_three_q[9]$_DFF_P_/QN``
     - ``g_region[1].u_region.region_sum_q[2][9]$_DFF_P_/D``
     - 95.0
     - 68.0 ``_121438_ (OA332x2_ASAP7_75t_L)``
     - 4.3 ``_006463_``
     - 17.4
   * - region sums
     - +52.0
     - ``g_region[5].u_region.g_coef[1].triple_q[0]$_SDFF_PP0_/QN``
     - ``g_region[5].u_region.region_sum_q[5][12]$_DFF_P_/D``
     - 112.6
     - 81.8 ``_097845_ (FAx1_ASAP7_75t_L)``
     - 1.1 ``_061838_``
     - 24.0
   * - LMS and ring writes
     - +45.5
     - ``g_region[1].u_region.cfg_wdata_e2_q[3]$_DFFE_PP_/QN``
     - ``g_region[1].u_region.accumulator_q[2][14]$_SDFF_PP0_/D``
     - 92.3
     - 63.2 ``remap13612 (AND5x1_ASAP7_75t_L)``
     - 2.1 ``net3248``
     - 23.5
   * - SRAM paths
     - +46.2
     - ``g_region[2].u_region.cfg_addr_e2_q[7]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.u_sram.u_macro/addr_in[1]``
     - 68.1
     - 59.3 ``_116878_ (AO332x2_ASAP7_75t_L)``
     - 3.0 ``_063657_``
     - 50.0
   * - SRAM paths
     - +51.8
     - ``g_region[2].u_region.cfg_addr_e2_q[7]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.u_sram.u_macro/addr_in[2]``
     - 68.1
     - 70.0 ``_116869_ (AO221x1_ASAP7_75t_L)``
     - 3.3 ``_064077_``
     - 50.0
   * - other
     - +48.5
     - ``g_region[5].u_region.accumulator_q[1][19]$_SDFF_PP0_/QN``
     - ``g_region[5].u_region.weighted_q[2][14]$_DFF_P_/D``
     - 108.5
     - 65.4 ``_072317_ (INVx2_ASAP7_75t_L)``
     - 4.7 ``_013917_``
     - 16.0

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
     - +576.9
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 79.4
     - 17.0 ``_082971_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_009370_``
     - 45.2
     - -193.7
   * - ``g_region[1].u_gate_region.u_icg``
     - +576.7
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 81.2
     - 16.0 ``_083056_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_009371_``
     - 45.0
     - -193.6
   * - ``g_region[2].u_gate_region.u_icg``
     - +575.2
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 82.5
     - 15.7 ``_083147_ (INVx1_ASAP7_75t_L)``
     - 0.8 ``_009372_``
     - 45.0
     - -193.8
   * - ``g_region[3].u_gate_region.u_icg``
     - +574.1
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 81.9
     - 17.1 ``_083241_ (INVx1_ASAP7_75t_L)``
     - 0.8 ``_009373_``
     - 45.3
     - -193.8
   * - ``g_region[4].u_gate_region.u_icg``
     - +571.6
     - ``u_input.enable_region_q[4]$_SDFF_PP1_/QN``
     - 84.5
     - 16.6 ``_083319_ (INVx1_ASAP7_75t_L)``
     - 1.3 ``_009374_``
     - 45.2
     - -193.8
   * - ``g_region[5].u_gate_region.u_icg``
     - +572.9
     - ``u_input.enable_region_q[5]$_SDFF_PP1_/QN``
     - 80.4
     - 19.4 ``_083414_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_009375_``
     - 45.8
     - -193.8
   * - ``u_gate_lanes.u_icg``
     - +637.5
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 71.8
     - 15.5 ``_078244_ (INVx1_ASAP7_75t_L)``
     - 0.2 ``_011256_``
     - 44.6
     - -143.3
   * - ``u_gate_rls.u_icg``
     - +597.3
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 82.4
     - 16.0 ``_082547_ (INVx1_ASAP7_75t_L)``
     - 0.8 ``_011238_``
     - 44.9
     - -171.5

Worst leaf clock gate enable, func at SS: +53.5 ps.

.. list-table:: Leaf clock gate enables, func, SS
   :header-rows: 1
   :widths: 30 6 8 22 22 7

   * - Family
     - Gates
     - Slack
     - Worst gate
     - Enable register
     - Skew
   * - ``g_region[*].u_region.g_buffer[*].u_gate.u_icg``
     - 18
     - +610.2
     - ``g_region[5].u_region.g_buffer[0].u_gate.u_icg/ENA``
     - ``g_region[5].u_region.read_slot_q[0]$_DFFE_PP_/QN``
     - -94.6
   * - ``g_region[*].u_region.g_coef[*].u_gate.u_icg``
     - 48
     - +53.5
     - ``g_region[4].u_region.g_coef[4].u_gate.u_icg/ENA``
     - ``g_region[4].u_region.accumulator_q[4][10]$_SDFF_PP0_/QN``
     - -78.2
   * - ``g_region[*].u_region.g_queue[*].u_gate.u_icg``
     - 60
     - +603.8
     - ``g_region[1].u_region.g_queue[2].u_gate.u_icg/ENA``
     - ``g_region[1].u_region.lane_valid_e10_q$_SDFF_PP0_/QN``
     - -70.5
   * - ``g_region[*].u_region.u_gate_gather.u_icg``
     - 6
     - +540.0
     - ``g_region[3].u_region.u_gate_gather.u_icg/ENA``
     - ``g_region[3].u_region.lane_valid_e10_q$_SDFF_PP0_/QN``
     - -76.9
   * - ``g_region[*].u_region.u_gate_measure.u_icg``
     - 6
     - +684.6
     - ``g_region[5].u_region.u_gate_measure.u_icg/ENA``
     - ``g_region[5].u_region.visit_e4_q$_SDFF_PP0_/QN``
     - -63.8
   * - ``g_region[*].u_region.u_gate_retarget_position.u_icg``
     - 6
     - +516.3
     - ``g_region[1].u_region.u_gate_retarget_position.u_icg/ENA``
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - -52.3
   * - ``g_region[*].u_region.u_gate_retarget_quotient.u_icg``
     - 6
     - +700.2
     - ``g_region[3].u_region.u_gate_retarget_quotient.u_icg/ENA``
     - ``g_region[3].u_region.retarget_q[1]$_SDFF_PP0_/QN``
     - -51.9
   * - ``g_region[*].u_region.u_gate_weighted.u_icg``
     - 6
     - +629.6
     - ``g_region[5].u_region.u_gate_weighted.u_icg/ENA``
     - ``g_region[5].u_region.visit_e3_q$_SDFF_PP0_/QN``
     - -96.3
   * - ``u_ring.u_gate_write_group.u_icg``
     - 1
     - +563.9
     - ``u_ring.u_gate_write_group.u_icg/ENA``
     - ``u_ring.cfg_valid_q$_SDFFE_PP0P_/QN``
     - -71.4
   * - ``u_rls.g_delay[*].u_gate_delay.u_icg``
     - 6
     - +334.5
     - ``u_rls.g_delay[4].u_gate_delay.u_icg/ENA``
     - ``u_rls.pending_region_q[3]$_DFFE_PP_/QN``
     - -46.0
   * - ``u_rls.g_state[*].u_gate_state.u_icg``
     - 6
     - +536.2
     - ``u_rls.g_state[2].u_gate_state.u_icg/ENA``
     - ``u_rls.move_valid_q[2]$_SDFF_PP0_/QN``
     - -63.8
   * - ``u_rls.u_gate_error.u_icg``
     - 1
     - +516.2
     - ``u_rls.u_gate_error.u_icg/ENA``
     - ``u_rls.visit_e6_q[3]$_SDFF_PP0_/QN``
     - -64.7
   * - ``u_rls.u_gate_limits.u_icg``
     - 1
     - +704.4
     - ``u_rls.u_gate_limits.u_icg/ENA``
     - ``u_rls.boundary_e3_q$_SDFF_PP0_/QN``
     - -64.1
   * - ``u_rls.u_gate_measure.u_icg``
     - 1
     - +440.9
     - ``u_rls.u_gate_measure.u_icg/ENA``
     - ``g_region[5].u_region.measure_valid_q$_SDFF_PP0_/QN``
     - -63.9
   * - ``u_rls.u_gate_setting.u_icg``
     - 1
     - +463.8
     - ``u_rls.u_gate_setting.u_icg/ENA``
     - ``u_rls.address_e2_q[7]$_DFF_P_/QN``
     - -60.9
   * - ``u_rls.u_gate_update.u_icg``
     - 1
     - +674.1
     - ``u_rls.u_gate_update.u_icg/ENA``
     - ``u_rls.visit_e7_q[0]$_SDFF_PP0_/QN``
     - -64.7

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
     - +356.8
     - ``eq_sample[58]``
     - ``u_input.sample_e0_q[58]$_DFFE_PP_/D``
     - 113.8
   * - ``eq_sample``
     - fall
     - 375
     - +348.6
     - ``eq_sample[58]``
     - ``u_input.sample_e0_q[58]$_DFFE_PP_/D``
     - 129.2
   * - ``eq_valid``
     - rise
     - 375
     - +216.7
     - ``eq_valid``
     - ``u_input.sample_e0_q[4]$_DFFE_PP_/D``
     - 254.2
   * - ``eq_valid``
     - fall
     - 375
     - +197.2
     - ``eq_valid``
     - ``u_input.sample_e0_q[4]$_DFFE_PP_/D``
     - 280.9
   * - ``dec_decision``
     - rise
     - 425
     - +325.4
     - ``dec_decision[4]``
     - ``u_output.dec_decision_q[4]$_SDFFE_PP0P_/QN``
     - 135.9
   * - ``dec_decision``
     - fall
     - 425
     - +329.2
     - ``dec_decision[4]``
     - ``u_output.dec_decision_q[4]$_SDFFE_PP0P_/QN``
     - 132.1
   * - ``dec_sample``
     - rise
     - 425
     - +313.6
     - ``dec_sample[29]``
     - ``u_output.dec_sample_q[29]$_SDFFE_PP0P_/QN``
     - 147.9
   * - ``dec_sample``
     - fall
     - 425
     - +318.2
     - ``dec_sample[29]``
     - ``u_output.dec_sample_q[29]$_SDFFE_PP0P_/QN``
     - 143.2
   * - ``dec_valid``
     - rise
     - 425
     - +341.1
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 119.9
   * - ``dec_valid``
     - fall
     - 425
     - +343.2
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 117.9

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
     - 612
     - 1
     - +44.3
     - -0.5
     - ``g_region[3].u_region.region_sum_q[1][12]$_DFF_P_/D``
   * - LMS and ring writes
     - 2880
     - 0
     - +45.5
     - +0.7
     - ``g_region[1].u_region.accumulator_q[2][14]$_SDFF_PP0_/D``
   * - lane sums and slicer
     - 1224
     - 0
     - +76.7
     - +31.9
     - ``g_lane[5].u_lane.corrected_q[1]$_DFF_P_/D``
   * - SRAM paths
     - 1494
     - 0
     - +46.2
     - +1.4
     - ``g_region[2].u_region.u_sram.u_macro/addr_in[1]``
   * - ports
     - 248
     - 0
     - +197.2
     - +152.4
     - ``u_input.sample_e0_q[4]$_DFFE_PP_/D``
   * - crossings and resets
     - 5478
     - 0
     - +168.4
     - +123.6
     - ``g_region[1].u_region.accumulator_q[4][17]$_SDFF_PP0_/D``
   * - clock gate enables
     - 182
     - 0
     - +53.5
     - +8.6
     - ``g_region[4].u_region.g_coef[4].u_gate.u_icg/ENA``
   * - other
     - 14637
     - 0
     - +48.5
     - +3.6
     - ``g_region[5].u_region.weighted_q[2][14]$_DFF_P_/D``

Worst hold slack, func at FF: +8.2 ps at ``g_region[5].u_region.accumulator_q[3][6]$_SDFF_PP0_/SI`` (other).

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
     - +8.2
     - ``g_region[5].u_region.accumulator_q[2][6]$_SDFF_PP0_/QN``
     - ``g_region[5].u_region.accumulator_q[3][6]$_SDFF_PP0_/SI``
     - 28.8
     - -
     - 0.1 ``_000296_``
     - 6.8
   * - other
     - +8.7
     - ``g_region[0].u_region.g_queue[4].queue_q[6][0]$_DFF_P_/QN``
     - ``g_region[0].u_region.g_queue[3].queue_q[7][2]$_DFF_P_/SI``
     - 30.7
     - -
     - 0.1 ``_003277_``
     - 7.0
   * - other
     - +8.9
     - ``g_region[5].u_region.g_queue[2].queue_q[4][3]$_DFF_P_/QN``
     - ``g_region[5].u_region.g_queue[5].queue_q[4][3]$_DFF_P_/SI``
     - 29.5
     - -
     - 0.1 ``_001658_``
     - 6.9
   * - other
     - +9.0
     - ``g_region[5].u_region.g_queue[1].queue_q[4][2]$_DFF_P_/QN``
     - ``g_region[5].u_region.g_queue[9].queue_q[4][0]$_DFF_P_/SI``
     - 30.5
     - -
     - 0.1 ``_001661_``
     - 6.8
   * - other
     - +9.1
     - ``g_region[1].u_region.window_history_q[4][12]$_DFF_P_/QN``
     - ``g_region[1].u_region.window_history_q[3][24]$_DFF_P_/SI``
     - 31.1
     - -
     - 0.1 ``_008746_``
     - 6.8
   * - other
     - +9.2
     - ``g_region[0].u_region.g_queue[9].queue_q[6][1]$_DFF_P_/QN``
     - ``g_region[0].u_region.g_queue[3].queue_q[6][0]$_DFF_P_/SI``
     - 30.4
     - -
     - 0.1 ``_003258_``
     - 7.0
   * - other
     - +9.3
     - ``g_region[0].u_region.reliability_e10_q[14]$_DFFE_PP_/QN``
     - ``g_region[0].u_region.gather_q[26]$_DFF_P_/SI``
     - 30.1
     - -
     - 0.1 ``_009736_``
     - 6.8
   * - other
     - +9.5
     - ``g_region[5].u_region.g_queue[0].queue_q[7][3]$_DFF_P_/QN``
     - ``g_region[5].u_region.g_queue[9].queue_q[7][0]$_DFF_P_/SI``
     - 31.1
     - -
     - 0.1 ``_001546_``
     - 6.8
   * - other
     - +9.6
     - ``g_region[0].u_region.reliability_e10_q[17]$_DFFE_PP_/QN``
     - ``g_region[0].u_region.gather_q[28]$_DFF_P_/SI``
     - 30.0
     - -
     - 0.1 ``_009739_``
     - 6.8
   * - other
     - +9.6
     - ``g_region[0].u_region.g_buffer[1].buffer_q[45]$_DFF_P_/QN``
     - ``g_region[0].u_region.g_buffer[0].buffer_q[45]$_DFF_P_/SI``
     - 31.0
     - -
     - 0.1 ``_010621_``
     - 6.3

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
     - +139.5
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 36.2
     - 5.3 ``_082971_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_009370_``
     - -9.8
     - 83.0
   * - ``g_region[1].u_gate_region.u_icg``
     - +139.5
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 37.0
     - 4.8 ``_083056_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_009371_``
     - -9.7
     - 82.9
   * - ``g_region[2].u_gate_region.u_icg``
     - +140.5
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 37.6
     - 4.7 ``_083147_ (INVx1_ASAP7_75t_L)``
     - 0.7 ``_009372_``
     - -9.7
     - 83.2
   * - ``g_region[3].u_gate_region.u_icg``
     - +140.9
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 37.4
     - 5.2 ``_083241_ (INVx1_ASAP7_75t_L)``
     - 0.7 ``_009373_``
     - -9.8
     - 83.1
   * - ``g_region[4].u_gate_region.u_icg``
     - +142.1
     - ``u_input.enable_region_q[4]$_SDFF_PP1_/QN``
     - 38.5
     - 4.9 ``_083319_ (INVx1_ASAP7_75t_L)``
     - 1.2 ``_009374_``
     - -9.8
     - 83.1
   * - ``g_region[5].u_gate_region.u_icg``
     - +141.2
     - ``u_input.enable_region_q[5]$_SDFF_PP1_/QN``
     - 36.7
     - 6.1 ``_083414_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_009375_``
     - -10.0
     - 83.0
   * - ``u_gate_lanes.u_icg``
     - +111.2
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 31.4
     - 6.2 ``_078244_ (INVx1_ASAP7_75t_L)``
     - 0.2 ``_011256_``
     - -10.0
     - 50.1
   * - ``u_gate_rls.u_icg``
     - +125.1
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 37.6
     - 4.8 ``_082547_ (INVx1_ASAP7_75t_L)``
     - 0.7 ``_011238_``
     - -9.9
     - 67.5

Worst leaf clock gate enable, func at FF: +52.9 ps.

.. list-table:: Leaf clock gate enables, func, FF
   :header-rows: 1
   :widths: 30 6 8 22 22 7

   * - Family
     - Gates
     - Slack
     - Worst gate
     - Enable register
     - Skew
   * - ``g_region[*].u_region.g_buffer[*].u_gate.u_icg``
     - 18
     - +77.9
     - ``g_region[3].u_region.g_buffer[1].u_gate.u_icg/ENA``
     - ``g_region[3].u_region.read_slot_q[1]$_DFFE_PP_/QN``
     - -1.1
   * - ``g_region[*].u_region.g_coef[*].u_gate.u_icg``
     - 48
     - +93.7
     - ``g_region[1].u_region.g_coef[3].u_gate.u_icg/ENA``
     - ``g_region[1].u_region.g_coef[3].triple_q[11]$_SDFF_PP0_/QN``
     - -7.3
   * - ``g_region[*].u_region.g_queue[*].u_gate.u_icg``
     - 60
     - +72.1
     - ``g_region[2].u_region.g_queue[0].u_gate.u_icg/ENA``
     - ``g_region[2].u_region.push_slot_q[0]$_SDFFE_PP1P_/QN``
     - -5.3
   * - ``g_region[*].u_region.u_gate_gather.u_icg``
     - 6
     - +76.2
     - ``g_region[4].u_region.u_gate_gather.u_icg/ENA``
     - ``g_region[4].u_region.decided_odd_q$_SDFFE_PP0P_/QN``
     - -0.1
   * - ``g_region[*].u_region.u_gate_measure.u_icg``
     - 6
     - +56.5
     - ``g_region[4].u_region.u_gate_measure.u_icg/ENA``
     - ``g_region[4].u_region.visit_e4_q$_SDFF_PP0_/QN``
     - -14.1
   * - ``g_region[*].u_region.u_gate_retarget_position.u_icg``
     - 6
     - +102.5
     - ``g_region[2].u_region.u_gate_retarget_position.u_icg/ENA``
     - ``g_region[2].u_region.cfg_wdata_e2_q[6]$_DFFE_PP_/QN``
     - -15.8
   * - ``g_region[*].u_region.u_gate_retarget_quotient.u_icg``
     - 6
     - +52.9
     - ``g_region[0].u_region.u_gate_retarget_quotient.u_icg/ENA``
     - ``g_region[0].u_region.retarget_q[0]$_SDFF_PP0_/QN``
     - -19.2
   * - ``g_region[*].u_region.u_gate_weighted.u_icg``
     - 6
     - +82.6
     - ``g_region[1].u_region.u_gate_weighted.u_icg/ENA``
     - ``g_region[1].u_region.visit_e3_q$_SDFF_PP0_/QN``
     - 6.1
   * - ``u_ring.u_gate_write_group.u_icg``
     - 1
     - +72.7
     - ``u_ring.u_gate_write_group.u_icg/ENA``
     - ``u_ring.gate_reset_q$_SDFF_PP1_/QN``
     - 1.8
   * - ``u_rls.g_delay[*].u_gate_delay.u_icg``
     - 6
     - +84.1
     - ``u_rls.g_delay[2].u_gate_delay.u_icg/ENA``
     - ``u_rls.late_write_q[2]$_SDFFE_PP0P_/QN``
     - -16.8
   * - ``u_rls.g_state[*].u_gate_state.u_icg``
     - 6
     - +99.2
     - ``u_rls.g_state[5].u_gate_state.u_icg/ENA``
     - ``u_rls.move_valid_q[5]$_SDFF_PP0_/QN``
     - -6.2
   * - ``u_rls.u_gate_error.u_icg``
     - 1
     - +133.5
     - ``u_rls.u_gate_error.u_icg/ENA``
     - ``u_rls.visit_e6_q[1]$_SDFF_PP0_/QN``
     - -5.4
   * - ``u_rls.u_gate_limits.u_icg``
     - 1
     - +74.5
     - ``u_rls.u_gate_limits.u_icg/ENA``
     - ``u_rls.boundary_e3_q$_SDFF_PP0_/QN``
     - -5.5
   * - ``u_rls.u_gate_measure.u_icg``
     - 1
     - +74.2
     - ``u_rls.u_gate_measure.u_icg/ENA``
     - ``g_region[2].u_region.measure_valid_q$_SDFF_PP0_/QN``
     - -7.3
   * - ``u_rls.u_gate_setting.u_icg``
     - 1
     - +81.9
     - ``u_rls.u_gate_setting.u_icg/ENA``
     - ``u_rls.gate_reset_q$_SDFF_PP1_/QN``
     - -2.9
   * - ``u_rls.u_gate_update.u_icg``
     - 1
     - +73.7
     - ``u_rls.u_gate_update.u_icg/ENA``
     - ``u_rls.visit_e7_q[3]$_SDFF_PP0_/QN``
     - -5.9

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
     - +22.5
     - ``eq_sample[51]``
     - ``u_input.sample_e0_q[51]$_DFFE_PP_/D``
     - 45.7
   * - ``eq_sample``
     - fall
     - 375
     - +11.4
     - ``eq_sample[51]``
     - ``u_input.sample_e0_q[51]$_DFFE_PP_/D``
     - 45.3
   * - ``eq_valid``
     - rise
     - 375
     - +32.1
     - ``eq_valid``
     - ``u_input.sample_e0_q[15]$_DFFE_PP_/D``
     - 66.8
   * - ``eq_valid``
     - fall
     - 375
     - +42.9
     - ``eq_valid``
     - ``u_input.sample_e0_q[12]$_DFFE_PP_/D``
     - 66.6
   * - ``dec_decision``
     - rise
     - 425
     - +33.4
     - ``dec_decision[9]``
     - ``u_output.dec_decision_q[9]$_SDFFE_PP0P_/QN``
     - 54.9
   * - ``dec_decision``
     - fall
     - 425
     - +33.7
     - ``dec_decision[9]``
     - ``u_output.dec_decision_q[9]$_SDFFE_PP0P_/QN``
     - 55.2
   * - ``dec_sample``
     - rise
     - 425
     - +31.6
     - ``dec_sample[38]``
     - ``u_output.dec_sample_q[38]$_SDFFE_PP0P_/QN``
     - 54.3
   * - ``dec_sample``
     - fall
     - 425
     - +31.9
     - ``dec_sample[38]``
     - ``u_output.dec_sample_q[38]$_SDFFE_PP0P_/QN``
     - 54.7
   * - ``dec_valid``
     - rise
     - 425
     - +31.3
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 52.9
   * - ``dec_valid``
     - fall
     - 425
     - +31.6
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 53.2

Worst setup slack, shift at SS: +168.4 ps at ``g_region[1].u_region.accumulator_q[4][17]$_SDFF_PP0_/D`` (crossings and resets).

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
     - 1397
     - ``g_region[0].u_region.accumulator_q[5][17]$_SDFF_PP0_``
     - +6791.7
     - ``g_region[3].u_region.g_buffer[1].buffer_q[17]$_DFF_P_``
     - +6765.4
   * - 1
     - 1397
     - ``g_region[3].u_region.g_buffer[0].buffer_q[13]$_DFF_P_``
     - +6783.9
     - ``g_region[3].u_region.window_history_q[1][10]$_DFF_P_``
     - +6785.0
   * - 2
     - 1397
     - ``g_region[3].u_region.window_history_q[1][11]$_DFF_P_``
     - +6799.0
     - ``g_region[3].u_region.window_history_q[1][5]$_DFF_P_``
     - +6806.8
   * - 3
     - 1397
     - ``g_region[3].u_region.plus_one_q[0]$_DFF_P_``
     - +6799.8
     - ``g_region[3].u_region.window_history_q[5][10]$_DFF_P_``
     - +6767.7
   * - 4
     - 1397
     - ``g_region[4].u_region.gather_q[12]$_DFF_P_``
     - +6787.6
     - ``g_region[4].u_region.g_buffer[1].buffer_q[18]$_DFF_P_``
     - +6784.6
   * - 5
     - 1397
     - ``g_region[4].u_region.g_buffer[1].buffer_q[9]$_DFF_P_``
     - +6781.0
     - ``g_region[4].u_region.window_history_q[0][4]$_DFF_P_``
     - +6775.5
   * - 6
     - 1397
     - ``g_region[4].u_region.window_history_q[4][3]$_DFF_P_``
     - +6789.7
     - ``g_region[5].u_region.g_buffer[0].buffer_q[12]$_DFF_P_``
     - +6763.8
   * - 7
     - 1398
     - ``g_region[5].u_region.g_buffer[2].buffer_q[13]$_DFF_P_``
     - +6762.6
     - ``g_region[5].u_region.code_e10_q[4]$_DFFE_PP_``
     - +6743.3
   * - 8
     - 96
     - ``u_ring.u_core_ready_sync.stage1_q$_DFF_P_``
     - +6786.0
     - ``u_ring.request_addr_q[3]$_SDFFE_PP0P_``
     - +6739.4

Worst hold slack, shift at FF: +8.2 ps at ``g_region[5].u_region.accumulator_q[3][6]$_SDFF_PP0_/SI`` (other).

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
     - 1397
     - ``g_region[0].u_region.accumulator_q[5][17]$_SDFF_PP0_``
     - +19.9
     - ``g_region[3].u_region.g_buffer[1].buffer_q[17]$_DFF_P_``
     - +56.5
   * - 1
     - 1397
     - ``g_region[3].u_region.g_buffer[0].buffer_q[13]$_DFF_P_``
     - +18.6
     - ``g_region[3].u_region.window_history_q[1][10]$_DFF_P_``
     - +45.3
   * - 2
     - 1397
     - ``g_region[3].u_region.window_history_q[1][11]$_DFF_P_``
     - +17.7
     - ``g_region[3].u_region.window_history_q[1][5]$_DFF_P_``
     - +32.3
   * - 3
     - 1397
     - ``g_region[3].u_region.plus_one_q[0]$_DFF_P_``
     - +16.2
     - ``g_region[3].u_region.window_history_q[5][10]$_DFF_P_``
     - +48.9
   * - 4
     - 1397
     - ``g_region[4].u_region.gather_q[12]$_DFF_P_``
     - +14.9
     - ``g_region[4].u_region.g_buffer[1].buffer_q[18]$_DFF_P_``
     - +44.3
   * - 5
     - 1397
     - ``g_region[4].u_region.g_buffer[1].buffer_q[9]$_DFF_P_``
     - +18.1
     - ``g_region[4].u_region.window_history_q[0][4]$_DFF_P_``
     - +48.8
   * - 6
     - 1397
     - ``g_region[4].u_region.window_history_q[4][3]$_DFF_P_``
     - +20.5
     - ``g_region[5].u_region.g_buffer[0].buffer_q[12]$_DFF_P_``
     - +53.8
   * - 7
     - 1398
     - ``g_region[5].u_region.g_buffer[2].buffer_q[13]$_DFF_P_``
     - +31.7
     - ``g_region[5].u_region.code_e10_q[4]$_DFFE_PP_``
     - +66.2
   * - 8
     - 96
     - ``u_ring.u_core_ready_sync.stage1_q$_DFF_P_``
     - +46.2
     - ``u_ring.request_addr_q[3]$_SDFFE_PP0P_``
     - +90.1
