Timing record of the six-region derivative
==========================================

This is the timing record of layout dfe6-4 of the runs table, the layout
of the six-region derivative ``dfe6`` at 941 ps, made by ``make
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
     - Sign-off (``dfe6.rst``)
     - Difference
   * - Setup, func at SS
     - +33.5 ps
     - +43.5 ps
     - 10.0 ps
   * - Setup, shift at SS
     - +157.2 ps
     - +168.9 ps
     - 11.7 ps
   * - Hold, func and shift at FF
     - +9.2 ps
     - +8.9 ps
     - 0.3 ps

Both name ``g_region[3].u_region.region_sum_q[2][12]``, from
``plus_one_q[8]``, as the worst setup endpoint in func, and
``core_rst_n`` into ``u_rls.delay_q[51]`` in shift. As for both grades of
``dfe``, our setup figures are the lower ones.

The root clock gate enables have +595.7 ps or more, with the enable
registers beside the gates at the die centre, against +603.0 ps in ``dfe``.
The eight root gates (six regions, the lanes and the tracker) close with
the same margin as the six of ``dfe``.

Excerpt
-------

Layout build/dfe6/flow/6_final.odb, written 2026-12-23 19:14 UTC, with build/dfe6/flow/6_final.spef.
Layout of commit c46cc36: the stamps of every synthesis and layout stage hold its files (checked at 3bd26ff).

Worst setup slack, func at SS: +33.5 ps at ``g_region[3].u_region.region_sum_q[2][12]$_DFF_P_/D`` (region sums).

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
     - +33.5
     - ``g_region[3].u_region.plus_one_q[8]$_DFF_P_/QN``
     - ``g_region[3].u_region.region_sum_q[2][12]$_DFF_P_/D``
     - 90.8
     - 82.0 ``_097133_ (FAx1_ASAP7_75t_L)``
     - 2.2 ``net4210``
     - 24.3
   * - region sums
     - +34.7
     - ``g_region[5].u_region.plus_three_q[9]$_DFF_P_/QN``
     - ``g_region[5].u_region.region_sum_q[5][16]$_DFF_P_/D``
     - 100.4
     - 55.0 ``_116797_ (FAx1_ASAP7_75t_L)``
     - 2.3 ``_007503_``
     - 17.9
   * - region sums
     - +40.0
     - ``g_region[5].u_region.plus_three_q[9]$_DFF_P_/QN``
     - ``g_region[5].u_region.region_sum_q[5][15]$_DFF_P_/D``
     - 100.4
     - 55.0 ``_116797_ (FAx1_ASAP7_75t_L)``
     - 2.3 ``_007503_``
     - 25.4
   * - region sums
     - +40.0
     - ``g_region[4].u_region.triple_q[1][0]$_DFF_P_/QN``
     - ``g_region[4].u_region.region_sum_q[5][11]$_DFF_P_/D``
     - 90.0
     - 58.6 ``_125016_ (AO331x2_ASAP7_75t_L)``
     - 1.8 ``_069634_``
     - 17.4
   * - region sums
     - +40.5
     - ``g_region[3].u_region.plus_one_q[8]$_DFF_P_/QN``
     - ``g_region[3].u_region.region_sum_q[2][16]$_DFF_P_/D``
     - 90.8
     - 82.0 ``_097133_ (FAx1_ASAP7_75t_L)``
     - 2.2 ``net4210``
     - 16.1
   * - region sums
     - +40.7
     - ``g_region[5].u_region.plus_three_q[9]$_DFF_P_/QN``
     - ``g_region[5].u_region.region_sum_q[5][12]$_DFF_P_/D``
     - 100.4
     - 55.0 ``_116797_ (FAx1_ASAP7_75t_L)``
     - 2.3 ``_007503_``
     - 26.1
   * - region sums
     - +41.1
     - ``g_region[3].u_region.coef_q[3][1]$_DFF_P_/QN``
     - ``g_region[3].u_region.region_sum_q[3][15]$_DFF_P_/D``
     - 97.8
     - 91.4 ``_098988_ (FAx1_ASAP7_75t_L)``
     - 1.0 ``_072054_``
     - 16.9
   * - region sums
     - +42.1
     - ``g_region[4].u_region.coef_q[1][0]$_DFF_P_/QN``
     - ``g_region[4].u_region.region_sum_q[4][16]$_DFF_P_/D``
     - 91.1
     - 64.9 ``_111136_ (FAx1_ASAP7_75t_L)``
     - 1.1 ``_067565_``
     - 30.0
   * - region sums
     - +42.9
     - ``g_region[5].u_region.plus_three_q[9]$_DFF_P_/QN``
     - ``g_region[5].u_region.region_sum_q[5][10]$_DFF_P_/D``
     - 100.4
     - 55.0 ``_116797_ (FAx1_ASAP7_75t_L)``
     - 2.3 ``_007503_``
     - 25.6
   * - LMS and ring writes
     - +40.5
     - ``g_region[1].u_region.cfg_wdata_e2_q[2]$_DFFE_PP_/QN``
     - ``g_region[1].u_region.accumulator_q[5][17]$_SDFF_PP0_/D``
     - 89.9
     - 70.4 ``_128039_ (AO332x1_ASAP7_75t_L)``
     - 3.7 ``net3215``
     - 30.2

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
     - +603.0
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 78.1
     - 16.3 ``_077957_ (INVx1_ASAP7_75t_L)``
     - 0.7 ``_009368_``
     - 45.2
     - -169.7
   * - ``g_region[1].u_gate_region.u_icg``
     - +600.8
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 80.3
     - 16.2 ``_079963_ (INVx1_ASAP7_75t_L)``
     - 0.8 ``_009369_``
     - 45.2
     - -169.7
   * - ``g_region[2].u_gate_region.u_icg``
     - +599.0
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 78.9
     - 18.6 ``_080859_ (INVx1_ASAP7_75t_L)``
     - 0.7 ``_009370_``
     - 45.7
     - -169.9
   * - ``g_region[3].u_gate_region.u_icg``
     - +597.8
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 81.5
     - 16.8 ``_082301_ (INVx1_ASAP7_75t_L)``
     - 1.2 ``_009371_``
     - 45.3
     - -170.3
   * - ``g_region[4].u_gate_region.u_icg``
     - +598.8
     - ``u_input.enable_region_q[4]$_SDFF_PP1_/QN``
     - 81.7
     - 16.7 ``_085074_ (INVx1_ASAP7_75t_L)``
     - 0.7 ``_009372_``
     - 45.3
     - -169.8
   * - ``g_region[5].u_gate_region.u_icg``
     - +595.7
     - ``u_input.enable_region_q[5]$_SDFF_PP1_/QN``
     - 80.9
     - 19.4 ``_085596_ (INVx1_ASAP7_75t_L)``
     - 1.2 ``_009373_``
     - 46.0
     - -169.8
   * - ``u_gate_lanes.u_icg``
     - +640.5
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 68.3
     - 15.9 ``_083055_ (INVx1_ASAP7_75t_L)``
     - 0.2 ``_011261_``
     - 44.7
     - -143.2
   * - ``u_gate_rls.u_icg``
     - +649.4
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 81.3
     - 16.4 ``_088296_ (INVx1_ASAP7_75t_L)``
     - 0.8 ``_011251_``
     - 44.6
     - -120.5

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
     - +351.5
     - ``eq_sample[42]``
     - ``u_input.sample_e0_q[42]$_DFFE_PP_/D``
     - 121.3
   * - ``eq_sample``
     - fall
     - 375
     - +341.2
     - ``eq_sample[42]``
     - ``u_input.sample_e0_q[42]$_DFFE_PP_/D``
     - 137.3
   * - ``eq_valid``
     - rise
     - 375
     - +165.5
     - ``eq_valid``
     - ``u_input.sample_e0_q[4]$_DFFE_PP_/D``
     - 307.9
   * - ``eq_valid``
     - fall
     - 375
     - +138.9
     - ``eq_valid``
     - ``u_input.sample_e0_q[4]$_DFFE_PP_/D``
     - 340.3
   * - ``dec_decision``
     - rise
     - 425
     - +323.2
     - ``dec_decision[5]``
     - ``u_output.dec_decision_q[5]$_SDFFE_PP0P_/QN``
     - 134.2
   * - ``dec_decision``
     - fall
     - 425
     - +326.6
     - ``dec_decision[5]``
     - ``u_output.dec_decision_q[5]$_SDFFE_PP0P_/QN``
     - 130.8
   * - ``dec_sample``
     - rise
     - 425
     - +317.6
     - ``dec_sample[38]``
     - ``u_output.dec_sample_q[38]$_SDFFE_PP0P_/QN``
     - 138.7
   * - ``dec_sample``
     - fall
     - 425
     - +321.9
     - ``dec_sample[38]``
     - ``u_output.dec_sample_q[38]$_SDFFE_PP0P_/QN``
     - 134.3
   * - ``dec_valid``
     - rise
     - 425
     - +340.6
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 115.3
   * - ``dec_valid``
     - fall
     - 425
     - +342.5
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 113.4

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
     - 10
     - +33.5
     - -11.3
     - ``g_region[3].u_region.region_sum_q[2][12]$_DFF_P_/D``
   * - LMS and ring writes
     - 2880
     - 1
     - +40.5
     - -4.3
     - ``g_region[1].u_region.accumulator_q[5][17]$_SDFF_PP0_/D``
   * - lane sums and slicer
     - 1224
     - 0
     - +58.4
     - +13.6
     - ``g_lane[1].u_lane.corrected_q[1]$_DFF_P_/D``
   * - SRAM paths
     - 795
     - 0
     - +45.0
     - +0.1
     - ``g_region[5].u_region.u_sram.u_macro/addr_in[3]``
   * - ports
     - 248
     - 0
     - +138.9
     - +94.1
     - ``u_input.sample_e0_q[4]$_DFFE_PP_/D``
   * - crossings and resets
     - 3204
     - 0
     - +157.2
     - +112.4
     - ``u_rls.delay_q[51]$_SDFFE_PP0P_/D``
   * - clock gate enables
     - 8
     - 0
     - +595.7
     - +550.9
     - ``g_region[5].u_gate_region.u_icg/ENA``
   * - other
     - 16338
     - 0
     - +45.8
     - +1.0
     - ``g_region[4].u_region.weighted_q[2][13]$_DFFE_PP_/D``

Worst hold slack, func at FF: +9.2 ps at ``g_region[5].u_region.accumulator_q[7][0]$_SDFF_PP0_/SI`` (other).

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
     - +9.2
     - ``g_region[5].u_region.accumulator_q[6][0]$_SDFF_PP0_/QN``
     - ``g_region[5].u_region.accumulator_q[7][0]$_SDFF_PP0_/SI``
     - 30.3
     - -
     - 0.1 ``_000210_``
     - 6.2
   * - other
     - +9.2
     - ``u_rls.visit_e7_q[1]$_SDFF_PP0_/QN``
     - ``u_rls.visit_e8_q[5]$_SDFF_PP0_/SI``
     - 32.3
     - -
     - 0.1 ``_007817_``
     - 6.5
   * - other
     - +9.4
     - ``g_region[5].u_region.region_sum_q[1][12]$_DFF_P_/QN``
     - ``g_lane[3].u_lane.sum_q[13]$_DFF_P_/SI``
     - 32.1
     - -
     - 0.3 ``_005781_``
     - 6.3
   * - other
     - +9.6
     - ``g_region[5].u_region.gather_q[28]$_DFFE_PP_/QN``
     - ``g_region[5].u_region.reliability_e10_q[15]$_DFFE_PP_/SI``
     - 29.4
     - -
     - 0.1 ``_009828_``
     - 6.2
   * - other
     - +9.9
     - ``g_region[4].u_region.retarget_q[0]$_SDFF_PP0_/QN``
     - ``g_region[4].u_region.base_offset_q[1]$_SDFFE_PP0P_/SI``
     - 33.0
     - -
     - 0.3 ``_009348_``
     - 6.2
   * - other
     - +9.9
     - ``g_region[4].u_region.queue_q[5][5][1]$_DFFE_PP_/QN``
     - ``g_region[4].u_region.queue_q[3][5][1]$_DFFE_PP_/SI``
     - 32.3
     - -
     - 0.1 ``_001946_``
     - 6.3
   * - other
     - +10.0
     - ``g_region[5].u_region.window_live_q[0]$_DFF_P_/QN``
     - ``g_region[5].u_region.window_live_q[6]$_DFF_P_/SI``
     - 29.4
     - -
     - 0.1 ``_007965_``
     - 6.2
   * - other
     - +10.0
     - ``g_region[3].u_region.window_history_q[1][6]$_DFF_P_/QN``
     - ``g_region[3].u_region.window_history_q[2][6]$_DFF_P_/SI``
     - 29.7
     - -
     - 0.1 ``_008166_``
     - 6.5
   * - other
     - +10.0
     - ``g_region[1].u_region.queue_q[0][0][3]$_DFFE_PP_/QN``
     - ``g_region[1].u_region.queue_q[1][1][2]$_DFFE_PP_/SI``
     - 32.3
     - -
     - 0.1 ``_003194_``
     - 6.0
   * - other
     - +10.0
     - ``g_region[2].u_region.accumulator_q[1][0]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.accumulator_q[3][0]$_SDFF_PP0_/SI``
     - 30.0
     - -
     - 0.1 ``_000823_``
     - 6.7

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
     - +125.7
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 36.1
     - 4.9 ``_077957_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_009368_``
     - -9.7
     - 69.8
   * - ``g_region[1].u_gate_region.u_icg``
     - +126.6
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 37.2
     - 4.8 ``_079963_ (INVx1_ASAP7_75t_L)``
     - 0.7 ``_009369_``
     - -9.7
     - 69.8
   * - ``g_region[2].u_gate_region.u_icg``
     - +127.5
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 36.5
     - 5.8 ``_080859_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_009370_``
     - -9.9
     - 70.1
   * - ``g_region[3].u_gate_region.u_icg``
     - +128.8
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 37.7
     - 5.0 ``_082301_ (INVx1_ASAP7_75t_L)``
     - 1.1 ``_009371_``
     - -9.8
     - 70.7
   * - ``g_region[4].u_gate_region.u_icg``
     - +127.4
     - ``u_input.enable_region_q[4]$_SDFF_PP1_/QN``
     - 37.7
     - 4.9 ``_085074_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_009372_``
     - -9.7
     - 69.8
   * - ``g_region[5].u_gate_region.u_icg``
     - +128.6
     - ``u_input.enable_region_q[5]$_SDFF_PP1_/QN``
     - 37.3
     - 6.0 ``_085596_ (INVx1_ASAP7_75t_L)``
     - 1.0 ``_009373_``
     - -9.9
     - 69.8
   * - ``u_gate_lanes.u_icg``
     - +109.0
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 30.3
     - 6.4 ``_083055_ (INVx1_ASAP7_75t_L)``
     - 0.2 ``_011261_``
     - -10.0
     - 51.9
   * - ``u_gate_rls.u_icg``
     - +103.7
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 37.6
     - 4.8 ``_088296_ (INVx1_ASAP7_75t_L)``
     - 0.7 ``_011251_``
     - -10.0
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
     - +28.4
     - ``eq_sample[51]``
     - ``u_input.sample_e0_q[51]$_DFFE_PP_/D``
     - 52.3
   * - ``eq_sample``
     - fall
     - 375
     - +17.4
     - ``eq_sample[51]``
     - ``u_input.sample_e0_q[51]$_DFFE_PP_/D``
     - 51.4
   * - ``eq_valid``
     - rise
     - 375
     - +30.0
     - ``eq_valid``
     - ``u_input.sample_e0_q[17]$_DFFE_PP_/D``
     - 64.1
   * - ``eq_valid``
     - fall
     - 375
     - +40.6
     - ``eq_valid``
     - ``u_input.sample_e0_q[17]$_DFFE_PP_/D``
     - 64.3
   * - ``dec_decision``
     - rise
     - 425
     - +32.0
     - ``dec_decision[3]``
     - ``u_output.dec_decision_q[3]$_SDFFE_PP0P_/QN``
     - 54.3
   * - ``dec_decision``
     - fall
     - 425
     - +32.3
     - ``dec_decision[3]``
     - ``u_output.dec_decision_q[3]$_SDFFE_PP0P_/QN``
     - 54.6
   * - ``dec_sample``
     - rise
     - 425
     - +30.6
     - ``dec_sample[49]``
     - ``u_output.dec_sample_q[49]$_SDFFE_PP0P_/QN``
     - 53.4
   * - ``dec_sample``
     - fall
     - 425
     - +31.1
     - ``dec_sample[49]``
     - ``u_output.dec_sample_q[49]$_SDFFE_PP0P_/QN``
     - 53.9
   * - ``dec_valid``
     - rise
     - 425
     - +29.2
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 51.0
   * - ``dec_valid``
     - fall
     - 425
     - +29.6
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 51.4

Worst setup slack, shift at SS: +157.2 ps at ``u_rls.delay_q[51]$_SDFFE_PP0P_/D`` (crossings and resets).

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
     - 1396
     - ``g_region[0].u_region.coef_q[6][0]$_DFF_P_``
     - +6801.5
     - ``g_region[3].u_region.buffer_q[0][17]$_DFFE_PP_``
     - +6764.7
   * - 1
     - 1396
     - ``g_region[3].u_region.buffer_q[2][12]$_DFFE_PP_``
     - +6775.0
     - ``g_region[3].u_region.queue_q[4][0][0]$_DFFE_PP_``
     - +6757.3
   * - 2
     - 1396
     - ``g_region[3].u_region.queue_q[9][0][0]$_DFFE_PP_``
     - +6787.7
     - ``g_region[3].u_region.window_history_q[4][0]$_DFF_P_``
     - +6786.9
   * - 3
     - 1396
     - ``g_region[3].u_region.window_history_q[3][4]$_DFF_P_``
     - +6780.0
     - ``g_region[3].u_region.window_history_q[5][25]$_DFF_P_``
     - +6787.4
   * - 4
     - 1396
     - ``g_region[4].u_region.buffer_q[1][13]$_DFFE_PP_``
     - +6778.6
     - ``g_region[4].u_region.buffer_q[0][17]$_DFFE_PP_``
     - +6767.2
   * - 5
     - 1396
     - ``g_region[4].u_region.buffer_q[0][8]$_DFFE_PP_``
     - +6776.6
     - ``g_region[4].u_region.window_history_q[2][12]$_DFF_P_``
     - +6774.4
   * - 6
     - 1396
     - ``g_region[5].u_region.buffer_q[0][2]$_DFFE_PP_``
     - +6790.8
     - ``g_region[5].u_region.buffer_q[2][18]$_DFFE_PP_``
     - +6742.5
   * - 7
     - 1397
     - ``g_region[5].u_region.buffer_q[2][22]$_DFFE_PP_``
     - +6794.3
     - ``g_region[5].u_region.gather_q[21]$_DFFE_PP_``
     - +6705.2
   * - 8
     - 96
     - ``u_ring.request_wdata_q[11]$_DFFE_PP_``
     - +6755.8
     - ``u_ring.u_core_ready_sync.stage2_q$_DFF_P_``
     - +6660.6

Worst hold slack, shift at FF: +9.2 ps at ``g_region[5].u_region.accumulator_q[7][0]$_SDFF_PP0_/SI`` (other).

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
     - 1396
     - ``g_region[0].u_region.coef_q[6][0]$_DFF_P_``
     - +12.8
     - ``g_region[3].u_region.buffer_q[0][17]$_DFFE_PP_``
     - +59.3
   * - 1
     - 1396
     - ``g_region[3].u_region.buffer_q[2][12]$_DFFE_PP_``
     - +26.2
     - ``g_region[3].u_region.queue_q[4][0][0]$_DFFE_PP_``
     - +61.4
   * - 2
     - 1396
     - ``g_region[3].u_region.queue_q[9][0][0]$_DFFE_PP_``
     - +22.7
     - ``g_region[3].u_region.window_history_q[4][0]$_DFF_P_``
     - +49.7
   * - 3
     - 1396
     - ``g_region[3].u_region.window_history_q[3][4]$_DFF_P_``
     - +25.9
     - ``g_region[3].u_region.window_history_q[5][25]$_DFF_P_``
     - +51.2
   * - 4
     - 1396
     - ``g_region[4].u_region.buffer_q[1][13]$_DFFE_PP_``
     - +19.9
     - ``g_region[4].u_region.buffer_q[0][17]$_DFFE_PP_``
     - +61.9
   * - 5
     - 1396
     - ``g_region[4].u_region.buffer_q[0][8]$_DFFE_PP_``
     - +22.0
     - ``g_region[4].u_region.window_history_q[2][12]$_DFF_P_``
     - +60.4
   * - 6
     - 1396
     - ``g_region[5].u_region.buffer_q[0][2]$_DFFE_PP_``
     - +20.7
     - ``g_region[5].u_region.buffer_q[2][18]$_DFFE_PP_``
     - +70.1
   * - 7
     - 1397
     - ``g_region[5].u_region.buffer_q[2][22]$_DFFE_PP_``
     - +19.1
     - ``g_region[5].u_region.gather_q[21]$_DFFE_PP_``
     - +88.5
   * - 8
     - 96
     - ``u_ring.request_wdata_q[11]$_DFFE_PP_``
     - +55.9
     - ``u_ring.u_core_ready_sync.stage2_q$_DFF_P_``
     - +126.9

