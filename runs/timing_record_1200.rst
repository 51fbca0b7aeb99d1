Timing record of the 1.2 GHz grade
==================================

This is the timing record of layout 1200-9 of the runs table, the layout of
the 1.2 GHz grade (core clock 833 ps) of release 1.4, with the chains
restitched after the tree (commit 6968651), made by ``make timing-record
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
     - Sign-off (release 1.4)
     - Difference
   * - Setup, func at SS
     - +22.7 ps
     - +29.1 ps
     - 6.4 ps
   * - Setup, shift at SS
     - +202.8 ps
     - +214.8 ps
     - 12.0 ps
   * - Hold, func and shift at FF
     - +6.3 ps
     - +7.0 ps
     - 0.7 ps

In func this record names a region sum of region 0 (``region_sum_q[5][16]``,
+22.7 ps), and sign-off the window retarget of region 3
(``retarget_position_q[5]`` to ``retarget_quotient_q[7]``, +29.1 ps). In
shift both name ``core_rst_n`` into an LMS accumulator of region 1. In hold
both name region 0's region sum into lane 0's partial sum
(``partial_q[16]``), a path from a region tile to the lanes. As at
1.0625 GHz, our figures are the lower ones.

The root clock gate enables have +451.3 ps or more at 833 ps (+450.7 ps in
release 1.3). The 118 leaf gates have +28.3 ps or more at SS (+34.5 ps), the
worst being the tap-copy compare of ``g_coef[*]``, and +54.7 ps or more at
FF.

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

Layout build/dfe_1200/flow/6_final.odb, written 2026-12-24 05:03 UTC, with build/dfe_1200/flow/6_final.spef.
Layout of commit 6968651: the stamps of every synthesis and layout stage hold its files (checked at 6968651).

Worst setup slack, func at SS: +22.7 ps at ``g_region[0].u_region.region_sum_q[5][16]$_DFF_P_/D`` (region sums).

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
     - +22.7
     - ``g_region[0].u_region.g_coef[3].triple_q[1]$_SDFF_PP0_/QN``
     - ``g_region[0].u_region.region_sum_q[5][16]$_DFF_P_/D``
     - 90.6
     - 49.5 ``remap11048 (XOR2x2_ASAP7_75t_L)``
     - 4.0 ``net3076``
     - 27.0
   * - region sums
     - +26.4
     - ``g_region[2].u_region.minus_three_q[12]$_DFF_P_/QN``
     - ``g_region[2].u_region.region_sum_q[5][13]$_DFF_P_/D``
     - 72.9
     - 51.9 ``remap15016 (XOR2x2_ASAP7_75t_L)``
     - 5.1 ``_009878_``
     - 26.5
   * - LMS and ring writes
     - +26.6
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.accumulator_q[5][15]$_SDFF_PP0_/D``
     - 85.8
     - 68.0 ``_065489_ (AO332x1_ASAP7_75t_L)``
     - 0.7 ``net2397``
     - 23.4
   * - LMS and ring writes
     - +27.4
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.accumulator_q[6][17]$_SDFF_PP0_/D``
     - 85.8
     - 69.2 ``_065204_ (AO332x1_ASAP7_75t_L)``
     - 2.6 ``_025618_``
     - 23.6
   * - LMS and ring writes
     - +27.8
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.accumulator_q[6][16]$_SDFF_PP0_/D``
     - 85.8
     - 69.2 ``_065204_ (AO332x1_ASAP7_75t_L)``
     - 2.6 ``_025618_``
     - 23.6
   * - LMS and ring writes
     - +28.3
     - ``g_region[0].u_region.cfg_addr_e2_q[4]$_SDFF_PP0_/QN``
     - ``g_region[0].u_region.accumulator_q[4][15]$_SDFF_PP0_/D``
     - 74.0
     - 55.9 ``_067406_ (AO332x1_ASAP7_75t_L)``
     - 3.9 ``net2621``
     - 25.8
   * - LMS and ring writes
     - +29.0
     - ``g_region[0].u_region.cfg_addr_e2_q[4]$_SDFF_PP0_/QN``
     - ``g_region[0].u_region.accumulator_q[4][17]$_SDFF_PP0_/D``
     - 74.0
     - 60.4 ``_067413_ (AO332x1_ASAP7_75t_L)``
     - 3.9 ``net2621``
     - 26.5
   * - clock gate enables
     - +28.3
     - ``g_region[2].u_region.accumulator_q[4][9]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.g_coef[4].u_gate.u_icg/ENA``
     - 88.5
     - 57.2 ``_058880_ (FAx1_ASAP7_75t_L)``
     - 1.0 ``_019066_``
     - 47.4
   * - other
     - +23.3
     - ``g_region[3].u_region.retarget_position_q[5]$_DFF_P_/QN``
     - ``g_region[3].u_region.retarget_quotient_q[7]$_DFF_P_/D``
     - 97.1
     - 78.2 ``_084866_ (FAx1_ASAP7_75t_L)``
     - 0.6 ``_006478_``
     - 23.1
   * - other
     - +25.4
     - ``g_region[1].u_region.accumulator_q[7][9]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.weighted_q[3][14]$_DFF_P_/D``
     - 89.7
     - 73.3 ``_071589_ (FAx1_ASAP7_75t_L)``
     - 1.4 ``_000509_``
     - 22.6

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
     - +453.9
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 74.2
     - 23.9 ``_057140_ (INVx1_ASAP7_75t_L)``
     - 0.4 ``_017119_``
     - 46.6
     - -205.8
   * - ``g_region[1].u_gate_region.u_icg``
     - +453.3
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 75.1
     - 23.6 ``_057139_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_017118_``
     - 46.5
     - -206.0
   * - ``g_region[2].u_gate_region.u_icg``
     - +469.9
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 78.1
     - 21.3 ``_057138_ (INVx1_ASAP7_75t_L)``
     - 0.4 ``_006504_``
     - 45.5
     - -189.6
   * - ``g_region[3].u_gate_region.u_icg``
     - +451.3
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 74.7
     - 25.3 ``_057137_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_017116_``
     - 47.0
     - -206.2
   * - ``u_gate_lanes.u_icg``
     - +530.4
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 71.6
     - 15.7 ``_057228_ (INVx1_ASAP7_75t_L)``
     - 0.1 ``_007910_``
     - 44.4
     - -142.5
   * - ``u_gate_rls.u_icg``
     - +487.8
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 78.3
     - 24.5 ``_057141_ (INVx1_ASAP7_75t_L)``
     - 0.4 ``_007896_``
     - 46.5
     - -167.3

Worst leaf clock gate enable, func at SS: +28.3 ps.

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
     - +489.5
     - ``g_region[1].u_region.g_buffer[2].u_gate.u_icg/ENA``
     - ``g_region[1].u_region.read_slot_q[2]$_DFFE_PP_/QN``
     - -99.3
   * - ``g_region[*].u_region.g_coef[*].u_gate.u_icg``
     - 32
     - +28.3
     - ``g_region[2].u_region.g_coef[4].u_gate.u_icg/ENA``
     - ``g_region[2].u_region.accumulator_q[4][9]$_SDFF_PP0_/QN``
     - -63.2
   * - ``g_region[*].u_region.g_queue[*].u_gate.u_icg``
     - 40
     - +410.4
     - ``g_region[0].u_region.g_queue[0].u_gate.u_icg/ENA``
     - ``g_region[0].u_region.lane_valid_e10_q$_SDFF_PP0_/QN``
     - -70.2
   * - ``g_region[*].u_region.u_gate_gather.u_icg``
     - 4
     - +417.1
     - ``g_region[1].u_region.u_gate_gather.u_icg/ENA``
     - ``g_region[1].u_region.lane_valid_e10_q$_SDFF_PP0_/QN``
     - -67.1
   * - ``g_region[*].u_region.u_gate_measure.u_icg``
     - 4
     - +605.9
     - ``g_region[0].u_region.u_gate_measure.u_icg/ENA``
     - ``g_region[0].u_region.visit_e4_q$_SDFF_PP0_/QN``
     - -55.0
   * - ``g_region[*].u_region.u_gate_retarget_position.u_icg``
     - 4
     - +368.6
     - ``g_region[2].u_region.u_gate_retarget_position.u_icg/ENA``
     - ``g_region[2].u_region.cfg_wdata_e2_q[4]$_DFFE_PP_/QN``
     - -44.8
   * - ``g_region[*].u_region.u_gate_retarget_quotient.u_icg``
     - 4
     - +584.6
     - ``g_region[3].u_region.u_gate_retarget_quotient.u_icg/ENA``
     - ``g_region[3].u_region.retarget_q[0]$_SDFF_PP0_/QN``
     - -47.4
   * - ``g_region[*].u_region.u_gate_weighted.u_icg``
     - 4
     - +517.8
     - ``g_region[3].u_region.u_gate_weighted.u_icg/ENA``
     - ``g_region[3].u_region.visit_e3_q$_SDFF_PP0_/QN``
     - -94.3
   * - ``u_ring.u_gate_write_group.u_icg``
     - 1
     - +460.7
     - ``u_ring.u_gate_write_group.u_icg/ENA``
     - ``u_ring.cfg_valid_q$_SDFFE_PP0P_/QN``
     - -72.3
   * - ``u_rls.g_delay[*].u_gate_delay.u_icg``
     - 4
     - +280.7
     - ``u_rls.g_delay[3].u_gate_delay.u_icg/ENA``
     - ``u_rls.pending_region_q[2]$_DFFE_PP_/QN``
     - -38.1
   * - ``u_rls.g_state[*].u_gate_state.u_icg``
     - 4
     - +440.8
     - ``u_rls.g_state[1].u_gate_state.u_icg/ENA``
     - ``u_rls.visit_e8_q[1]$_SDFF_PP0_/QN``
     - -72.5
   * - ``u_rls.u_gate_error.u_icg``
     - 1
     - +446.4
     - ``u_rls.u_gate_error.u_icg/ENA``
     - ``u_rls.visit_e6_q[2]$_SDFF_PP0_/QN``
     - -69.7
   * - ``u_rls.u_gate_limits.u_icg``
     - 1
     - +598.6
     - ``u_rls.u_gate_limits.u_icg/ENA``
     - ``u_rls.boundary_e3_q$_SDFF_PP0_/QN``
     - -66.9
   * - ``u_rls.u_gate_measure.u_icg``
     - 1
     - +490.7
     - ``u_rls.u_gate_measure.u_icg/ENA``
     - ``g_region[3].u_region.measure_valid_q$_SDFF_PP0_/QN``
     - -80.7
   * - ``u_rls.u_gate_setting.u_icg``
     - 1
     - +413.6
     - ``u_rls.u_gate_setting.u_icg/ENA``
     - ``u_rls.address_e2_q[7]$_DFF_P_/QN``
     - -65.4
   * - ``u_rls.u_gate_update.u_icg``
     - 1
     - +541.8
     - ``u_rls.u_gate_update.u_icg/ENA``
     - ``u_rls.visit_e7_q[0]$_SDFF_PP0_/QN``
     - -73.9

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
     - +214.4
     - ``eq_sample[51]``
     - ``u_input.sample_e0_q[51]$_DFFE_PP_/D``
     - 155.3
   * - ``eq_sample``
     - fall
     - 375
     - +202.5
     - ``eq_sample[51]``
     - ``u_input.sample_e0_q[51]$_DFFE_PP_/D``
     - 174.5
   * - ``eq_valid``
     - rise
     - 375
     - +77.5
     - ``eq_valid``
     - ``u_input.sample_e0_q[19]$_DFFE_PP_/D``
     - 299.8
   * - ``eq_valid``
     - fall
     - 375
     - +63.1
     - ``eq_valid``
     - ``u_input.sample_e0_q[19]$_DFFE_PP_/D``
     - 307.1
   * - ``dec_decision``
     - rise
     - 425
     - +200.3
     - ``dec_decision[6]``
     - ``u_output.dec_decision_q[6]$_SDFFE_PP0P_/QN``
     - 141.8
   * - ``dec_decision``
     - fall
     - 425
     - +204.6
     - ``dec_decision[6]``
     - ``u_output.dec_decision_q[6]$_SDFFE_PP0P_/QN``
     - 137.5
   * - ``dec_sample``
     - rise
     - 425
     - +194.6
     - ``dec_sample[28]``
     - ``u_output.dec_sample_q[28]$_SDFFE_PP0P_/QN``
     - 147.4
   * - ``dec_sample``
     - fall
     - 425
     - +199.1
     - ``dec_sample[28]``
     - ``u_output.dec_sample_q[28]$_SDFFE_PP0P_/QN``
     - 142.9
   * - ``dec_valid``
     - rise
     - 425
     - +213.5
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 128.0
   * - ``dec_valid``
     - fall
     - 425
     - +216.1
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 125.4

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
     - +22.7
     - -16.9
     - ``g_region[0].u_region.region_sum_q[5][16]$_DFF_P_/D``
   * - LMS and ring writes
     - 1920
     - 77
     - +26.6
     - -13.1
     - ``g_region[1].u_region.accumulator_q[5][15]$_SDFF_PP0_/D``
   * - lane sums and slicer
     - 1014
     - 0
     - +40.0
     - +0.3
     - ``g_lane[1].u_lane.sum_q[17]$_DFF_P_/D``
   * - SRAM paths
     - 996
     - 1
     - +29.2
     - -10.4
     - ``g_region[3].u_region.u_sram.u_macro/addr_in[4]``
   * - ports
     - 249
     - 0
     - +63.1
     - +23.5
     - ``u_input.sample_e0_q[19]$_DFFE_PP_/D``
   * - crossings and resets
     - 3706
     - 0
     - +176.2
     - +136.6
     - ``g_region[3].u_region.blank_q[1]$_SDFFE_PP0P_/D``
   * - clock gate enables
     - 124
     - 5
     - +28.3
     - -11.3
     - ``g_region[2].u_region.g_coef[4].u_gate.u_icg/ENA``
   * - other
     - 10346
     - 10
     - +23.3
     - -16.3
     - ``g_region[3].u_region.retarget_quotient_q[7]$_DFF_P_/D``

Worst hold slack, func at FF: +6.3 ps at ``g_lane[0].u_lane.partial_q[16]$_DFF_P_/D`` (lane sums and slicer).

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
   * - lane sums and slicer
     - +6.3
     - ``g_region[0].u_region.region_sum_q[0][16]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.partial_q[16]$_DFF_P_/D``
     - 31.6
     - 8.3 ``_074110_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_036049_``
     - 5.9
   * - lane sums and slicer
     - +8.2
     - ``g_region[0].u_region.region_sum_q[0][15]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.partial_q[15]$_DFF_P_/D``
     - 32.7
     - 8.9 ``_074109_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_036048_``
     - 5.8
   * - lane sums and slicer
     - +8.2
     - ``g_region[0].u_region.region_sum_q[0][14]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.partial_q[14]$_DFF_P_/D``
     - 33.7
     - 7.8 ``_074108_ (INVx1_ASAP7_75t_L)``
     - 0.2 ``_036047_``
     - 6.0
   * - lane sums and slicer
     - +8.4
     - ``g_region[0].u_region.region_sum_q[2][4]$_DFF_P_/QN``
     - ``g_lane[2].u_lane.partial_q[4]$_DFF_P_/D``
     - 35.8
     - 6.3 ``_074234_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_004220_``
     - 6.4
   * - lane sums and slicer
     - +8.7
     - ``g_region[2].u_region.region_sum_q[2][15]$_DFF_P_/QN``
     - ``g_lane[2].u_lane.partial_q[49]$_DFF_P_/D``
     - 34.5
     - 7.4 ``_074279_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_004265_``
     - 6.3
   * - lane sums and slicer
     - +8.9
     - ``g_region[3].u_region.region_sum_q[2][6]$_DFF_P_/QN``
     - ``g_lane[2].u_lane.partial_q[57]$_DFF_P_/D``
     - 33.5
     - 7.9 ``_074287_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_036226_``
     - 6.2
   * - lane sums and slicer
     - +8.9
     - ``g_region[0].u_region.region_sum_q[2][7]$_DFF_P_/QN``
     - ``g_lane[2].u_lane.partial_q[7]$_DFF_P_/D``
     - 34.8
     - 7.5 ``_074237_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_004223_``
     - 6.2
   * - other
     - +7.5
     - ``g_region[2].u_region.retarget_quotient_q[3]$_DFF_P_/QN``
     - ``u_input.sample_e1_q[10]$_DFFE_PP_/SI``
     - 31.3
     - -
     - 0.3 ``_006426_``
     - 6.1
   * - other
     - +8.9
     - ``g_region[2].u_region.threshold_q[1]$_SDFFE_PP1P_/QN``
     - ``g_lane[0].u_lane.sum_q[5]$_DFF_P_/SI``
     - 38.1
     - -
     - 0.6 ``_007600_``
     - 6.1
   * - other
     - +8.9
     - ``g_region[0].u_region.cfg_wdata_e2_q[5]$_DFFE_PP_/QN``
     - ``g_region[0].u_region.window_history_q[1][23]$_DFF_P_/SI``
     - 33.2
     - -
     - 0.2 ``_002070_``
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
     - +141.5
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 33.9
     - 8.1 ``_057140_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_017119_``
     - -10.6
     - 86.8
   * - ``g_region[1].u_gate_region.u_icg``
     - +141.8
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 34.3
     - 8.0 ``_057139_ (INVx1_ASAP7_75t_L)``
     - 0.2 ``_017118_``
     - -10.6
     - 87.0
   * - ``g_region[2].u_gate_region.u_icg``
     - +130.0
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 34.1
     - 8.6 ``_057138_ (INVx1_ASAP7_75t_L)``
     - 0.4 ``_006504_``
     - -9.5
     - 75.7
   * - ``g_region[3].u_gate_region.u_icg``
     - +142.9
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 34.2
     - 8.6 ``_057137_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_017116_``
     - -10.8
     - 87.3
   * - ``u_gate_lanes.u_icg``
     - +100.7
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 31.3
     - 6.3 ``_057228_ (INVx1_ASAP7_75t_L)``
     - 0.1 ``_007910_``
     - -9.7
     - 45.0
   * - ``u_gate_rls.u_icg``
     - +124.9
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 34.2
     - 9.9 ``_057141_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_007896_``
     - -10.1
     - 61.9

Worst leaf clock gate enable, func at FF: +54.7 ps.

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
     - +95.1
     - ``g_region[3].u_region.g_buffer[0].u_gate.u_icg/ENA``
     - ``g_region[3].u_region.read_slot_q[0]$_DFFE_PP_/QN``
     - 13.2
   * - ``g_region[*].u_region.g_coef[*].u_gate.u_icg``
     - 32
     - +92.7
     - ``g_region[2].u_region.g_coef[5].u_gate.u_icg/ENA``
     - ``g_region[2].u_region.g_coef[5].triple_q[12]$_SDFF_PP0_/QN``
     - -8.3
   * - ``g_region[*].u_region.g_queue[*].u_gate.u_icg``
     - 40
     - +74.5
     - ``g_region[1].u_region.g_queue[9].u_gate.u_icg/ENA``
     - ``g_region[1].u_region.push_slot_q[9]$_SDFFE_PP0P_/QN``
     - 0.3
   * - ``g_region[*].u_region.u_gate_gather.u_icg``
     - 4
     - +78.3
     - ``g_region[3].u_region.u_gate_gather.u_icg/ENA``
     - ``g_region[3].u_region.decided_odd_q$_SDFFE_PP0P_/QN``
     - -4.0
   * - ``g_region[*].u_region.u_gate_measure.u_icg``
     - 4
     - +54.7
     - ``g_region[3].u_region.u_gate_measure.u_icg/ENA``
     - ``g_region[3].u_region.visit_e4_q$_SDFF_PP0_/QN``
     - -12.6
   * - ``g_region[*].u_region.u_gate_retarget_position.u_icg``
     - 4
     - +96.2
     - ``g_region[1].u_region.u_gate_retarget_position.u_icg/ENA``
     - ``g_region[1].u_region.cfg_wdata_e2_q[10]$_DFFE_PP_/QN``
     - -13.0
   * - ``g_region[*].u_region.u_gate_retarget_quotient.u_icg``
     - 4
     - +61.4
     - ``g_region[1].u_region.u_gate_retarget_quotient.u_icg/ENA``
     - ``g_region[1].u_region.retarget_q[1]$_SDFF_PP0_/QN``
     - -17.0
   * - ``g_region[*].u_region.u_gate_weighted.u_icg``
     - 4
     - +78.9
     - ``g_region[1].u_region.u_gate_weighted.u_icg/ENA``
     - ``g_region[1].u_region.visit_e3_q$_SDFF_PP0_/QN``
     - 8.2
   * - ``u_ring.u_gate_write_group.u_icg``
     - 1
     - +69.0
     - ``u_ring.u_gate_write_group.u_icg/ENA``
     - ``u_ring.gate_reset_q$_SDFF_PP1_/QN``
     - 1.6
   * - ``u_rls.g_delay[*].u_gate_delay.u_icg``
     - 4
     - +87.5
     - ``u_rls.g_delay[3].u_gate_delay.u_icg/ENA``
     - ``u_rls.late_write_q[3]$_SDFFE_PP0P_/QN``
     - -22.6
   * - ``u_rls.g_state[*].u_gate_state.u_icg``
     - 4
     - +96.8
     - ``u_rls.g_state[2].u_gate_state.u_icg/ENA``
     - ``u_rls.gate_reset_q$_SDFF_PP1_/QN``
     - -0.3
   * - ``u_rls.u_gate_error.u_icg``
     - 1
     - +118.1
     - ``u_rls.u_gate_error.u_icg/ENA``
     - ``u_rls.visit_e6_q[1]$_SDFF_PP0_/QN``
     - 0.7
   * - ``u_rls.u_gate_limits.u_icg``
     - 1
     - +74.5
     - ``u_rls.u_gate_limits.u_icg/ENA``
     - ``u_rls.boundary_e3_q$_SDFF_PP0_/QN``
     - -1.2
   * - ``u_rls.u_gate_measure.u_icg``
     - 1
     - +92.8
     - ``u_rls.u_gate_measure.u_icg/ENA``
     - ``g_region[0].u_region.measure_valid_q$_SDFF_PP0_/QN``
     - 8.1
   * - ``u_rls.u_gate_setting.u_icg``
     - 1
     - +92.0
     - ``u_rls.u_gate_setting.u_icg/ENA``
     - ``u_rls.write_e2_q$_SDFF_PP0_/QN``
     - -1.9
   * - ``u_rls.u_gate_update.u_icg``
     - 1
     - +83.7
     - ``u_rls.u_gate_update.u_icg/ENA``
     - ``u_rls.visit_e7_q[3]$_SDFF_PP0_/QN``
     - 5.1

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
     - +33.7
     - ``eq_sample[54]``
     - ``u_input.sample_e0_q[54]$_DFFE_PP_/D``
     - 59.6
   * - ``eq_sample``
     - fall
     - 375
     - +22.4
     - ``eq_sample[54]``
     - ``u_input.sample_e0_q[54]$_DFFE_PP_/D``
     - 58.8
   * - ``eq_valid``
     - rise
     - 375
     - +36.3
     - ``eq_valid``
     - ``u_input.valid_e0_q$_SDFF_PP0_/D``
     - 61.2
   * - ``eq_valid``
     - fall
     - 375
     - +29.4
     - ``eq_valid``
     - ``u_input.valid_e0_q$_SDFF_PP0_/D``
     - 65.5
   * - ``dec_decision``
     - rise
     - 425
     - +33.0
     - ``dec_decision[0]``
     - ``u_output.dec_decision_q[0]$_SDFFE_PP0P_/QN``
     - 53.8
   * - ``dec_decision``
     - fall
     - 425
     - +33.3
     - ``dec_decision[0]``
     - ``u_output.dec_decision_q[0]$_SDFFE_PP0P_/QN``
     - 54.1
   * - ``dec_sample``
     - rise
     - 425
     - +32.2
     - ``dec_sample[58]``
     - ``u_output.dec_sample_q[58]$_SDFFE_PP0P_/QN``
     - 53.7
   * - ``dec_sample``
     - fall
     - 425
     - +32.6
     - ``dec_sample[58]``
     - ``u_output.dec_sample_q[58]$_SDFFE_PP0P_/QN``
     - 54.2
   * - ``dec_valid``
     - rise
     - 425
     - +35.2
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 56.1
   * - ``dec_valid``
     - fall
     - 425
     - +35.2
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 56.1

Worst setup slack, shift at SS: +202.8 ps at ``g_region[1].u_region.accumulator_q[5][12]$_SDFF_PP0_/D`` (crossings and resets).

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
     - ``g_region[2].u_region.rows_written_q[3]$_SDFFE_PP0P_``
     - +6778.5
     - ``g_region[2].u_region.code_e10_q[1]$_DFFE_PP_``
     - +6752.7
   * - 1
     - 978
     - ``g_region[2].u_region.g_buffer[0].buffer_q[2]$_DFF_P_``
     - +6780.5
     - ``g_region[2].u_region.window_history_q[1][4]$_DFF_P_``
     - +6772.2
   * - 2
     - 979
     - ``g_region[2].u_region.window_history_q[3][4]$_DFF_P_``
     - +6785.1
     - ``g_region[2].u_region.error_sign_e10_q[0]$_DFFE_PP_``
     - +6791.7
   * - 3
     - 978
     - ``g_region[2].u_region.g_queue[7].queue_q[7][0]$_DFF_P_``
     - +6793.6
     - ``g_region[2].u_region.g_queue[3].queue_q[5][2]$_DFF_P_``
     - +6801.8
   * - 4
     - 978
     - ``g_region[2].u_region.g_queue[2].queue_q[5][3]$_DFF_P_``
     - +6789.8
     - ``g_region[3].u_region.accumulator_q[6][16]$_SDFF_PP0_``
     - +6745.5
   * - 5
     - 979
     - ``g_region[3].u_region.accumulator_q[7][1]$_SDFF_PP0_``
     - +6786.1
     - ``g_region[3].u_region.g_queue[3].queue_q[6][2]$_DFF_P_``
     - +6782.4
   * - 6
     - 978
     - ``g_region[3].u_region.g_queue[3].queue_q[4][3]$_DFF_P_``
     - +6771.3
     - ``g_region[3].u_region.g_queue[6].queue_q[5][0]$_DFF_P_``
     - +6771.7
   * - 7
     - 979
     - ``g_region[3].u_region.push_slot_q[4]$_SDFFE_PP0P_``
     - +6799.9
     - ``g_region[3].u_region.g_buffer[1].buffer_q[8]$_DFF_P_``
     - +6751.8
   * - 8
     - 96
     - ``u_ring.fetch_data_q[8]$_DFFE_PP_``
     - +6793.2
     - ``u_ring.request_wdata_q[1]$_DFFE_PP_``
     - +6777.4

Worst hold slack, shift at FF: +6.3 ps at ``g_lane[0].u_lane.partial_q[16]$_DFF_P_/D`` (lane sums and slicer).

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
     - ``g_region[2].u_region.rows_written_q[3]$_SDFFE_PP0P_``
     - +23.5
     - ``g_region[2].u_region.code_e10_q[1]$_DFFE_PP_``
     - +61.2
   * - 1
     - 978
     - ``g_region[2].u_region.g_buffer[0].buffer_q[2]$_DFF_P_``
     - +24.3
     - ``g_region[2].u_region.window_history_q[1][4]$_DFF_P_``
     - +49.9
   * - 2
     - 979
     - ``g_region[2].u_region.window_history_q[3][4]$_DFF_P_``
     - +22.5
     - ``g_region[2].u_region.error_sign_e10_q[0]$_DFFE_PP_``
     - +42.0
   * - 3
     - 978
     - ``g_region[2].u_region.g_queue[7].queue_q[7][0]$_DFF_P_``
     - +18.4
     - ``g_region[2].u_region.g_queue[3].queue_q[5][2]$_DFF_P_``
     - +35.8
   * - 4
     - 978
     - ``g_region[2].u_region.g_queue[2].queue_q[5][3]$_DFF_P_``
     - +19.9
     - ``g_region[3].u_region.accumulator_q[6][16]$_SDFF_PP0_``
     - +67.7
   * - 5
     - 979
     - ``g_region[3].u_region.accumulator_q[7][1]$_SDFF_PP0_``
     - +18.3
     - ``g_region[3].u_region.g_queue[3].queue_q[6][2]$_DFF_P_``
     - +53.9
   * - 6
     - 978
     - ``g_region[3].u_region.g_queue[3].queue_q[4][3]$_DFF_P_``
     - +21.4
     - ``g_region[3].u_region.g_queue[6].queue_q[5][0]$_DFF_P_``
     - +58.4
   * - 7
     - 979
     - ``g_region[3].u_region.push_slot_q[4]$_SDFFE_PP0P_``
     - +18.8
     - ``g_region[3].u_region.g_buffer[1].buffer_q[8]$_DFF_P_``
     - +64.7
   * - 8
     - 96
     - ``u_ring.fetch_data_q[8]$_DFFE_PP_``
     - +39.1
     - ``u_ring.request_wdata_q[1]$_DFFE_PP_``
     - +76.1

