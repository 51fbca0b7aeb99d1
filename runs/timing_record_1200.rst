Timing record of the 1.2 GHz grade
==================================

This is the timing record of layout 1200-3 of the runs table, the layout of
the 1.2 GHz grade (core clock 833 ps) with the leaf clock gates of release
1.3, made by ``make timing-record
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
     - Sign-off (release 1.3)
     - Difference
   * - Setup, func at SS
     - +24.9 ps
     - +35.3 ps
     - 10.4 ps
   * - Setup, shift at SS
     - +227.1 ps
     - +235.5 ps
     - 8.4 ps
   * - Hold, func and shift at FF
     - +8.4 ps
     - +8.4 ps
     - 0.0 ps

The worst setup endpoint in func is an SRAM address here
(``g_region[3].u_region.u_sram.u_macro/addr_in[4]``, +24.9 ps), while
sign-off names ``addr_in[6]`` of the same SRAM from ``base_row_q[2]``
(+35.3 ps). In shift both name ``core_rst_n`` into
``g_region[1].u_region.accumulator_q[5][14]``. As at 1.0625 GHz, our setup
figures are the lower ones.

The root clock gate enables have +450.7 ps or more at 833 ps (+494.5 ps in
release 1.2). The 118 leaf gates have +34.5 ps or more at SS, the worst
being the tap-copy compare of ``g_coef[*]``, whose enable is computed from
the accumulator in the same cycle, and +53.1 ps or more at FF. At a clock
5% faster than the grade (793 ps) the SRAM addresses would fail by up to
14.8 ps, the region sums by 10.5 ps and the leaf gate enables by 5.2 ps.

Timing exceptions
-----------------

``make exception-table GRADE=1200`` on layout 1200-3 (release 1.3) and on
the final DEF of layout 1200-2 (release 1.2) found the same endpoints for
every exception as in ``dfe``, with the bounds at 833 ps: 4,926 a mode in
release 1.3 and 3,250 in release 1.2. The sums over both modes, 9,852 and
6,500, equal sign-off's ``excepted_endpoints`` for the grade. The table,
the reasons and the growth are in ``timing_record.rst``, section Timing
exceptions.

Excerpt
-------

Layout build/dfe_1200/flow/6_final.odb, written 2026-12-23 23:39 UTC, with build/dfe_1200/flow/6_final.spef.
Layout of commit 74504c3: the stamps of every synthesis and layout stage hold its files (checked at 1522168).

Worst setup slack, func at SS: +24.9 ps at ``g_region[3].u_region.u_sram.u_macro/addr_in[4]`` (SRAM paths).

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
     - +29.1
     - ``g_region[1].u_region.plus_one_q[7]$_DFF_P_/QN``
     - ``g_region[1].u_region.region_sum_q[3][16]$_DFF_P_/D``
     - 65.1
     - 64.9 ``_056082_ (FAx1_ASAP7_75t_L)``
     - 1.9 ``net1314``
     - 15.6
   * - region sums
     - +29.3
     - ``g_region[3].u_region.g_coef[0].coef_q[1]$_SDFF_PP0_/QN``
     - ``g_region[3].u_region.region_sum_q[4][8]$_DFF_P_/D``
     - 83.3
     - 55.7 ``_079328_ (FAx1_ASAP7_75t_L)``
     - 0.7 ``_042248_``
     - 24.7
   * - region sums
     - +30.6
     - ``g_region[0].u_region.minus_one_q[6]$_DFF_P_/QN``
     - ``g_region[0].u_region.region_sum_q[0][15]$_DFF_P_/D``
     - 66.5
     - 102.0 ``_069978_ (FAx1_ASAP7_75t_L)``
     - 2.1 ``net3380``
     - 16.5
   * - region sums
     - +30.6
     - ``g_region[2].u_region.g_coef[4].triple_q[3]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.region_sum_q[4][15]$_DFF_P_/D``
     - 79.8
     - 48.9 ``_079273_ (XOR2x2_ASAP7_75t_L)``
     - 2.3 ``_041858_``
     - 24.0
   * - region sums
     - +32.1
     - ``g_region[2].u_region.minus_one_q[5]$_DFF_P_/QN``
     - ``g_region[2].u_region.region_sum_q[3][15]$_DFF_P_/D``
     - 62.7
     - 45.7 ``_051259_ (AO221x1_ASAP7_75t_L)``
     - 2.6 ``net3570``
     - 24.3
   * - region sums
     - +32.2
     - ``g_region[0].u_region.minus_one_q[6]$_DFF_P_/QN``
     - ``g_region[0].u_region.region_sum_q[0][16]$_DFF_P_/D``
     - 66.5
     - 102.0 ``_069978_ (FAx1_ASAP7_75t_L)``
     - 2.1 ``net3380``
     - 16.5
   * - region sums
     - +33.2
     - ``g_region[1].u_region.plus_one_q[12]$_DFF_P_/QN``
     - ``g_region[1].u_region.region_sum_q[5][5]$_DFF_P_/D``
     - 111.9
     - 65.4 ``_079766_ (FAx1_ASAP7_75t_L)``
     - 5.6 ``_004812_``
     - 25.0
   * - SRAM paths
     - +24.9
     - ``g_region[3].u_region.base_row_q[2]$_SDFFE_PP1P_/QN``
     - ``g_region[3].u_region.u_sram.u_macro/addr_in[4]``
     - 80.1
     - 49.2 ``_057063_ (AO221x2_ASAP7_75t_L)``
     - 0.9 ``_017042_``
     - 50.0
   * - SRAM paths
     - +25.2
     - ``g_region[3].u_region.base_row_q[2]$_SDFFE_PP1P_/QN``
     - ``g_region[3].u_region.u_sram.u_macro/addr_in[6]``
     - 80.1
     - 49.4 ``_057076_ (AO221x2_ASAP7_75t_L)``
     - 0.9 ``_017055_``
     - 50.0
   * - SRAM paths
     - +31.6
     - ``g_region[3].u_region.base_row_q[2]$_SDFFE_PP1P_/QN``
     - ``g_region[3].u_region.u_sram.u_macro/addr_in[2]``
     - 80.1
     - 50.1 ``_057056_ (AO221x1_ASAP7_75t_L)``
     - 1.4 ``_017035_``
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
     - +458.4
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 72.4
     - 22.2 ``_057140_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_017119_``
     - 46.1
     - -205.5
   * - ``g_region[1].u_gate_region.u_icg``
     - +452.2
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 75.9
     - 24.0 ``_057139_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_006503_``
     - 46.6
     - -205.6
   * - ``g_region[2].u_gate_region.u_icg``
     - +470.9
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 76.6
     - 22.0 ``_057138_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_006504_``
     - 45.6
     - -189.2
   * - ``g_region[3].u_gate_region.u_icg``
     - +450.7
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 75.0
     - 25.8 ``_057137_ (INVx1_ASAP7_75t_L)``
     - 0.4 ``_017116_``
     - 47.1
     - -205.9
   * - ``u_gate_lanes.u_icg``
     - +532.5
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 70.2
     - 15.5 ``_057228_ (INVx1_ASAP7_75t_L)``
     - 0.1 ``_007910_``
     - 44.4
     - -142.2
   * - ``u_gate_rls.u_icg``
     - +489.0
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 78.4
     - 23.8 ``_057141_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_007896_``
     - 46.3
     - -167.0

Worst leaf clock gate enable, func at SS: +34.5 ps.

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
     - 12
     - +492.3
     - ``g_region[1].u_region.g_buffer[2].u_gate.u_icg/ENA``
     - ``g_region[1].u_region.read_slot_q[2]$_DFFE_PP_/QN``
     - -99.0
   * - ``g_region[*].u_region.g_coef[*].u_gate.u_icg``
     - 32
     - +34.5
     - ``g_region[2].u_region.g_coef[2].u_gate.u_icg/ENA``
     - ``g_region[2].u_region.accumulator_q[2][9]$_SDFF_PP0_/QN``
     - -58.3
   * - ``g_region[*].u_region.g_queue[*].u_gate.u_icg``
     - 40
     - +425.3
     - ``g_region[0].u_region.g_queue[3].u_gate.u_icg/ENA``
     - ``g_region[0].u_region.lane_valid_e10_q$_SDFF_PP0_/QN``
     - -69.8
   * - ``g_region[*].u_region.u_gate_gather.u_icg``
     - 4
     - +434.4
     - ``g_region[1].u_region.u_gate_gather.u_icg/ENA``
     - ``g_region[1].u_region.lane_valid_e10_q$_SDFF_PP0_/QN``
     - -66.5
   * - ``g_region[*].u_region.u_gate_measure.u_icg``
     - 4
     - +608.0
     - ``g_region[0].u_region.u_gate_measure.u_icg/ENA``
     - ``g_region[0].u_region.visit_e4_q$_SDFF_PP0_/QN``
     - -53.7
   * - ``g_region[*].u_region.u_gate_retarget_position.u_icg``
     - 4
     - +368.3
     - ``g_region[2].u_region.u_gate_retarget_position.u_icg/ENA``
     - ``g_region[2].u_region.cfg_wdata_e2_q[8]$_DFFE_PP_/QN``
     - -45.7
   * - ``g_region[*].u_region.u_gate_retarget_quotient.u_icg``
     - 4
     - +589.2
     - ``g_region[3].u_region.u_gate_retarget_quotient.u_icg/ENA``
     - ``g_region[3].u_region.retarget_q[0]$_SDFF_PP0_/QN``
     - -47.3
   * - ``g_region[*].u_region.u_gate_weighted.u_icg``
     - 4
     - +515.4
     - ``g_region[3].u_region.u_gate_weighted.u_icg/ENA``
     - ``g_region[3].u_region.visit_e3_q$_SDFF_PP0_/QN``
     - -93.4
   * - ``u_ring.u_gate_write_group.u_icg``
     - 1
     - +465.5
     - ``u_ring.u_gate_write_group.u_icg/ENA``
     - ``u_ring.cfg_valid_q$_SDFFE_PP0P_/QN``
     - -70.9
   * - ``u_rls.g_delay[*].u_gate_delay.u_icg``
     - 4
     - +283.4
     - ``u_rls.g_delay[0].u_gate_delay.u_icg/ENA``
     - ``u_rls.pending_region_q[2]$_DFFE_PP_/QN``
     - -37.9
   * - ``u_rls.g_state[*].u_gate_state.u_icg``
     - 4
     - +440.4
     - ``u_rls.g_state[1].u_gate_state.u_icg/ENA``
     - ``u_rls.visit_e8_q[1]$_SDFF_PP0_/QN``
     - -72.9
   * - ``u_rls.u_gate_error.u_icg``
     - 1
     - +452.0
     - ``u_rls.u_gate_error.u_icg/ENA``
     - ``u_rls.visit_e6_q[2]$_SDFF_PP0_/QN``
     - -70.6
   * - ``u_rls.u_gate_limits.u_icg``
     - 1
     - +596.1
     - ``u_rls.u_gate_limits.u_icg/ENA``
     - ``u_rls.boundary_e3_q$_SDFF_PP0_/QN``
     - -67.0
   * - ``u_rls.u_gate_measure.u_icg``
     - 1
     - +488.7
     - ``u_rls.u_gate_measure.u_icg/ENA``
     - ``g_region[3].u_region.measure_valid_q$_SDFF_PP0_/QN``
     - -81.0
   * - ``u_rls.u_gate_setting.u_icg``
     - 1
     - +412.9
     - ``u_rls.u_gate_setting.u_icg/ENA``
     - ``u_rls.address_e2_q[7]$_DFF_P_/QN``
     - -65.2
   * - ``u_rls.u_gate_update.u_icg``
     - 1
     - +561.5
     - ``u_rls.u_gate_update.u_icg/ENA``
     - ``u_rls.visit_e7_q[0]$_SDFF_PP0_/QN``
     - -74.7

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
     - +206.8
     - ``eq_sample[12]``
     - ``u_input.sample_e0_q[12]$_DFFE_PP_/D``
     - 157.4
   * - ``eq_sample``
     - fall
     - 375
     - +192.9
     - ``eq_sample[12]``
     - ``u_input.sample_e0_q[12]$_DFFE_PP_/D``
     - 178.7
   * - ``eq_valid``
     - rise
     - 375
     - +117.4
     - ``eq_valid``
     - ``u_input.sample_e0_q[49]$_DFFE_PP_/D``
     - 247.9
   * - ``eq_valid``
     - fall
     - 375
     - +103.1
     - ``eq_valid``
     - ``u_input.sample_e0_q[49]$_DFFE_PP_/D``
     - 269.9
   * - ``dec_decision``
     - rise
     - 425
     - +192.6
     - ``dec_decision[4]``
     - ``u_output.dec_decision_q[4]$_SDFFE_PP0P_/QN``
     - 148.8
   * - ``dec_decision``
     - fall
     - 425
     - +196.9
     - ``dec_decision[4]``
     - ``u_output.dec_decision_q[4]$_SDFFE_PP0P_/QN``
     - 144.6
   * - ``dec_sample``
     - rise
     - 425
     - +193.3
     - ``dec_sample[30]``
     - ``u_output.dec_sample_q[30]$_SDFFE_PP0P_/QN``
     - 148.1
   * - ``dec_sample``
     - fall
     - 425
     - +197.4
     - ``dec_sample[30]``
     - ``u_output.dec_sample_q[30]$_SDFFE_PP0P_/QN``
     - 144.0
   * - ``dec_valid``
     - rise
     - 425
     - +221.8
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 119.0
   * - ``dec_valid``
     - fall
     - 425
     - +224.2
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 116.6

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
     - 26
     - +29.1
     - -10.5
     - ``g_region[1].u_region.region_sum_q[3][16]$_DFF_P_/D``
   * - LMS and ring writes
     - 1920
     - 4
     - +35.2
     - -4.5
     - ``g_region[0].u_region.accumulator_q[4][17]$_SDFF_PP0_/D``
   * - lane sums and slicer
     - 1014
     - 0
     - +41.6
     - +1.9
     - ``g_lane[1].u_lane.sum_q[17]$_DFF_P_/D``
   * - SRAM paths
     - 996
     - 6
     - +24.9
     - -14.8
     - ``g_region[3].u_region.u_sram.u_macro/addr_in[4]``
   * - ports
     - 249
     - 0
     - +103.1
     - +63.4
     - ``u_input.sample_e0_q[49]$_DFFE_PP_/D``
   * - crossings and resets
     - 3697
     - 0
     - +186.4
     - +146.7
     - ``g_region[2].u_region.visit_e3_q$_SDFF_PP0_/D``
   * - clock gate enables
     - 124
     - 3
     - +34.5
     - -5.2
     - ``g_region[2].u_region.g_coef[2].u_gate.u_icg/ENA``
   * - other
     - 10355
     - 12
     - +33.4
     - -6.3
     - ``g_region[1].u_region.weighted_q[1][12]$_DFF_P_/D``

Worst hold slack, func at FF: +8.4 ps at ``g_lane[2].u_lane.sum_q[11]$_DFF_P_/SI`` (crossings and resets).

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
   * - crossings and resets
     - +8.4
     - ``u_core_reset.stage_q[1]$_DFF_P_/QN``
     - ``g_lane[2].u_lane.sum_q[11]$_DFF_P_/SI``
     - 35.4
     - -
     - 0.1 ``_006627_``
     - 6.5
   * - other
     - +8.6
     - ``g_region[2].u_region.g_queue[0].queue_q[5][2]$_DFF_P_/QN``
     - ``g_region[2].u_region.g_queue[9].queue_q[4][0]$_DFF_P_/SI``
     - 30.2
     - -
     - 0.1 ``_001521_``
     - 7.0
   * - other
     - +8.8
     - ``g_region[3].u_region.g_queue[4].queue_q[4][1]$_DFF_P_/QN``
     - ``g_region[3].u_region.g_queue[9].queue_q[4][1]$_DFF_P_/SI``
     - 29.9
     - -
     - 0.1 ``_001202_``
     - 6.9
   * - other
     - +8.9
     - ``g_region[2].u_region.g_queue[7].queue_q[4][1]$_DFF_P_/QN``
     - ``g_region[2].u_region.g_queue[3].queue_q[4][1]$_DFF_P_/SI``
     - 32.4
     - -
     - 0.1 ``_001532_``
     - 6.8
   * - other
     - +9.3
     - ``g_region[1].u_region.g_queue[2].queue_q[2][1]$_DFF_P_/QN``
     - ``g_region[1].u_region.g_queue[8].queue_q[2][1]$_DFF_P_/SI``
     - 30.5
     - -
     - 0.1 ``_001974_``
     - 6.9
   * - other
     - +9.4
     - ``g_region[3].u_region.g_queue[4].queue_q[7][1]$_DFF_P_/QN``
     - ``g_region[3].u_region.accumulator_q[2][1]$_SDFF_PP0_/SI``
     - 31.1
     - -
     - 0.1 ``_001082_``
     - 6.4
   * - other
     - +9.4
     - ``g_region[2].u_region.g_queue[3].queue_q[1][0]$_DFF_P_/QN``
     - ``g_region[2].u_region.g_queue[5].queue_q[1][0]$_DFF_P_/SI``
     - 32.2
     - -
     - 0.1 ``_001667_``
     - 6.7
   * - other
     - +9.4
     - ``g_region[2].u_region.accumulator_q[2][1]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.accumulator_q[0][0]$_SDFF_PP0_/SI``
     - 32.1
     - -
     - 0.2 ``_000430_``
     - 6.5
   * - other
     - +9.5
     - ``g_region[2].u_region.g_queue[5].queue_q[5][1]$_DFF_P_/QN``
     - ``g_region[2].u_region.g_queue[3].queue_q[5][1]$_DFF_P_/SI``
     - 30.5
     - -
     - 0.1 ``_001500_``
     - 7.0
   * - other
     - +9.5
     - ``g_region[1].u_region.g_coef[2].coef_q[0]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.weighted_q[0][5]$_DFF_P_/SI``
     - 31.9
     - -
     - 0.5 ``_004944_``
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
     - +139.7
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 33.2
     - 7.4 ``_057140_ (INVx1_ASAP7_75t_L)``
     - 0.2 ``_017119_``
     - -10.4
     - 86.7
   * - ``g_region[1].u_gate_region.u_icg``
     - +142.1
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 34.5
     - 8.1 ``_057139_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_006503_``
     - -10.6
     - 86.8
   * - ``g_region[2].u_gate_region.u_icg``
     - +129.3
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 33.3
     - 8.8 ``_057138_ (INVx1_ASAP7_75t_L)``
     - 0.4 ``_006504_``
     - -9.5
     - 75.5
   * - ``g_region[3].u_gate_region.u_icg``
     - +143.1
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 34.3
     - 8.8 ``_057137_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_017116_``
     - -10.8
     - 87.2
   * - ``u_gate_lanes.u_icg``
     - +99.5
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 30.5
     - 6.2 ``_057228_ (INVx1_ASAP7_75t_L)``
     - 0.1 ``_007910_``
     - -9.7
     - 44.9
   * - ``u_gate_rls.u_icg``
     - +124.1
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 34.0
     - 9.6 ``_057141_ (INVx1_ASAP7_75t_L)``
     - 0.2 ``_007896_``
     - -10.1
     - 61.7

Worst leaf clock gate enable, func at FF: +53.1 ps.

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
     - 12
     - +93.6
     - ``g_region[3].u_region.g_buffer[0].u_gate.u_icg/ENA``
     - ``g_region[3].u_region.read_slot_q[0]$_DFFE_PP_/QN``
     - 13.1
   * - ``g_region[*].u_region.g_coef[*].u_gate.u_icg``
     - 32
     - +84.8
     - ``g_region[1].u_region.g_coef[1].u_gate.u_icg/ENA``
     - ``g_region[1].u_region.g_coef[1].triple_q[12]$_SDFF_PP0_/QN``
     - -4.4
   * - ``g_region[*].u_region.g_queue[*].u_gate.u_icg``
     - 40
     - +73.0
     - ``g_region[1].u_region.g_queue[9].u_gate.u_icg/ENA``
     - ``g_region[1].u_region.push_slot_q[9]$_SDFFE_PP0P_/QN``
     - 0.2
   * - ``g_region[*].u_region.u_gate_gather.u_icg``
     - 4
     - +78.3
     - ``g_region[3].u_region.u_gate_gather.u_icg/ENA``
     - ``g_region[3].u_region.decided_odd_q$_SDFFE_PP0P_/QN``
     - -4.0
   * - ``g_region[*].u_region.u_gate_measure.u_icg``
     - 4
     - +53.1
     - ``g_region[3].u_region.u_gate_measure.u_icg/ENA``
     - ``g_region[3].u_region.visit_e4_q$_SDFF_PP0_/QN``
     - -12.6
   * - ``g_region[*].u_region.u_gate_retarget_position.u_icg``
     - 4
     - +85.0
     - ``g_region[1].u_region.u_gate_retarget_position.u_icg/ENA``
     - ``g_region[1].u_region.cfg_wdata_e2_q[10]$_DFFE_PP_/QN``
     - -12.9
   * - ``g_region[*].u_region.u_gate_retarget_quotient.u_icg``
     - 4
     - +61.4
     - ``g_region[2].u_region.u_gate_retarget_quotient.u_icg/ENA``
     - ``g_region[2].u_region.retarget_q[0]$_SDFF_PP0_/QN``
     - -25.0
   * - ``g_region[*].u_region.u_gate_weighted.u_icg``
     - 4
     - +77.9
     - ``g_region[1].u_region.u_gate_weighted.u_icg/ENA``
     - ``g_region[1].u_region.visit_e3_q$_SDFF_PP0_/QN``
     - 7.9
   * - ``u_ring.u_gate_write_group.u_icg``
     - 1
     - +67.0
     - ``u_ring.u_gate_write_group.u_icg/ENA``
     - ``u_ring.gate_reset_q$_SDFF_PP1_/QN``
     - 0.9
   * - ``u_rls.g_delay[*].u_gate_delay.u_icg``
     - 4
     - +87.7
     - ``u_rls.g_delay[1].u_gate_delay.u_icg/ENA``
     - ``u_rls.late_write_q[1]$_SDFFE_PP0P_/QN``
     - -21.3
   * - ``u_rls.g_state[*].u_gate_state.u_icg``
     - 4
     - +98.1
     - ``u_rls.g_state[2].u_gate_state.u_icg/ENA``
     - ``u_rls.gate_reset_q$_SDFF_PP1_/QN``
     - -0.2
   * - ``u_rls.u_gate_error.u_icg``
     - 1
     - +116.1
     - ``u_rls.u_gate_error.u_icg/ENA``
     - ``u_rls.visit_e6_q[1]$_SDFF_PP0_/QN``
     - 1.0
   * - ``u_rls.u_gate_limits.u_icg``
     - 1
     - +75.6
     - ``u_rls.u_gate_limits.u_icg/ENA``
     - ``u_rls.boundary_e3_q$_SDFF_PP0_/QN``
     - -1.2
   * - ``u_rls.u_gate_measure.u_icg``
     - 1
     - +92.6
     - ``u_rls.u_gate_measure.u_icg/ENA``
     - ``g_region[0].u_region.measure_valid_q$_SDFF_PP0_/QN``
     - 8.0
   * - ``u_rls.u_gate_setting.u_icg``
     - 1
     - +90.4
     - ``u_rls.u_gate_setting.u_icg/ENA``
     - ``u_rls.write_e2_q$_SDFF_PP0_/QN``
     - -1.8
   * - ``u_rls.u_gate_update.u_icg``
     - 1
     - +83.9
     - ``u_rls.u_gate_update.u_icg/ENA``
     - ``u_rls.visit_e7_q[0]$_SDFF_PP0_/QN``
     - 5.7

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
     - +35.1
     - ``eq_sample[45]``
     - ``u_input.sample_e0_q[45]$_DFFE_PP_/D``
     - 57.0
   * - ``eq_sample``
     - fall
     - 375
     - +24.1
     - ``eq_sample[45]``
     - ``u_input.sample_e0_q[45]$_DFFE_PP_/D``
     - 56.3
   * - ``eq_valid``
     - rise
     - 375
     - +30.2
     - ``eq_valid``
     - ``u_input.sample_e0_q[17]$_DFFE_PP_/D``
     - 64.9
   * - ``eq_valid``
     - fall
     - 375
     - +36.0
     - ``eq_valid``
     - ``u_input.valid_e0_q$_SDFF_PP0_/D``
     - 69.8
   * - ``dec_decision``
     - rise
     - 425
     - +34.4
     - ``dec_decision[3]``
     - ``u_output.dec_decision_q[3]$_SDFFE_PP0P_/QN``
     - 55.7
   * - ``dec_decision``
     - fall
     - 425
     - +34.6
     - ``dec_decision[0]``
     - ``u_output.dec_decision_q[0]$_SDFFE_PP0P_/QN``
     - 55.6
   * - ``dec_sample``
     - rise
     - 425
     - +31.8
     - ``dec_sample[58]``
     - ``u_output.dec_sample_q[58]$_SDFFE_PP0P_/QN``
     - 53.3
   * - ``dec_sample``
     - fall
     - 425
     - +32.2
     - ``dec_sample[58]``
     - ``u_output.dec_sample_q[58]$_SDFFE_PP0P_/QN``
     - 53.8
   * - ``dec_valid``
     - rise
     - 425
     - +31.2
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 52.2
   * - ``dec_valid``
     - fall
     - 425
     - +31.6
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 52.6

Worst setup slack, shift at SS: +227.1 ps at ``g_region[1].u_region.accumulator_q[5][14]$_SDFF_PP0_/D`` (crossings and resets).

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
     - 978
     - ``g_region[2].u_region.gather_q[9]$_DFF_P_``
     - +6779.7
     - ``g_region[2].u_region.g_buffer[2].buffer_q[22]$_DFF_P_``
     - +6767.3
   * - 1
     - 978
     - ``g_region[2].u_region.g_buffer[0].buffer_q[2]$_DFF_P_``
     - +6779.9
     - ``g_region[2].u_region.window_history_q[4][17]$_DFF_P_``
     - +6775.5
   * - 2
     - 979
     - ``g_region[2].u_region.window_history_q[5][17]$_DFF_P_``
     - +6782.5
     - ``g_region[2].u_region.error_sign_e10_q[0]$_DFFE_PP_``
     - +6753.2
   * - 3
     - 978
     - ``g_region[2].u_region.g_queue[7].queue_q[7][0]$_DFF_P_``
     - +6806.4
     - ``g_region[2].u_region.g_queue[0].queue_q[4][0]$_DFF_P_``
     - +6805.7
   * - 4
     - 978
     - ``g_region[2].u_region.g_queue[8].queue_q[4][1]$_DFF_P_``
     - +6793.0
     - ``g_region[3].u_region.accumulator_q[6][16]$_SDFF_PP0_``
     - +6761.7
   * - 5
     - 979
     - ``g_region[3].u_region.accumulator_q[7][0]$_SDFF_PP0_``
     - +6803.8
     - ``g_region[3].u_region.g_queue[7].queue_q[4][3]$_DFF_P_``
     - +6780.9
   * - 6
     - 978
     - ``g_region[3].u_region.g_queue[8].queue_q[6][2]$_DFF_P_``
     - +6778.2
     - ``g_region[3].u_region.g_queue[4].queue_q[5][0]$_DFF_P_``
     - +6783.8
   * - 7
     - 979
     - ``g_region[3].u_region.gather_q[1]$_DFF_P_``
     - +6793.7
     - ``g_region[3].u_region.reliability_e10_q[16]$_DFFE_PP_``
     - +6762.2
   * - 8
     - 96
     - ``u_ring.fetch_data_q[15]$_DFFE_PP_``
     - +6791.8
     - ``u_ring.fetch_data_q[6]$_DFFE_PP_``
     - +6774.2

Worst hold slack, shift at FF: +8.4 ps at ``g_lane[2].u_lane.sum_q[11]$_DFF_P_/SI`` (crossings and resets).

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
     - 978
     - ``g_region[2].u_region.gather_q[9]$_DFF_P_``
     - +23.4
     - ``g_region[2].u_region.g_buffer[2].buffer_q[22]$_DFF_P_``
     - +51.4
   * - 1
     - 978
     - ``g_region[2].u_region.g_buffer[0].buffer_q[2]$_DFF_P_``
     - +24.5
     - ``g_region[2].u_region.window_history_q[4][17]$_DFF_P_``
     - +48.0
   * - 2
     - 979
     - ``g_region[2].u_region.window_history_q[5][17]$_DFF_P_``
     - +24.3
     - ``g_region[2].u_region.error_sign_e10_q[0]$_DFFE_PP_``
     - +56.3
   * - 3
     - 978
     - ``g_region[2].u_region.g_queue[7].queue_q[7][0]$_DFF_P_``
     - +11.6
     - ``g_region[2].u_region.g_queue[0].queue_q[4][0]$_DFF_P_``
     - +33.1
   * - 4
     - 978
     - ``g_region[2].u_region.g_queue[8].queue_q[4][1]$_DFF_P_``
     - +18.7
     - ``g_region[3].u_region.accumulator_q[6][16]$_SDFF_PP0_``
     - +58.0
   * - 5
     - 979
     - ``g_region[3].u_region.accumulator_q[7][0]$_SDFF_PP0_``
     - +10.4
     - ``g_region[3].u_region.g_queue[7].queue_q[4][3]$_DFF_P_``
     - +51.2
   * - 6
     - 978
     - ``g_region[3].u_region.g_queue[8].queue_q[6][2]$_DFF_P_``
     - +20.2
     - ``g_region[3].u_region.g_queue[4].queue_q[5][0]$_DFF_P_``
     - +49.2
   * - 7
     - 979
     - ``g_region[3].u_region.gather_q[1]$_DFF_P_``
     - +20.7
     - ``g_region[3].u_region.reliability_e10_q[16]$_DFFE_PP_``
     - +61.2
   * - 8
     - 96
     - ``u_ring.fetch_data_q[15]$_DFFE_PP_``
     - +40.5
     - ``u_ring.fetch_data_q[6]$_DFFE_PP_``
     - +79.3
