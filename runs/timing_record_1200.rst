Timing record of the 1.2 GHz grade
==================================

This is the timing record of layout 1200-8 of the runs table, the layout of
the 1.2 GHz grade (core clock 833 ps) of release 1.4, with the chains
restitched after the tree (commit 4b036b3), made by ``make timing-record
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
     - +27.7 ps
     - +37.8 ps
     - 10.1 ps
   * - Setup, shift at SS
     - +196.8 ps
     - +210.9 ps
     - 14.1 ps
   * - Hold, func and shift at FF
     - +7.4 ps
     - +6.7 ps
     - 0.7 ps

In func sign-off names an SRAM address of region 3 from ``base_row_q[2]``
(``addr_in[4]``, +37.8 ps), and in shift both name ``core_rst_n`` into
``g_region[3].u_region.blank_q[1]``. In hold this record names an SRAM
data pin of region 2 (``wd_in[31]``, +7.4 ps), and sign-off a region sum
into lane 2's partial sum (``region_sum_q[2][15]`` of region 2 to
``partial_q[49]``, +6.7 ps). As at 1.0625 GHz, our setup figures are the
lower ones and our hold figure the higher one.

The root clock gate enables have +451.8 ps or more at 833 ps. The 118 leaf
gates have +36.6 ps or more at SS, the worst being the tap-copy compare of
``g_coef[*]``, and +54.8 ps or more at FF.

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

Layout build/dfe_1200/flow/6_final.odb, written 2026-12-24 04:23 UTC, with build/dfe_1200/flow/6_final.spef.
Layout of commit 4b036b3: the stamps of every synthesis and layout stage hold its files (checked at 4b036b3).

Worst setup slack, func at SS: +27.7 ps at ``g_region[3].u_region.u_sram.u_macro/addr_in[4]`` (SRAM paths).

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
     - +29.8
     - ``g_region[0].u_region.plus_one_q[7]$_DFF_P_/QN``
     - ``g_region[0].u_region.region_sum_q[5][16]$_DFF_P_/D``
     - 73.6
     - 46.8 ``_055249_ (FAx1_ASAP7_75t_L)``
     - 2.4 ``net1119``
     - 28.3
   * - region sums
     - +32.0
     - ``g_region[2].u_region.minus_one_q[5]$_DFF_P_/QN``
     - ``g_region[2].u_region.region_sum_q[3][15]$_DFF_P_/D``
     - 64.0
     - 44.7 ``_051264_ (FAx1_ASAP7_75t_L)``
     - 3.8 ``net1412``
     - 29.1
   * - region sums
     - +35.1
     - ``g_region[0].u_region.g_coef[4].triple_q[4]$_SDFF_PP0_/QN``
     - ``g_region[0].u_region.region_sum_q[0][16]$_DFF_P_/D``
     - 79.0
     - 47.0 ``_074615_ (AO221x1_ASAP7_75t_L)``
     - 1.0 ``_036672_``
     - 24.7
   * - region sums
     - +36.0
     - ``g_region[0].u_region.g_coef[4].triple_q[4]$_SDFF_PP0_/QN``
     - ``g_region[0].u_region.region_sum_q[0][15]$_DFF_P_/D``
     - 79.0
     - 47.0 ``_074615_ (AO221x1_ASAP7_75t_L)``
     - 1.0 ``_036672_``
     - 23.9
   * - region sums
     - +36.4
     - ``g_region[2].u_region.minus_one_q[5]$_DFF_P_/QN``
     - ``g_region[2].u_region.region_sum_q[3][16]$_DFF_P_/D``
     - 64.0
     - 44.7 ``_051264_ (FAx1_ASAP7_75t_L)``
     - 3.8 ``net1412``
     - 30.1
   * - SRAM paths
     - +27.7
     - ``g_region[3].u_region.base_row_q[2]$_SDFFE_PP1P_/QN``
     - ``g_region[3].u_region.u_sram.u_macro/addr_in[4]``
     - 77.6
     - 50.5 ``_057063_ (AO221x2_ASAP7_75t_L)``
     - 1.2 ``_017042_``
     - 50.0
   * - other
     - +31.2
     - ``g_region[3].u_region.retarget_position_q[7]$_DFF_P_/QN``
     - ``g_region[3].u_region.retarget_quotient_q[7]$_DFF_P_/D``
     - 87.5
     - 86.3 ``_084865_ (FAx1_ASAP7_75t_L)``
     - 0.3 ``_012206_``
     - 23.1
   * - other
     - +34.1
     - ``g_region[2].u_region.accumulator_q[6][9]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.weighted_q[2][12]$_DFF_P_/D``
     - 84.5
     - 48.0 ``_059102_ (FAx1_ASAP7_75t_L)``
     - 1.9 ``_000358_``
     - 16.8
   * - other
     - +34.6
     - ``g_region[2].u_region.accumulator_q[6][9]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.weighted_q[2][13]$_DFF_P_/D``
     - 84.5
     - 48.0 ``_059102_ (FAx1_ASAP7_75t_L)``
     - 1.9 ``_000358_``
     - 16.5
   * - other
     - +36.1
     - ``g_region[1].u_region.accumulator_q[2][9]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.weighted_q[1][12]$_DFF_P_/D``
     - 97.0
     - 111.2 ``_071761_ (FAx1_ASAP7_75t_L)``
     - 1.8 ``_000609_``
     - 29.0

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
     - +454.1
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 75.0
     - 23.2 ``_057140_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_017119_``
     - 46.4
     - -205.9
   * - ``g_region[1].u_gate_region.u_icg``
     - +451.9
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 75.7
     - 24.0 ``_057139_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_017118_``
     - 46.6
     - -206.0
   * - ``g_region[2].u_gate_region.u_icg``
     - +467.6
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 78.9
     - 22.5 ``_057138_ (INVx1_ASAP7_75t_L)``
     - 0.4 ``_006504_``
     - 45.8
     - -189.6
   * - ``g_region[3].u_gate_region.u_icg``
     - +451.8
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 75.0
     - 24.7 ``_057137_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_017116_``
     - 46.8
     - -206.3
   * - ``u_gate_lanes.u_icg``
     - +529.9
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 71.9
     - 15.9 ``_057228_ (INVx1_ASAP7_75t_L)``
     - 0.1 ``_007910_``
     - 44.5
     - -142.6
   * - ``u_gate_rls.u_icg``
     - +487.8
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 78.9
     - 23.9 ``_057141_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_007896_``
     - 46.3
     - -167.4

Worst leaf clock gate enable, func at SS: +36.6 ps.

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
     - +496.4
     - ``g_region[2].u_region.g_buffer[2].u_gate.u_icg/ENA``
     - ``g_region[2].u_region.read_pending_q$_SDFF_PP0_/QN``
     - -92.6
   * - ``g_region[*].u_region.g_coef[*].u_gate.u_icg``
     - 32
     - +36.6
     - ``g_region[2].u_region.g_coef[6].u_gate.u_icg/ENA``
     - ``g_region[2].u_region.accumulator_q[6][9]$_SDFF_PP0_/QN``
     - -61.3
   * - ``g_region[*].u_region.g_queue[*].u_gate.u_icg``
     - 40
     - +410.5
     - ``g_region[0].u_region.g_queue[0].u_gate.u_icg/ENA``
     - ``g_region[0].u_region.lane_valid_e10_q$_SDFF_PP0_/QN``
     - -70.2
   * - ``g_region[*].u_region.u_gate_gather.u_icg``
     - 4
     - +411.9
     - ``g_region[1].u_region.u_gate_gather.u_icg/ENA``
     - ``g_region[1].u_region.lane_valid_e10_q$_SDFF_PP0_/QN``
     - -65.8
   * - ``g_region[*].u_region.u_gate_measure.u_icg``
     - 4
     - +605.9
     - ``g_region[0].u_region.u_gate_measure.u_icg/ENA``
     - ``g_region[0].u_region.visit_e4_q$_SDFF_PP0_/QN``
     - -54.3
   * - ``g_region[*].u_region.u_gate_retarget_position.u_icg``
     - 4
     - +371.0
     - ``g_region[2].u_region.u_gate_retarget_position.u_icg/ENA``
     - ``g_region[2].u_region.cfg_wdata_e2_q[1]$_DFFE_PP_/QN``
     - -44.4
   * - ``g_region[*].u_region.u_gate_retarget_quotient.u_icg``
     - 4
     - +585.3
     - ``g_region[3].u_region.u_gate_retarget_quotient.u_icg/ENA``
     - ``g_region[3].u_region.retarget_q[0]$_SDFF_PP0_/QN``
     - -47.5
   * - ``g_region[*].u_region.u_gate_weighted.u_icg``
     - 4
     - +518.9
     - ``g_region[3].u_region.u_gate_weighted.u_icg/ENA``
     - ``g_region[3].u_region.visit_e3_q$_SDFF_PP0_/QN``
     - -95.2
   * - ``u_ring.u_gate_write_group.u_icg``
     - 1
     - +460.5
     - ``u_ring.u_gate_write_group.u_icg/ENA``
     - ``u_ring.cfg_valid_q$_SDFFE_PP0P_/QN``
     - -72.1
   * - ``u_rls.g_delay[*].u_gate_delay.u_icg``
     - 4
     - +292.4
     - ``u_rls.g_delay[0].u_gate_delay.u_icg/ENA``
     - ``u_rls.pending_region_q[1]$_DFFE_PP_/QN``
     - -37.9
   * - ``u_rls.g_state[*].u_gate_state.u_icg``
     - 4
     - +443.6
     - ``u_rls.g_state[1].u_gate_state.u_icg/ENA``
     - ``u_rls.visit_e8_q[1]$_SDFF_PP0_/QN``
     - -72.5
   * - ``u_rls.u_gate_error.u_icg``
     - 1
     - +453.3
     - ``u_rls.u_gate_error.u_icg/ENA``
     - ``u_rls.visit_e6_q[2]$_SDFF_PP0_/QN``
     - -69.6
   * - ``u_rls.u_gate_limits.u_icg``
     - 1
     - +598.9
     - ``u_rls.u_gate_limits.u_icg/ENA``
     - ``u_rls.boundary_e3_q$_SDFF_PP0_/QN``
     - -66.7
   * - ``u_rls.u_gate_measure.u_icg``
     - 1
     - +491.4
     - ``u_rls.u_gate_measure.u_icg/ENA``
     - ``g_region[3].u_region.measure_valid_q$_SDFF_PP0_/QN``
     - -79.3
   * - ``u_rls.u_gate_setting.u_icg``
     - 1
     - +415.9
     - ``u_rls.u_gate_setting.u_icg/ENA``
     - ``u_rls.address_e2_q[7]$_DFF_P_/QN``
     - -65.3
   * - ``u_rls.u_gate_update.u_icg``
     - 1
     - +547.1
     - ``u_rls.u_gate_update.u_icg/ENA``
     - ``u_rls.visit_e7_q[0]$_SDFF_PP0_/QN``
     - -73.7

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
     - +221.7
     - ``eq_sample[12]``
     - ``u_input.sample_e0_q[12]$_DFFE_PP_/D``
     - 143.0
   * - ``eq_sample``
     - fall
     - 375
     - +210.8
     - ``eq_sample[12]``
     - ``u_input.sample_e0_q[12]$_DFFE_PP_/D``
     - 161.5
   * - ``eq_valid``
     - rise
     - 375
     - +141.6
     - ``eq_valid``
     - ``u_input.sample_e0_q[59]$_DFFE_PP_/D``
     - 225.4
   * - ``eq_valid``
     - fall
     - 375
     - +129.2
     - ``eq_valid``
     - ``u_input.sample_e0_q[59]$_DFFE_PP_/D``
     - 245.5
   * - ``dec_decision``
     - rise
     - 425
     - +202.1
     - ``dec_decision[6]``
     - ``u_output.dec_decision_q[6]$_SDFFE_PP0P_/QN``
     - 141.0
   * - ``dec_decision``
     - fall
     - 425
     - +206.3
     - ``dec_decision[6]``
     - ``u_output.dec_decision_q[6]$_SDFFE_PP0P_/QN``
     - 136.8
   * - ``dec_sample``
     - rise
     - 425
     - +196.3
     - ``dec_sample[28]``
     - ``u_output.dec_sample_q[28]$_SDFFE_PP0P_/QN``
     - 146.8
   * - ``dec_sample``
     - fall
     - 425
     - +200.9
     - ``dec_sample[28]``
     - ``u_output.dec_sample_q[28]$_SDFFE_PP0P_/QN``
     - 142.2
   * - ``dec_valid``
     - rise
     - 425
     - +213.9
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 128.8
   * - ``dec_valid``
     - fall
     - 425
     - +216.5
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 126.2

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
     - 7
     - +29.8
     - -9.9
     - ``g_region[0].u_region.region_sum_q[5][16]$_DFF_P_/D``
   * - LMS and ring writes
     - 1920
     - 0
     - +40.2
     - +0.5
     - ``g_region[0].u_region.accumulator_q[4][17]$_SDFF_PP0_/D``
   * - lane sums and slicer
     - 1014
     - 1
     - +39.3
     - -0.4
     - ``g_lane[1].u_lane.sum_q[17]$_DFF_P_/D``
   * - SRAM paths
     - 996
     - 2
     - +27.7
     - -12.0
     - ``g_region[3].u_region.u_sram.u_macro/addr_in[4]``
   * - ports
     - 249
     - 0
     - +129.2
     - +89.5
     - ``u_input.sample_e0_q[59]$_DFFE_PP_/D``
   * - crossings and resets
     - 3715
     - 0
     - +166.6
     - +127.0
     - ``g_region[3].u_region.blank_q[1]$_SDFFE_PP0P_/D``
   * - clock gate enables
     - 124
     - 2
     - +36.6
     - -3.1
     - ``g_region[2].u_region.g_coef[6].u_gate.u_icg/ENA``
   * - other
     - 10337
     - 7
     - +31.2
     - -8.4
     - ``g_region[3].u_region.retarget_quotient_q[7]$_DFF_P_/D``

Worst hold slack, func at FF: +7.4 ps at ``g_region[2].u_region.u_sram.u_macro/wd_in[31]`` (SRAM paths).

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
     - +7.5
     - ``g_region[2].u_region.region_sum_q[2][15]$_DFF_P_/QN``
     - ``g_lane[2].u_lane.partial_q[49]$_DFF_P_/D``
     - 33.9
     - 7.3 ``_074279_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_004265_``
     - 6.3
   * - lane sums and slicer
     - +8.3
     - ``g_region[0].u_region.region_sum_q[0][16]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.partial_q[16]$_DFF_P_/D``
     - 31.6
     - 9.4 ``_074110_ (INVx1_ASAP7_75t_L)``
     - 0.4 ``_036049_``
     - 5.7
   * - lane sums and slicer
     - +8.3
     - ``g_region[0].u_region.region_sum_q[2][3]$_DFF_P_/QN``
     - ``g_lane[2].u_lane.partial_q[3]$_DFF_P_/D``
     - 35.7
     - 6.2 ``_074233_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_004219_``
     - 6.4
   * - lane sums and slicer
     - +8.4
     - ``g_region[0].u_region.region_sum_q[0][14]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.partial_q[14]$_DFF_P_/D``
     - 33.5
     - 7.6 ``_074108_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_036047_``
     - 6.0
   * - lane sums and slicer
     - +8.4
     - ``g_region[0].u_region.region_sum_q[0][15]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.partial_q[15]$_DFF_P_/D``
     - 32.7
     - 8.5 ``_074109_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_036048_``
     - 5.9
   * - lane sums and slicer
     - +8.5
     - ``g_region[3].u_region.region_sum_q[2][6]$_DFF_P_/QN``
     - ``g_lane[2].u_lane.partial_q[57]$_DFF_P_/D``
     - 33.5
     - 7.9 ``_074287_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_004273_``
     - 6.2
   * - lane sums and slicer
     - +8.6
     - ``g_region[0].u_region.region_sum_q[2][4]$_DFF_P_/QN``
     - ``g_lane[2].u_lane.partial_q[4]$_DFF_P_/D``
     - 35.8
     - 6.3 ``_074234_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_004220_``
     - 6.4
   * - SRAM paths
     - +7.4
     - ``g_region[2].u_region.code_e10_q[1]$_DFFE_PP_/QN``
     - ``g_region[2].u_region.u_sram.u_macro/wd_in[31]``
     - 47.9
     - 25.2 ``_051979_ (INVx1_ASAP7_75t_L)``
     - 1.4 ``_011386_``
     - 50.0
   * - other
     - +9.0
     - ``g_region[0].u_region.cfg_wdata_e2_q[5]$_DFFE_PP_/QN``
     - ``g_region[0].u_region.window_history_q[1][23]$_DFF_P_/SI``
     - 33.2
     - -
     - 0.2 ``_002070_``
     - 6.7
   * - other
     - +9.0
     - ``g_region[2].u_region.retarget_quotient_q[3]$_DFF_P_/QN``
     - ``u_input.sample_e1_q[10]$_DFFE_PP_/SI``
     - 31.1
     - -
     - 0.3 ``_006426_``
     - 6.0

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
     - +141.4
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 34.3
     - 7.8 ``_057140_ (INVx1_ASAP7_75t_L)``
     - 0.2 ``_017119_``
     - -10.5
     - 86.8
   * - ``g_region[1].u_gate_region.u_icg``
     - +142.4
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 34.6
     - 8.1 ``_057139_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_017118_``
     - -10.6
     - 87.0
   * - ``g_region[2].u_gate_region.u_icg``
     - +131.0
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 34.5
     - 9.1 ``_057138_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_006504_``
     - -9.5
     - 75.7
   * - ``g_region[3].u_gate_region.u_icg``
     - +142.7
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 34.3
     - 8.4 ``_057137_ (INVx1_ASAP7_75t_L)``
     - 0.2 ``_017116_``
     - -10.7
     - 87.3
   * - ``u_gate_lanes.u_icg``
     - +100.9
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 31.4
     - 6.4 ``_057228_ (INVx1_ASAP7_75t_L)``
     - 0.1 ``_007910_``
     - -9.7
     - 45.1
   * - ``u_gate_rls.u_icg``
     - +124.9
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 34.4
     - 9.7 ``_057141_ (INVx1_ASAP7_75t_L)``
     - 0.4 ``_007896_``
     - -10.1
     - 62.0

Worst leaf clock gate enable, func at FF: +54.8 ps.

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
     - +95.6
     - ``g_region[3].u_region.g_buffer[0].u_gate.u_icg/ENA``
     - ``g_region[3].u_region.read_slot_q[0]$_DFFE_PP_/QN``
     - 13.4
   * - ``g_region[*].u_region.g_coef[*].u_gate.u_icg``
     - 32
     - +91.1
     - ``g_region[1].u_region.g_coef[7].u_gate.u_icg/ENA``
     - ``g_region[1].u_region.g_coef[7].triple_q[12]$_SDFF_PP0_/QN``
     - -1.8
   * - ``g_region[*].u_region.g_queue[*].u_gate.u_icg``
     - 40
     - +74.3
     - ``g_region[1].u_region.g_queue[9].u_gate.u_icg/ENA``
     - ``g_region[1].u_region.push_slot_q[9]$_SDFFE_PP0P_/QN``
     - 0.2
   * - ``g_region[*].u_region.u_gate_gather.u_icg``
     - 4
     - +78.4
     - ``g_region[3].u_region.u_gate_gather.u_icg/ENA``
     - ``g_region[3].u_region.decided_odd_q$_SDFFE_PP0P_/QN``
     - -3.9
   * - ``g_region[*].u_region.u_gate_measure.u_icg``
     - 4
     - +54.8
     - ``g_region[3].u_region.u_gate_measure.u_icg/ENA``
     - ``g_region[3].u_region.visit_e4_q$_SDFF_PP0_/QN``
     - -12.5
   * - ``g_region[*].u_region.u_gate_retarget_position.u_icg``
     - 4
     - +95.4
     - ``g_region[1].u_region.u_gate_retarget_position.u_icg/ENA``
     - ``g_region[1].u_region.cfg_wdata_e2_q[10]$_DFFE_PP_/QN``
     - -13.1
   * - ``g_region[*].u_region.u_gate_retarget_quotient.u_icg``
     - 4
     - +61.9
     - ``g_region[1].u_region.u_gate_retarget_quotient.u_icg/ENA``
     - ``g_region[1].u_region.retarget_q[1]$_SDFF_PP0_/QN``
     - -17.8
   * - ``g_region[*].u_region.u_gate_weighted.u_icg``
     - 4
     - +79.2
     - ``g_region[1].u_region.u_gate_weighted.u_icg/ENA``
     - ``g_region[1].u_region.visit_e3_q$_SDFF_PP0_/QN``
     - 8.3
   * - ``u_ring.u_gate_write_group.u_icg``
     - 1
     - +68.9
     - ``u_ring.u_gate_write_group.u_icg/ENA``
     - ``u_ring.gate_reset_q$_SDFF_PP1_/QN``
     - 1.6
   * - ``u_rls.g_delay[*].u_gate_delay.u_icg``
     - 4
     - +87.8
     - ``u_rls.g_delay[2].u_gate_delay.u_icg/ENA``
     - ``u_rls.late_write_q[2]$_SDFFE_PP0P_/QN``
     - -22.0
   * - ``u_rls.g_state[*].u_gate_state.u_icg``
     - 4
     - +97.9
     - ``u_rls.g_state[2].u_gate_state.u_icg/ENA``
     - ``u_rls.gate_reset_q$_SDFF_PP1_/QN``
     - -0.4
   * - ``u_rls.u_gate_error.u_icg``
     - 1
     - +117.4
     - ``u_rls.u_gate_error.u_icg/ENA``
     - ``u_rls.visit_e6_q[1]$_SDFF_PP0_/QN``
     - 0.7
   * - ``u_rls.u_gate_limits.u_icg``
     - 1
     - +74.4
     - ``u_rls.u_gate_limits.u_icg/ENA``
     - ``u_rls.boundary_e3_q$_SDFF_PP0_/QN``
     - -1.2
   * - ``u_rls.u_gate_measure.u_icg``
     - 1
     - +93.4
     - ``u_rls.u_gate_measure.u_icg/ENA``
     - ``g_region[0].u_region.measure_valid_q$_SDFF_PP0_/QN``
     - 8.2
   * - ``u_rls.u_gate_setting.u_icg``
     - 1
     - +91.2
     - ``u_rls.u_gate_setting.u_icg/ENA``
     - ``u_rls.write_e2_q$_SDFF_PP0_/QN``
     - -1.9
   * - ``u_rls.u_gate_update.u_icg``
     - 1
     - +83.7
     - ``u_rls.u_gate_update.u_icg/ENA``
     - ``u_rls.visit_e7_q[3]$_SDFF_PP0_/QN``
     - 5.2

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
     - +23.8
     - ``eq_sample[38]``
     - ``u_input.sample_e0_q[38]$_DFFE_PP_/D``
     - 48.1
   * - ``eq_sample``
     - fall
     - 375
     - +12.3
     - ``eq_sample[38]``
     - ``u_input.sample_e0_q[38]$_DFFE_PP_/D``
     - 47.2
   * - ``eq_valid``
     - rise
     - 375
     - +26.5
     - ``eq_valid``
     - ``u_input.sample_e0_q[34]$_DFFE_PP_/D``
     - 62.0
   * - ``eq_valid``
     - fall
     - 375
     - +33.0
     - ``eq_valid``
     - ``u_input.valid_e0_q$_SDFF_PP0_/D``
     - 67.9
   * - ``dec_decision``
     - rise
     - 425
     - +32.0
     - ``dec_decision[0]``
     - ``u_output.dec_decision_q[0]$_SDFFE_PP0P_/QN``
     - 53.8
   * - ``dec_decision``
     - fall
     - 425
     - +32.3
     - ``dec_decision[0]``
     - ``u_output.dec_decision_q[0]$_SDFFE_PP0P_/QN``
     - 54.1
   * - ``dec_sample``
     - rise
     - 425
     - +31.3
     - ``dec_sample[58]``
     - ``u_output.dec_sample_q[58]$_SDFFE_PP0P_/QN``
     - 53.7
   * - ``dec_sample``
     - fall
     - 425
     - +31.8
     - ``dec_sample[58]``
     - ``u_output.dec_sample_q[58]$_SDFFE_PP0P_/QN``
     - 54.1
   * - ``dec_valid``
     - rise
     - 425
     - +34.7
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 56.5
   * - ``dec_valid``
     - fall
     - 425
     - +34.7
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 56.4

Worst setup slack, shift at SS: +196.8 ps at ``g_region[3].u_region.blank_q[1]$_SDFFE_PP0P_/D`` (crossings and resets).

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
     - +6786.2
     - ``g_region[2].u_region.code_e10_q[1]$_DFFE_PP_``
     - +6757.5
   * - 1
     - 978
     - ``g_region[2].u_region.g_buffer[0].buffer_q[2]$_DFF_P_``
     - +6801.7
     - ``g_region[2].u_region.window_history_q[1][4]$_DFF_P_``
     - +6772.2
   * - 2
     - 979
     - ``g_region[2].u_region.window_history_q[3][4]$_DFF_P_``
     - +6812.3
     - ``g_region[2].u_region.error_sign_e10_q[0]$_DFFE_PP_``
     - +6792.6
   * - 3
     - 978
     - ``g_region[2].u_region.g_queue[7].queue_q[7][0]$_DFF_P_``
     - +6806.6
     - ``g_region[2].u_region.g_queue[3].queue_q[5][2]$_DFF_P_``
     - +6801.2
   * - 4
     - 978
     - ``g_region[2].u_region.g_queue[2].queue_q[5][3]$_DFF_P_``
     - +6808.7
     - ``g_region[3].u_region.accumulator_q[6][16]$_SDFF_PP0_``
     - +6763.9
   * - 5
     - 979
     - ``g_region[3].u_region.accumulator_q[7][1]$_SDFF_PP0_``
     - +6792.8
     - ``g_region[3].u_region.g_queue[3].queue_q[6][2]$_DFF_P_``
     - +6785.7
   * - 6
     - 978
     - ``g_region[3].u_region.g_queue[3].queue_q[4][3]$_DFF_P_``
     - +6791.0
     - ``g_region[3].u_region.g_queue[6].queue_q[5][0]$_DFF_P_``
     - +6770.5
   * - 7
     - 979
     - ``g_region[3].u_region.push_slot_q[4]$_SDFFE_PP0P_``
     - +6821.4
     - ``g_region[3].u_region.g_buffer[1].buffer_q[8]$_DFF_P_``
     - +6751.6
   * - 8
     - 96
     - ``u_ring.fetch_data_q[8]$_DFFE_PP_``
     - +6791.9
     - ``u_ring.request_wdata_q[1]$_DFFE_PP_``
     - +6781.5

Worst hold slack, shift at FF: +7.4 ps at ``g_region[2].u_region.u_sram.u_macro/wd_in[31]`` (SRAM paths).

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
     - +18.5
     - ``g_region[2].u_region.code_e10_q[1]$_DFFE_PP_``
     - +59.3
   * - 1
     - 978
     - ``g_region[2].u_region.g_buffer[0].buffer_q[2]$_DFF_P_``
     - +14.6
     - ``g_region[2].u_region.window_history_q[1][4]$_DFF_P_``
     - +49.9
   * - 2
     - 979
     - ``g_region[2].u_region.window_history_q[3][4]$_DFF_P_``
     - +10.1
     - ``g_region[2].u_region.error_sign_e10_q[0]$_DFFE_PP_``
     - +41.3
   * - 3
     - 978
     - ``g_region[2].u_region.g_queue[7].queue_q[7][0]$_DFF_P_``
     - +10.7
     - ``g_region[2].u_region.g_queue[3].queue_q[5][2]$_DFF_P_``
     - +36.0
   * - 4
     - 978
     - ``g_region[2].u_region.g_queue[2].queue_q[5][3]$_DFF_P_``
     - +10.2
     - ``g_region[3].u_region.accumulator_q[6][16]$_SDFF_PP0_``
     - +51.3
   * - 5
     - 979
     - ``g_region[3].u_region.accumulator_q[7][1]$_SDFF_PP0_``
     - +14.2
     - ``g_region[3].u_region.g_queue[3].queue_q[6][2]$_DFF_P_``
     - +44.0
   * - 6
     - 978
     - ``g_region[3].u_region.g_queue[3].queue_q[4][3]$_DFF_P_``
     - +12.8
     - ``g_region[3].u_region.g_queue[6].queue_q[5][0]$_DFF_P_``
     - +50.5
   * - 7
     - 979
     - ``g_region[3].u_region.push_slot_q[4]$_SDFFE_PP0P_``
     - +9.0
     - ``g_region[3].u_region.g_buffer[1].buffer_q[8]$_DFF_P_``
     - +58.4
   * - 8
     - 96
     - ``u_ring.fetch_data_q[8]$_DFFE_PP_``
     - +39.9
     - ``u_ring.request_wdata_q[1]$_DFFE_PP_``
     - +74.2

