Timing record of the six-region derivative
==========================================

This is the timing record of layout dfe6-13 of the runs table, the layout
of the six-region derivative ``dfe6`` at 941 ps of release 1.4, with the
chains restitched after the tree (commit 6968651), made by ``make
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
     - Sign-off (release 1.4)
     - Difference
   * - Setup, func at SS
     - +29.3 ps
     - +38.7 ps
     - 9.4 ps
   * - Setup, shift at SS
     - +166.1 ps
     - +175.7 ps
     - 9.6 ps
   * - Hold, func and shift at FF
     - +8.0 ps
     - +6.7 ps
     - 1.3 ps

Both name a region sum as the worst setup endpoint in func
(``region_sum_q[1][15]`` of region 3 here, ``region_sum_q[2][16]`` of
region 2 in sign-off), and ``core_rst_n`` into an accumulator of region 1
in shift. In hold this record names lane 4's partial sum
(``partial_q[99]``, +8.0 ps) and sign-off the SRAM enable of region 5 from
``decided_odd_q`` (``ce_in``, +6.7 ps), so our hold figure is the higher one
here, by 1.3 ps. As for both grades of ``dfe``, our setup figures are the
lower ones.

The eight root gates have +564.2 ps or more at SS (+566.9 ps in release
1.3). The 174 leaf gates have +46.7 ps or more at SS (+50.0 ps), the worst
being the tap-copy compare of ``g_coef[*]``, and +53.8 ps or more at FF. At
a clock 5% faster the region sums would fail by up to 15.5 ps, the LMS
accumulators by 10.2 ps and the SRAM paths by 6.0 ps.

Timing exceptions
-----------------

``make exception-table MACRO=dfe6`` traced the endpoints of each exception
on layout dfe6-6 (release 1.3) and on the final DEF of layout dfe6-4
(release 1.2), in the way described in ``timing_record.rst``, section
Timing exceptions, where the reasons are discussed. The same lines cover
the same endpoints in both modes, so each count below is that of one mode.

.. list-table::
   :header-rows: 1

   * - Lines (func, shift)
     - Exception
     - 1.2
     - 1.3
   * - 66, 66 and 68, 68
     - bound and hold exemption from ``core_rst_n``, each
     - 2,222
     - 3,478
   * - 70, 70 and 72, 72
     - bound and hold exemption from ``ring_rst_n``, each
     - 30
     - 30
   * - 78, 77 and 80, 79
     - bound and hold exemption from ``ring_clk`` to ``core_clk``, each
     - 26
     - 26
   * - 82, 81 and 84, 83
     - bound and hold exemption from ``core_clk`` to ``ring_clk``, each
     - 19
     - 19
   * -
     - Sum of one mode
     - 4,594
     - 7,106

The sums over both modes, 9,188 and 14,212, equal sign-off's
``excepted_endpoints`` for the derivative. The endpoints of ``ring_rst_n``
and of the crossings are those of ``dfe``. Those of ``core_rst_n`` grew by
1,256 in each of its four counts:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.2
     - 1.3
     - Change
   * - ``g_region[*].u_region.g_coef[*]`` (tap copies of 48 taps)
     - 0
     - 1,248
     - +1,248
   * - ``g_region[*].u_region``
     - 1,686
     - 1,692
     - +6
   * - ``u_rls`` and its ``g_delay[*]`` and ``g_state[*]``
     - 340
     - 341
     - +1
   * - ``u_ring``, reset
     - 41
     - 42
     - +1
   * - ``u_ring``, no reset
     - 27
     - 27
     -
   * - ``u_input``, ``u_output``, ``g_lane[*].u_lane.g_valid``
     - 127
     - 127
     -
   * - ``u_core_reset`` (first stage)
     - 1
     - 1
     -
   * - Total
     - 2,222
     - 3,478
     - +1,256

As in ``dfe``, the growth is the tap copies, now synchronously reset, and
the registered reset terms of the leaf gates (six regions, the ring node
and the tracker), and no exception reaches a clock gate enable, an SRAM
pin or a port.

Excerpt
-------

Layout build/dfe6/flow/6_final.odb, written 2026-12-24 05:04 UTC, with build/dfe6/flow/6_final.spef.
Layout of commit 6968651: the stamps of every synthesis and layout stage hold its files (checked at 6968651).

Worst setup slack, func at SS: +29.3 ps at ``g_region[3].u_region.region_sum_q[1][15]$_DFF_P_/D`` (region sums).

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
     - +29.3
     - ``g_region[3].u_region.plus_one_q[8]$_DFF_P_/QN``
     - ``g_region[3].u_region.region_sum_q[1][15]$_DFF_P_/D``
     - 86.6
     - 99.1 ``_102359_ (FAx1_ASAP7_75t_L)``
     - 2.7 ``net1914``
     - 30.6
   * - region sums
     - +30.6
     - ``g_region[2].u_region.g_coef[5].coef_q[10]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.region_sum_q[2][16]$_DFF_P_/D``
     - 98.9
     - 55.6 ``_117320_ (FAx1_ASAP7_75t_L)``
     - 2.2 ``_069525_``
     - 31.5
   * - region sums
     - +32.4
     - ``g_region[4].u_region.g_coef[5].triple_q[0]$_SDFF_PP0_/QN``
     - ``g_region[4].u_region.region_sum_q[0][8]$_DFF_P_/D``
     - 114.3
     - 51.4 ``rebuffer2864 (BUFx2_ASAP7_75t_L)``
     - 1.3 ``net7956``
     - 24.6
   * - region sums
     - +33.0
     - ``g_region[3].u_region.plus_one_q[8]$_DFF_P_/QN``
     - ``g_region[3].u_region.region_sum_q[1][12]$_DFF_P_/D``
     - 86.6
     - 70.0 ``_116253_ (FAx1_ASAP7_75t_L)``
     - 2.8 ``_069904_``
     - 28.2
   * - region sums
     - +34.1
     - ``g_region[4].u_region.minus_three_q[5]$_DFF_P_/QN``
     - ``g_region[4].u_region.region_sum_q[0][15]$_DFF_P_/D``
     - 72.3
     - 51.8 ``rebuffer8088 (BUFx3_ASAP7_75t_L)``
     - 3.9 ``_007304_``
     - 17.4
   * - region sums
     - +36.7
     - ``g_region[2].u_region.plus_one_q[6]$_DFF_P_/QN``
     - ``g_region[2].u_region.region_sum_q[0][14]$_DFF_P_/D``
     - 67.6
     - 76.9 ``_110938_ (FAx1_ASAP7_75t_L)``
     - 2.3 ``net6690``
     - 26.2
   * - LMS and ring writes
     - +34.6
     - ``g_region[3].u_region.delay_q[9]$_SDFFE_PP1P_/QN``
     - ``g_region[3].u_region.accumulator_q[3][0]$_SDFF_PP0_/D``
     - 79.2
     - 64.9 ``_116818_ (OA331x1_ASAP7_75t_L)``
     - 4.9 ``_058894_``
     - 27.9
   * - LMS and ring writes
     - +35.4
     - ``g_region[2].u_region.cfg_addr_e2_q[6]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.accumulator_q[3][15]$_SDFF_PP0_/D``
     - 70.9
     - 70.6 ``_101986_ (INVx1_ASAP7_75t_L)``
     - 3.2 ``_019825_``
     - 26.4
   * - LMS and ring writes
     - +37.7
     - ``g_region[2].u_region.cfg_addr_e2_q[6]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.accumulator_q[3][10]$_SDFF_PP0_/D``
     - 70.9
     - 70.6 ``_101986_ (INVx1_ASAP7_75t_L)``
     - 3.2 ``_019825_``
     - 26.0
   * - LMS and ring writes
     - +38.3
     - ``g_region[2].u_region.cfg_addr_e2_q[6]$_SDFF_PP0_/QN``
     - ``g_region[2].u_region.accumulator_q[3][11]$_SDFF_PP0_/D``
     - 70.9
     - 70.6 ``_101986_ (INVx1_ASAP7_75t_L)``
     - 3.2 ``_019825_``
     - 25.8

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
     - +572.3
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 80.9
     - 18.6 ``_082971_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_009370_``
     - 45.6
     - -195.1
   * - ``g_region[1].u_gate_region.u_icg``
     - +572.7
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 82.7
     - 16.8 ``_083056_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_009371_``
     - 45.2
     - -195.0
   * - ``g_region[2].u_gate_region.u_icg``
     - +573.1
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 83.1
     - 16.0 ``_083147_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_009372_``
     - 45.0
     - -195.2
   * - ``g_region[3].u_gate_region.u_icg``
     - +569.8
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 84.3
     - 17.5 ``_083241_ (INVx1_ASAP7_75t_L)``
     - 0.7 ``_009373_``
     - 45.4
     - -195.3
   * - ``g_region[4].u_gate_region.u_icg``
     - +571.3
     - ``u_input.enable_region_q[4]$_SDFF_PP1_/QN``
     - 84.3
     - 16.2 ``_083319_ (INVx1_ASAP7_75t_L)``
     - 0.7 ``_009374_``
     - 45.1
     - -195.3
   * - ``g_region[5].u_gate_region.u_icg``
     - +564.2
     - ``u_input.enable_region_q[5]$_SDFF_PP1_/QN``
     - 84.2
     - 22.1 ``_083414_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_009375_``
     - 46.5
     - -195.3
   * - ``u_gate_lanes.u_icg``
     - +637.2
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 70.6
     - 15.7 ``_078244_ (INVx1_ASAP7_75t_L)``
     - 0.1 ``_011256_``
     - 44.7
     - -144.7
   * - ``u_gate_rls.u_icg``
     - +591.0
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 85.9
     - 16.9 ``_082547_ (INVx1_ASAP7_75t_L)``
     - 1.1 ``_011238_``
     - 45.1
     - -173.0

Worst leaf clock gate enable, func at SS: +46.7 ps.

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
     - +610.6
     - ``g_region[2].u_region.g_buffer[0].u_gate.u_icg/ENA``
     - ``g_region[2].u_region.read_pending_q$_SDFF_PP0_/QN``
     - -95.8
   * - ``g_region[*].u_region.g_coef[*].u_gate.u_icg``
     - 48
     - +46.7
     - ``g_region[5].u_region.g_coef[4].u_gate.u_icg/ENA``
     - ``g_region[5].u_region.accumulator_q[4][10]$_SDFF_PP0_/QN``
     - -62.1
   * - ``g_region[*].u_region.g_queue[*].u_gate.u_icg``
     - 60
     - +565.8
     - ``g_region[1].u_region.g_queue[2].u_gate.u_icg/ENA``
     - ``g_region[1].u_region.lane_valid_e10_q$_SDFF_PP0_/QN``
     - -70.6
   * - ``g_region[*].u_region.u_gate_gather.u_icg``
     - 6
     - +504.8
     - ``g_region[1].u_region.u_gate_gather.u_icg/ENA``
     - ``g_region[1].u_region.lane_valid_e10_q$_SDFF_PP0_/QN``
     - -69.8
   * - ``g_region[*].u_region.u_gate_measure.u_icg``
     - 6
     - +680.9
     - ``g_region[5].u_region.u_gate_measure.u_icg/ENA``
     - ``g_region[5].u_region.visit_e4_q$_SDFF_PP0_/QN``
     - -63.6
   * - ``g_region[*].u_region.u_gate_retarget_position.u_icg``
     - 6
     - +511.1
     - ``g_region[1].u_region.u_gate_retarget_position.u_icg/ENA``
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - -52.5
   * - ``g_region[*].u_region.u_gate_retarget_quotient.u_icg``
     - 6
     - +682.2
     - ``g_region[3].u_region.u_gate_retarget_quotient.u_icg/ENA``
     - ``g_region[3].u_region.retarget_q[1]$_SDFF_PP0_/QN``
     - -51.1
   * - ``g_region[*].u_region.u_gate_weighted.u_icg``
     - 6
     - +622.9
     - ``g_region[5].u_region.u_gate_weighted.u_icg/ENA``
     - ``g_region[5].u_region.visit_e3_q$_SDFF_PP0_/QN``
     - -96.1
   * - ``u_ring.u_gate_write_group.u_icg``
     - 1
     - +555.7
     - ``u_ring.u_gate_write_group.u_icg/ENA``
     - ``u_ring.cfg_valid_q$_SDFFE_PP0P_/QN``
     - -71.4
   * - ``u_rls.g_delay[*].u_gate_delay.u_icg``
     - 6
     - +333.7
     - ``u_rls.g_delay[4].u_gate_delay.u_icg/ENA``
     - ``u_rls.pending_region_q[3]$_DFFE_PP_/QN``
     - -46.6
   * - ``u_rls.g_state[*].u_gate_state.u_icg``
     - 6
     - +527.1
     - ``u_rls.g_state[1].u_gate_state.u_icg/ENA``
     - ``u_rls.visit_e8_q[1]$_SDFF_PP0_/QN``
     - -73.2
   * - ``u_rls.u_gate_error.u_icg``
     - 1
     - +518.6
     - ``u_rls.u_gate_error.u_icg/ENA``
     - ``u_rls.visit_e6_q[2]$_SDFF_PP0_/QN``
     - -63.8
   * - ``u_rls.u_gate_limits.u_icg``
     - 1
     - +704.4
     - ``u_rls.u_gate_limits.u_icg/ENA``
     - ``u_rls.boundary_e3_q$_SDFF_PP0_/QN``
     - -64.1
   * - ``u_rls.u_gate_measure.u_icg``
     - 1
     - +430.4
     - ``u_rls.u_gate_measure.u_icg/ENA``
     - ``g_region[5].u_region.measure_valid_q$_SDFF_PP0_/QN``
     - -63.6
   * - ``u_rls.u_gate_setting.u_icg``
     - 1
     - +466.5
     - ``u_rls.u_gate_setting.u_icg/ENA``
     - ``u_rls.address_e2_q[6]$_DFF_P_/QN``
     - -62.6
   * - ``u_rls.u_gate_update.u_icg``
     - 1
     - +668.8
     - ``u_rls.u_gate_update.u_icg/ENA``
     - ``u_rls.visit_e7_q[4]$_SDFF_PP0_/QN``
     - -65.7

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
     - +298.3
     - ``eq_sample[48]``
     - ``u_input.sample_e0_q[48]$_DFFE_PP_/D``
     - 171.1
   * - ``eq_sample``
     - fall
     - 375
     - +290.3
     - ``eq_sample[48]``
     - ``u_input.sample_e0_q[48]$_DFFE_PP_/D``
     - 186.8
   * - ``eq_valid``
     - rise
     - 375
     - +159.0
     - ``eq_valid``
     - ``u_input.sample_e0_q[58]$_DFFE_PP_/D``
     - 312.5
   * - ``eq_valid``
     - fall
     - 375
     - +132.0
     - ``eq_valid``
     - ``u_input.sample_e0_q[58]$_DFFE_PP_/D``
     - 347.2
   * - ``dec_decision``
     - rise
     - 425
     - +311.4
     - ``dec_decision[5]``
     - ``u_output.dec_decision_q[5]$_SDFFE_PP0P_/QN``
     - 143.4
   * - ``dec_decision``
     - fall
     - 425
     - +315.7
     - ``dec_decision[5]``
     - ``u_output.dec_decision_q[5]$_SDFFE_PP0P_/QN``
     - 139.1
   * - ``dec_sample``
     - rise
     - 425
     - +305.4
     - ``dec_sample[36]``
     - ``u_output.dec_sample_q[36]$_SDFFE_PP0P_/QN``
     - 148.4
   * - ``dec_sample``
     - fall
     - 425
     - +310.1
     - ``dec_sample[36]``
     - ``u_output.dec_sample_q[36]$_SDFFE_PP0P_/QN``
     - 143.6
   * - ``dec_valid``
     - rise
     - 425
     - +331.6
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 122.0
   * - ``dec_valid``
     - fall
     - 425
     - +333.9
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 119.7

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
     - 16
     - +29.3
     - -15.5
     - ``g_region[3].u_region.region_sum_q[1][15]$_DFF_P_/D``
   * - LMS and ring writes
     - 2879
     - 19
     - +34.6
     - -10.2
     - ``g_region[3].u_region.accumulator_q[3][0]$_SDFF_PP0_/D``
   * - lane sums and slicer
     - 1224
     - 0
     - +82.8
     - +38.0
     - ``g_lane[5].u_lane.sum_q[18]$_DFF_P_/D``
   * - SRAM paths
     - 1494
     - 6
     - +38.8
     - -6.0
     - ``g_region[4].u_region.u_sram.u_macro/addr_in[0]``
   * - ports
     - 249
     - 0
     - +132.0
     - +87.2
     - ``u_input.sample_e0_q[58]$_DFFE_PP_/D``
   * - crossings and resets
     - 5517
     - 0
     - +131.9
     - +87.0
     - ``g_region[5].u_region.slot_zero_q[0]$_SDFFE_PP0P_/D``
   * - clock gate enables
     - 182
     - 0
     - +46.7
     - +1.9
     - ``g_region[5].u_region.g_coef[4].u_gate.u_icg/ENA``
   * - other
     - 14598
     - 0
     - +48.7
     - +3.9
     - ``g_region[0].u_region.weighted_q[3][15]$_DFF_P_/D``

Worst hold slack, func at FF: +8.0 ps at ``g_lane[4].u_lane.partial_q[99]$_DFF_P_/D`` (lane sums and slicer).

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
     - +8.0
     - ``g_region[5].u_region.region_sum_q[4][14]$_DFF_P_/QN``
     - ``g_lane[4].u_lane.partial_q[99]$_DFF_P_/D``
     - 32.8
     - 6.0 ``_082112_ (INVx1_ASAP7_75t_L)``
     - 0.1 ``_024490_``
     - 6.7
   * - lane sums and slicer
     - +8.1
     - ``g_region[0].u_region.region_sum_q[1][1]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.partial_q[1]$_DFF_P_/D``
     - 34.2
     - 7.8 ``_083516_ (INVx1_ASAP7_75t_L)``
     - 0.4 ``_025848_``
     - 6.3
   * - lane sums and slicer
     - +8.2
     - ``g_region[0].u_region.region_sum_q[1][11]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.partial_q[11]$_DFF_P_/D``
     - 37.6
     - 5.8 ``_080490_ (INVx1_ASAP7_75t_L)``
     - 0.8 ``_005695_``
     - 6.6
   * - lane sums and slicer
     - +8.8
     - ``g_region[1].u_region.region_sum_q[1][4]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.partial_q[21]$_DFF_P_/D``
     - 35.3
     - 6.6 ``_083004_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_005705_``
     - 6.5
   * - lane sums and slicer
     - +9.1
     - ``g_region[0].u_region.region_sum_q[1][12]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.partial_q[12]$_DFF_P_/D``
     - 37.8
     - 6.2 ``_080889_ (INVx1_ASAP7_75t_L)``
     - 0.9 ``_005696_``
     - 6.6
   * - lane sums and slicer
     - +9.1
     - ``g_region[5].u_region.region_sum_q[5][12]$_DFF_P_/QN``
     - ``g_lane[5].u_lane.partial_q[97]$_DFF_P_/D``
     - 38.2
     - 4.9 ``_080509_ (INVx1_ASAP7_75t_L)``
     - 0.1 ``_006189_``
     - 6.8
   * - lane sums and slicer
     - +9.1
     - ``g_region[2].u_region.region_sum_q[4][13]$_DFF_P_/QN``
     - ``g_lane[4].u_lane.partial_q[47]$_DFF_P_/D``
     - 33.6
     - 6.6 ``_082110_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_006037_``
     - 6.5
   * - lane sums and slicer
     - +9.2
     - ``g_region[0].u_region.region_sum_q[1][0]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.partial_q[0]$_DFF_P_/D``
     - 34.2
     - 8.7 ``_083438_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_025770_``
     - 6.1
   * - SRAM paths
     - +9.1
     - ``g_region[5].u_region.decided_odd_q$_SDFFE_PP0P_/QN``
     - ``g_region[5].u_region.u_sram.u_macro/ce_in``
     - 38.3
     - 21.8 ``_088081_ (OR2x2_ASAP7_75t_L)``
     - 3.7 ``_030760_``
     - 50.0
   * - other
     - +8.3
     - ``g_region[5].u_region.region_sum_q[3][16]$_DFF_P_/QN``
     - ``g_lane[4].u_lane.partial_q[28]$_DFF_P_/SI``
     - 38.0
     - -
     - 0.9 ``_005989_``
     - 6.6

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
     - +141.9
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 36.9
     - 5.8 ``_082971_ (INVx1_ASAP7_75t_L)``
     - 0.4 ``_009370_``
     - -9.9
     - 84.0
   * - ``g_region[1].u_gate_region.u_icg``
     - +141.8
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 37.8
     - 5.1 ``_083056_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_009371_``
     - -9.8
     - 84.0
   * - ``g_region[2].u_gate_region.u_icg``
     - +141.8
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 38.0
     - 4.7 ``_083147_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_009372_``
     - -9.7
     - 84.2
   * - ``g_region[3].u_gate_region.u_icg``
     - +143.2
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 38.5
     - 5.3 ``_083241_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_009373_``
     - -9.9
     - 84.2
   * - ``g_region[4].u_gate_region.u_icg``
     - +142.5
     - ``u_input.enable_region_q[4]$_SDFF_PP1_/QN``
     - 38.5
     - 4.8 ``_083319_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_009374_``
     - -9.7
     - 84.1
   * - ``g_region[5].u_gate_region.u_icg``
     - +145.2
     - ``u_input.enable_region_q[5]$_SDFF_PP1_/QN``
     - 38.5
     - 7.0 ``_083414_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_009375_``
     - -10.3
     - 84.1
   * - ``u_gate_lanes.u_icg``
     - +111.9
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 31.0
     - 6.3 ``_078244_ (INVx1_ASAP7_75t_L)``
     - 0.1 ``_011256_``
     - -10.0
     - 51.0
   * - ``u_gate_rls.u_icg``
     - +128.4
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 39.2
     - 4.9 ``_082547_ (INVx1_ASAP7_75t_L)``
     - 0.9 ``_011238_``
     - -10.0
     - 68.7

Worst leaf clock gate enable, func at FF: +53.8 ps.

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
     - +76.3
     - ``g_region[3].u_region.g_buffer[1].u_gate.u_icg/ENA``
     - ``g_region[3].u_region.read_slot_q[1]$_DFFE_PP_/QN``
     - -1.3
   * - ``g_region[*].u_region.g_coef[*].u_gate.u_icg``
     - 48
     - +94.7
     - ``g_region[3].u_region.g_coef[0].u_gate.u_icg/ENA``
     - ``g_region[3].u_region.g_coef[0].triple_q[11]$_SDFF_PP0_/QN``
     - -8.0
   * - ``g_region[*].u_region.g_queue[*].u_gate.u_icg``
     - 60
     - +72.8
     - ``g_region[2].u_region.g_queue[0].u_gate.u_icg/ENA``
     - ``g_region[2].u_region.push_slot_q[0]$_SDFFE_PP1P_/QN``
     - -4.4
   * - ``g_region[*].u_region.u_gate_gather.u_icg``
     - 6
     - +76.7
     - ``g_region[4].u_region.u_gate_gather.u_icg/ENA``
     - ``g_region[4].u_region.decided_odd_q$_SDFFE_PP0P_/QN``
     - -0.4
   * - ``g_region[*].u_region.u_gate_measure.u_icg``
     - 6
     - +56.5
     - ``g_region[4].u_region.u_gate_measure.u_icg/ENA``
     - ``g_region[4].u_region.visit_e4_q$_SDFF_PP0_/QN``
     - -14.4
   * - ``g_region[*].u_region.u_gate_retarget_position.u_icg``
     - 6
     - +103.8
     - ``g_region[2].u_region.u_gate_retarget_position.u_icg/ENA``
     - ``g_region[2].u_region.cfg_wdata_e2_q[6]$_DFFE_PP_/QN``
     - -15.3
   * - ``g_region[*].u_region.u_gate_retarget_quotient.u_icg``
     - 6
     - +53.8
     - ``g_region[0].u_region.u_gate_retarget_quotient.u_icg/ENA``
     - ``g_region[0].u_region.retarget_q[0]$_SDFF_PP0_/QN``
     - -18.8
   * - ``g_region[*].u_region.u_gate_weighted.u_icg``
     - 6
     - +83.6
     - ``g_region[1].u_region.u_gate_weighted.u_icg/ENA``
     - ``g_region[1].u_region.visit_e3_q$_SDFF_PP0_/QN``
     - 5.9
   * - ``u_ring.u_gate_write_group.u_icg``
     - 1
     - +72.7
     - ``u_ring.u_gate_write_group.u_icg/ENA``
     - ``u_ring.gate_reset_q$_SDFF_PP1_/QN``
     - 1.5
   * - ``u_rls.g_delay[*].u_gate_delay.u_icg``
     - 6
     - +84.0
     - ``u_rls.g_delay[2].u_gate_delay.u_icg/ENA``
     - ``u_rls.late_write_q[2]$_SDFFE_PP0P_/QN``
     - -16.3
   * - ``u_rls.g_state[*].u_gate_state.u_icg``
     - 6
     - +100.6
     - ``u_rls.g_state[5].u_gate_state.u_icg/ENA``
     - ``u_rls.move_valid_q[5]$_SDFF_PP0_/QN``
     - -6.2
   * - ``u_rls.u_gate_error.u_icg``
     - 1
     - +133.0
     - ``u_rls.u_gate_error.u_icg/ENA``
     - ``u_rls.visit_e6_q[1]$_SDFF_PP0_/QN``
     - -5.5
   * - ``u_rls.u_gate_limits.u_icg``
     - 1
     - +74.7
     - ``u_rls.u_gate_limits.u_icg/ENA``
     - ``u_rls.boundary_e3_q$_SDFF_PP0_/QN``
     - -5.5
   * - ``u_rls.u_gate_measure.u_icg``
     - 1
     - +70.6
     - ``u_rls.u_gate_measure.u_icg/ENA``
     - ``g_region[2].u_region.measure_valid_q$_SDFF_PP0_/QN``
     - -9.1
   * - ``u_rls.u_gate_setting.u_icg``
     - 1
     - +82.4
     - ``u_rls.u_gate_setting.u_icg/ENA``
     - ``u_rls.gate_reset_q$_SDFF_PP1_/QN``
     - -2.7
   * - ``u_rls.u_gate_update.u_icg``
     - 1
     - +73.8
     - ``u_rls.u_gate_update.u_icg/ENA``
     - ``u_rls.visit_e7_q[3]$_SDFF_PP0_/QN``
     - -5.5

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
     - +47.3
     - ``eq_sample[15]``
     - ``u_input.sample_e0_q[15]$_DFFE_PP_/D``
     - 72.1
   * - ``eq_sample``
     - fall
     - 375
     - +36.8
     - ``eq_sample[8]``
     - ``u_input.sample_e0_q[8]$_DFFE_PP_/D``
     - 71.3
   * - ``eq_valid``
     - rise
     - 375
     - +44.5
     - ``eq_valid``
     - ``u_input.sample_e0_q[50]$_DFFE_PP_/D``
     - 79.6
   * - ``eq_valid``
     - fall
     - 375
     - +51.7
     - ``eq_valid``
     - ``u_input.sample_e0_q[18]$_DFFE_PP_/D``
     - 86.5
   * - ``dec_decision``
     - rise
     - 425
     - +37.7
     - ``dec_decision[11]``
     - ``u_output.dec_decision_q[11]$_SDFFE_PP0P_/QN``
     - 55.1
   * - ``dec_decision``
     - fall
     - 425
     - +38.3
     - ``dec_decision[11]``
     - ``u_output.dec_decision_q[11]$_SDFFE_PP0P_/QN``
     - 55.7
   * - ``dec_sample``
     - rise
     - 425
     - +37.8
     - ``dec_sample[59]``
     - ``u_output.dec_sample_q[59]$_SDFFE_PP0P_/QN``
     - 55.3
   * - ``dec_sample``
     - fall
     - 425
     - +38.2
     - ``dec_sample[59]``
     - ``u_output.dec_sample_q[59]$_SDFFE_PP0P_/QN``
     - 55.7
   * - ``dec_valid``
     - rise
     - 425
     - +36.4
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 53.8
   * - ``dec_valid``
     - fall
     - 425
     - +36.6
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 54.0

Worst setup slack, shift at SS: +166.1 ps at ``g_region[1].u_region.accumulator_q[4][17]$_SDFF_PP0_/D`` (crossings and resets).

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
     - ``u_input.sample_e0_q[2]$_DFFE_PP_``
     - +6800.0
     - ``g_region[3].u_region.g_buffer[0].buffer_q[12]$_DFF_P_``
     - +6754.2
   * - 1
     - 1397
     - ``g_region[3].u_region.g_buffer[2].buffer_q[13]$_DFF_P_``
     - +6772.0
     - ``g_region[3].u_region.window_history_q[0][8]$_DFF_P_``
     - +6805.3
   * - 2
     - 1397
     - ``g_region[3].u_region.window_history_q[0][5]$_DFF_P_``
     - +6791.2
     - ``g_region[3].u_region.window_live_q[1]$_DFF_P_``
     - +6818.5
   * - 3
     - 1397
     - ``g_region[3].u_region.window_history_q[3][11]$_DFF_P_``
     - +6786.7
     - ``g_region[3].u_region.region_sum_q[5][11]$_DFF_P_``
     - +6782.6
   * - 4
     - 1397
     - ``g_region[4].u_region.gather_q[0]$_DFF_P_``
     - +6775.1
     - ``g_region[4].u_region.g_buffer[1].buffer_q[18]$_DFF_P_``
     - +6783.3
   * - 5
     - 1397
     - ``g_region[4].u_region.g_buffer[0].buffer_q[9]$_DFF_P_``
     - +6749.1
     - ``g_region[4].u_region.window_history_q[2][4]$_DFF_P_``
     - +6775.3
   * - 6
     - 1397
     - ``g_region[4].u_region.window_history_q[4][3]$_DFF_P_``
     - +6798.8
     - ``g_region[5].u_region.push_slot_q[7]$_SDFFE_PP0P_``
     - +6750.7
   * - 7
     - 1398
     - ``g_region[5].u_region.reliability_e10_q[4]$_DFFE_PP_``
     - +6783.7
     - ``g_region[5].u_region.code_e10_q[9]$_DFFE_PP_``
     - +6741.3
   * - 8
     - 96
     - ``u_ring.request_addr_q[1]$_SDFFE_PP0P_``
     - +6786.2
     - ``u_ring.request_wdata_q[0]$_DFFE_PP_``
     - +6756.2

Worst hold slack, shift at FF: +8.0 ps at ``g_lane[4].u_lane.partial_q[99]$_DFF_P_/D`` (lane sums and slicer).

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
     - ``u_input.sample_e0_q[2]$_DFFE_PP_``
     - +17.0
     - ``g_region[3].u_region.g_buffer[0].buffer_q[12]$_DFF_P_``
     - +69.0
   * - 1
     - 1397
     - ``g_region[3].u_region.g_buffer[2].buffer_q[13]$_DFF_P_``
     - +23.7
     - ``g_region[3].u_region.window_history_q[0][8]$_DFF_P_``
     - +39.9
   * - 2
     - 1397
     - ``g_region[3].u_region.window_history_q[0][5]$_DFF_P_``
     - +21.8
     - ``g_region[3].u_region.window_live_q[1]$_DFF_P_``
     - +33.2
   * - 3
     - 1397
     - ``g_region[3].u_region.window_history_q[3][11]$_DFF_P_``
     - +20.1
     - ``g_region[3].u_region.region_sum_q[5][11]$_DFF_P_``
     - +56.6
   * - 4
     - 1397
     - ``g_region[4].u_region.gather_q[0]$_DFF_P_``
     - +21.1
     - ``g_region[4].u_region.g_buffer[1].buffer_q[18]$_DFF_P_``
     - +45.4
   * - 5
     - 1397
     - ``g_region[4].u_region.g_buffer[0].buffer_q[9]$_DFF_P_``
     - +31.7
     - ``g_region[4].u_region.window_history_q[2][4]$_DFF_P_``
     - +48.5
   * - 6
     - 1397
     - ``g_region[4].u_region.window_history_q[4][3]$_DFF_P_``
     - +16.2
     - ``g_region[5].u_region.push_slot_q[7]$_SDFFE_PP0P_``
     - +61.6
   * - 7
     - 1398
     - ``g_region[5].u_region.reliability_e10_q[4]$_DFFE_PP_``
     - +21.1
     - ``g_region[5].u_region.code_e10_q[9]$_DFFE_PP_``
     - +68.7
   * - 8
     - 96
     - ``u_ring.request_addr_q[1]$_SDFFE_PP0P_``
     - +46.5
     - ``u_ring.request_wdata_q[0]$_DFFE_PP_``
     - +86.5

