Timing record of the six-region derivative
==========================================

This is the timing record of layout dfe6-6 of the runs table, the layout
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
     - +33.1 ps
     - +46.1 ps
     - 13.0 ps
   * - Setup, shift at SS
     - +162.6 ps
     - +171.4 ps
     - 8.8 ps
   * - Hold, func and shift at FF
     - +8.1 ps
     - +7.9 ps
     - 0.2 ps

Both name ``g_region[1].u_region.accumulator_q[0][9]`` as the worst setup
endpoint in func, which sign-off reaches from ``cfg_addr_e2_q[5]``, and
``core_rst_n`` into an accumulator of region 1 in shift
(``accumulator_q[4][17]`` here, ``[4][15]`` in sign-off). As for both
grades of ``dfe``, our setup figures are the lower ones. Layout dfe6-6 pads
its eq inputs for 15 ps more hold, which cost its worst setup 11.2 ps
against layout dfe6-5 (+44.3 ps here, +52.1 ps in sign-off), with the
accumulators now the worst class.

The eight root gates have +566.9 ps or more at SS (+595.7 ps in release
1.2). The 174 leaf gates have +50.0 ps or more at SS, the worst being the
tap-copy compare of ``g_coef[*]``, and +53.0 ps or more at FF. At a clock 5%
faster the LMS accumulators would fail by up to 11.7 ps, the region sums by
6.1 ps and the SRAM paths by 1.6 ps.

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

Layout build/dfe6/flow/6_final.odb, written 2026-12-24 01:24 UTC, with build/dfe6/flow/6_final.spef.
Layout of commit 62d66b0: the stamps of every synthesis and layout stage hold its files (checked at 62d66b0).

Worst setup slack, func at SS: +33.1 ps at ``g_region[1].u_region.accumulator_q[0][9]$_SDFF_PP0_/D`` (LMS and ring writes).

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
   * - LMS and ring writes
     - +33.1
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.accumulator_q[0][9]$_SDFF_PP0_/D``
     - 79.5
     - 67.3 ``_095992_ (AND2x2_ASAP7_75t_L)``
     - 0.8 ``_060664_``
     - 26.4
   * - LMS and ring writes
     - +34.2
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.accumulator_q[0][14]$_SDFF_PP0_/D``
     - 79.5
     - 67.3 ``_095992_ (AND2x2_ASAP7_75t_L)``
     - 1.6 ``_067816_``
     - 25.6
   * - LMS and ring writes
     - +36.3
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.accumulator_q[0][11]$_SDFF_PP0_/D``
     - 79.5
     - 67.3 ``_095992_ (AND2x2_ASAP7_75t_L)``
     - 0.8 ``_060664_``
     - 26.3
   * - LMS and ring writes
     - +36.6
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.accumulator_q[0][16]$_SDFF_PP0_/D``
     - 79.5
     - 67.3 ``_095992_ (AND2x2_ASAP7_75t_L)``
     - 1.6 ``_067816_``
     - 24.4
   * - LMS and ring writes
     - +37.1
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.accumulator_q[0][3]$_SDFF_PP0_/D``
     - 79.5
     - 67.3 ``_095992_ (AND2x2_ASAP7_75t_L)``
     - 1.6 ``_067816_``
     - 24.3
   * - LMS and ring writes
     - +37.3
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.accumulator_q[0][1]$_SDFF_PP0_/D``
     - 79.5
     - 67.3 ``_095992_ (AND2x2_ASAP7_75t_L)``
     - 1.7 ``_067816_``
     - 24.3
   * - LMS and ring writes
     - +37.5
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.accumulator_q[0][2]$_SDFF_PP0_/D``
     - 79.5
     - 67.3 ``_095992_ (AND2x2_ASAP7_75t_L)``
     - 1.6 ``_067816_``
     - 22.8
   * - LMS and ring writes
     - +37.7
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.accumulator_q[0][5]$_SDFF_PP0_/D``
     - 79.5
     - 67.3 ``_095992_ (AND2x2_ASAP7_75t_L)``
     - 1.4 ``_067816_``
     - 24.2
   * - LMS and ring writes
     - +37.9
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.accumulator_q[0][0]$_SDFF_PP0_/D``
     - 79.5
     - 67.3 ``_095992_ (AND2x2_ASAP7_75t_L)``
     - 1.7 ``_067816_``
     - 24.1
   * - LMS and ring writes
     - +38.2
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - ``g_region[1].u_region.accumulator_q[0][13]$_SDFF_PP0_/D``
     - 79.5
     - 67.3 ``_095992_ (AND2x2_ASAP7_75t_L)``
     - 1.4 ``_067816_``
     - 24.1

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
     - +579.4
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 77.9
     - 16.8 ``_082971_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_009370_``
     - 45.2
     - -193.0
   * - ``g_region[1].u_gate_region.u_icg``
     - +577.4
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 80.9
     - 16.1 ``_083056_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_009371_``
     - 45.0
     - -192.9
   * - ``g_region[2].u_gate_region.u_icg``
     - +575.5
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 83.0
     - 15.7 ``_083147_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_009372_``
     - 45.0
     - -193.1
   * - ``g_region[3].u_gate_region.u_icg``
     - +572.7
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 83.3
     - 17.3 ``_083241_ (INVx1_ASAP7_75t_L)``
     - 1.2 ``_009373_``
     - 45.3
     - -193.1
   * - ``g_region[4].u_gate_region.u_icg``
     - +578.4
     - ``u_input.enable_region_q[4]$_SDFF_PP1_/QN``
     - 80.3
     - 15.7 ``_083319_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_009374_``
     - 44.9
     - -193.1
   * - ``g_region[5].u_gate_region.u_icg``
     - +566.9
     - ``u_input.enable_region_q[5]$_SDFF_PP1_/QN``
     - 83.5
     - 21.9 ``_083414_ (INVx1_ASAP7_75t_L)``
     - 1.0 ``_009375_``
     - 46.4
     - -193.1
   * - ``u_gate_lanes.u_icg``
     - +637.0
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 72.6
     - 15.7 ``_078244_ (INVx1_ASAP7_75t_L)``
     - 0.2 ``_011256_``
     - 44.7
     - -142.7
   * - ``u_gate_rls.u_icg``
     - +596.5
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 83.7
     - 16.3 ``_082547_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_011238_``
     - 44.9
     - -170.9

Worst leaf clock gate enable, func at SS: +50.0 ps.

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
     - +608.7
     - ``g_region[5].u_region.g_buffer[0].u_gate.u_icg/ENA``
     - ``g_region[5].u_region.read_slot_q[0]$_DFFE_PP_/QN``
     - -95.0
   * - ``g_region[*].u_region.g_coef[*].u_gate.u_icg``
     - 48
     - +50.0
     - ``g_region[4].u_region.g_coef[4].u_gate.u_icg/ENA``
     - ``g_region[4].u_region.accumulator_q[4][10]$_SDFF_PP0_/QN``
     - -78.3
   * - ``g_region[*].u_region.g_queue[*].u_gate.u_icg``
     - 60
     - +600.1
     - ``g_region[1].u_region.g_queue[3].u_gate.u_icg/ENA``
     - ``g_region[1].u_region.lane_valid_e10_q$_SDFF_PP0_/QN``
     - -70.4
   * - ``g_region[*].u_region.u_gate_gather.u_icg``
     - 6
     - +540.3
     - ``g_region[1].u_region.u_gate_gather.u_icg/ENA``
     - ``g_region[1].u_region.lane_valid_e10_q$_SDFF_PP0_/QN``
     - -69.5
   * - ``g_region[*].u_region.u_gate_measure.u_icg``
     - 6
     - +684.3
     - ``g_region[5].u_region.u_gate_measure.u_icg/ENA``
     - ``g_region[5].u_region.visit_e4_q$_SDFF_PP0_/QN``
     - -63.5
   * - ``g_region[*].u_region.u_gate_retarget_position.u_icg``
     - 6
     - +514.9
     - ``g_region[1].u_region.u_gate_retarget_position.u_icg/ENA``
     - ``g_region[1].u_region.cfg_addr_e2_q[5]$_SDFF_PP0_/QN``
     - -51.7
   * - ``g_region[*].u_region.u_gate_retarget_quotient.u_icg``
     - 6
     - +701.5
     - ``g_region[3].u_region.u_gate_retarget_quotient.u_icg/ENA``
     - ``g_region[3].u_region.retarget_q[1]$_SDFF_PP0_/QN``
     - -51.1
   * - ``g_region[*].u_region.u_gate_weighted.u_icg``
     - 6
     - +627.3
     - ``g_region[5].u_region.u_gate_weighted.u_icg/ENA``
     - ``g_region[5].u_region.visit_e3_q$_SDFF_PP0_/QN``
     - -96.4
   * - ``u_ring.u_gate_write_group.u_icg``
     - 1
     - +563.3
     - ``u_ring.u_gate_write_group.u_icg/ENA``
     - ``u_ring.cfg_valid_q$_SDFFE_PP0P_/QN``
     - -71.2
   * - ``u_rls.g_delay[*].u_gate_delay.u_icg``
     - 6
     - +334.0
     - ``u_rls.g_delay[4].u_gate_delay.u_icg/ENA``
     - ``u_rls.pending_region_q[3]$_DFFE_PP_/QN``
     - -46.1
   * - ``u_rls.g_state[*].u_gate_state.u_icg``
     - 6
     - +534.8
     - ``u_rls.g_state[2].u_gate_state.u_icg/ENA``
     - ``u_rls.move_valid_q[2]$_SDFF_PP0_/QN``
     - -64.0
   * - ``u_rls.u_gate_error.u_icg``
     - 1
     - +518.1
     - ``u_rls.u_gate_error.u_icg/ENA``
     - ``u_rls.visit_e6_q[3]$_SDFF_PP0_/QN``
     - -65.2
   * - ``u_rls.u_gate_limits.u_icg``
     - 1
     - +704.7
     - ``u_rls.u_gate_limits.u_icg/ENA``
     - ``u_rls.boundary_e3_q$_SDFF_PP0_/QN``
     - -63.8
   * - ``u_rls.u_gate_measure.u_icg``
     - 1
     - +434.6
     - ``u_rls.u_gate_measure.u_icg/ENA``
     - ``g_region[5].u_region.measure_valid_q$_SDFF_PP0_/QN``
     - -64.0
   * - ``u_rls.u_gate_setting.u_icg``
     - 1
     - +466.5
     - ``u_rls.u_gate_setting.u_icg/ENA``
     - ``u_rls.address_e2_q[7]$_DFF_P_/QN``
     - -60.3
   * - ``u_rls.u_gate_update.u_icg``
     - 1
     - +673.5
     - ``u_rls.u_gate_update.u_icg/ENA``
     - ``u_rls.visit_e7_q[0]$_SDFF_PP0_/QN``
     - -65.2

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
     - +326.9
     - ``eq_sample[41]``
     - ``u_input.sample_e0_q[41]$_DFFE_PP_/D``
     - 141.2
   * - ``eq_sample``
     - fall
     - 375
     - +314.7
     - ``eq_sample[44]``
     - ``u_input.sample_e0_q[44]$_DFFE_PP_/D``
     - 160.8
   * - ``eq_valid``
     - rise
     - 375
     - +186.0
     - ``eq_valid``
     - ``u_input.sample_e0_q[58]$_DFFE_PP_/D``
     - 282.5
   * - ``eq_valid``
     - fall
     - 375
     - +161.4
     - ``eq_valid``
     - ``u_input.sample_e0_q[58]$_DFFE_PP_/D``
     - 314.4
   * - ``dec_decision``
     - rise
     - 425
     - +339.6
     - ``dec_decision[7]``
     - ``u_output.dec_decision_q[7]$_SDFFE_PP0P_/QN``
     - 138.1
   * - ``dec_decision``
     - fall
     - 425
     - +343.0
     - ``dec_decision[7]``
     - ``u_output.dec_decision_q[7]$_SDFFE_PP0P_/QN``
     - 134.7
   * - ``dec_sample``
     - rise
     - 425
     - +332.5
     - ``dec_sample[29]``
     - ``u_output.dec_sample_q[29]$_SDFFE_PP0P_/QN``
     - 144.3
   * - ``dec_sample``
     - fall
     - 425
     - +336.7
     - ``dec_sample[29]``
     - ``u_output.dec_sample_q[29]$_SDFFE_PP0P_/QN``
     - 140.1
   * - ``dec_valid``
     - rise
     - 425
     - +356.2
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 120.2
   * - ``dec_valid``
     - fall
     - 425
     - +358.3
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 118.2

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
     - +38.7
     - -6.1
     - ``g_region[0].u_region.region_sum_q[0][8]$_DFF_P_/D``
   * - LMS and ring writes
     - 2880
     - 20
     - +33.1
     - -11.7
     - ``g_region[1].u_region.accumulator_q[0][9]$_SDFF_PP0_/D``
   * - lane sums and slicer
     - 1224
     - 0
     - +77.0
     - +32.2
     - ``g_lane[5].u_lane.corrected_q[1]$_DFF_P_/D``
   * - SRAM paths
     - 1494
     - 1
     - +43.2
     - -1.6
     - ``g_region[2].u_region.u_sram.u_macro/addr_in[1]``
   * - ports
     - 248
     - 0
     - +161.4
     - +116.6
     - ``u_input.sample_e0_q[58]$_DFFE_PP_/D``
   * - crossings and resets
     - 5469
     - 0
     - +162.6
     - +117.8
     - ``g_region[1].u_region.accumulator_q[4][17]$_SDFF_PP0_/D``
   * - clock gate enables
     - 182
     - 0
     - +50.0
     - +5.2
     - ``g_region[4].u_region.g_coef[4].u_gate.u_icg/ENA``
   * - other
     - 14646
     - 0
     - +53.9
     - +9.1
     - ``g_region[2].u_region.weighted_q[3][15]$_DFF_P_/D``

Worst hold slack, func at FF: +8.1 ps at ``g_region[5].u_region.accumulator_q[3][6]$_SDFF_PP0_/SI`` (other).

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
     - +8.1
     - ``g_region[5].u_region.accumulator_q[2][6]$_SDFF_PP0_/QN``
     - ``g_region[5].u_region.accumulator_q[3][6]$_SDFF_PP0_/SI``
     - 28.8
     - -
     - 0.1 ``_000296_``
     - 6.8
   * - other
     - +8.3
     - ``g_region[0].u_region.g_queue[4].queue_q[6][0]$_DFF_P_/QN``
     - ``g_region[0].u_region.g_queue[3].queue_q[7][2]$_DFF_P_/SI``
     - 30.7
     - -
     - 0.1 ``_003277_``
     - 7.0
   * - other
     - +8.5
     - ``g_region[1].u_region.window_history_q[4][12]$_DFF_P_/QN``
     - ``g_region[1].u_region.window_history_q[3][24]$_DFF_P_/SI``
     - 31.0
     - -
     - 0.1 ``_008746_``
     - 6.9
   * - other
     - +8.9
     - ``g_region[5].u_region.g_queue[1].queue_q[4][2]$_DFF_P_/QN``
     - ``g_region[5].u_region.g_queue[9].queue_q[4][0]$_DFF_P_/SI``
     - 30.4
     - -
     - 0.1 ``_001661_``
     - 6.8
   * - other
     - +9.0
     - ``g_region[3].u_region.slot_loaded_q[0]$_SDFFE_PP0P_/QN``
     - ``g_region[3].u_region.reliability_e10_q[3]$_DFFE_PP_/SI``
     - 32.3
     - -
     - 0.2 ``_011210_``
     - 6.6
   * - other
     - +9.2
     - ``g_region[0].u_region.reliability_e10_q[14]$_DFFE_PP_/QN``
     - ``g_region[0].u_region.gather_q[26]$_DFF_P_/SI``
     - 30.0
     - -
     - 0.1 ``_009736_``
     - 6.8
   * - other
     - +9.2
     - ``g_region[1].u_region.g_queue[1].queue_q[7][2]$_DFF_P_/QN``
     - ``g_region[1].u_region.g_queue[2].queue_q[6][2]$_DFF_P_/SI``
     - 31.4
     - -
     - 0.1 ``_002909_``
     - 6.9
   * - other
     - +9.3
     - ``g_region[1].u_region.g_queue[9].queue_q[7][1]$_DFF_P_/QN``
     - ``g_region[1].u_region.g_queue[0].queue_q[7][1]$_DFF_P_/SI``
     - 29.8
     - -
     - 0.1 ``_002876_``
     - 7.1
   * - other
     - +9.3
     - ``g_region[1].u_region.g_queue[3].queue_q[6][3]$_DFF_P_/QN``
     - ``g_region[1].u_region.g_queue[5].queue_q[6][3]$_DFF_P_/SI``
     - 30.1
     - -
     - 0.1 ``_002942_``
     - 6.9
   * - other
     - +9.3
     - ``g_region[3].u_region.g_queue[8].queue_q[3][2]$_DFF_P_/QN``
     - ``g_region[3].u_region.g_queue[0].queue_q[3][2]$_DFF_P_/SI``
     - 30.9
     - -
     - 0.1 ``_002357_``
     - 7.0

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
     - +138.5
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 35.6
     - 5.2 ``_082971_ (INVx1_ASAP7_75t_L)``
     - 0.4 ``_009370_``
     - -9.7
     - 82.7
   * - ``g_region[1].u_gate_region.u_icg``
     - +139.2
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 36.8
     - 4.8 ``_083056_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_009371_``
     - -9.7
     - 82.6
   * - ``g_region[2].u_gate_region.u_icg``
     - +140.3
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 37.9
     - 4.6 ``_083147_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_009372_``
     - -9.7
     - 82.8
   * - ``g_region[3].u_gate_region.u_icg``
     - +141.6
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 38.0
     - 5.2 ``_083241_ (INVx1_ASAP7_75t_L)``
     - 1.0 ``_009373_``
     - -9.8
     - 82.8
   * - ``g_region[4].u_gate_region.u_icg``
     - +139.0
     - ``u_input.enable_region_q[4]$_SDFF_PP1_/QN``
     - 36.6
     - 4.7 ``_083319_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_009374_``
     - -9.7
     - 82.8
   * - ``g_region[5].u_gate_region.u_icg``
     - +143.7
     - ``u_input.enable_region_q[5]$_SDFF_PP1_/QN``
     - 38.1
     - 7.0 ``_083414_ (INVx1_ASAP7_75t_L)``
     - 0.8 ``_009375_``
     - -10.2
     - 82.7
   * - ``u_gate_lanes.u_icg``
     - +111.4
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 31.7
     - 6.3 ``_078244_ (INVx1_ASAP7_75t_L)``
     - 0.2 ``_011256_``
     - -10.0
     - 49.8
   * - ``u_gate_rls.u_icg``
     - +125.4
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 38.2
     - 4.8 ``_082547_ (INVx1_ASAP7_75t_L)``
     - 0.5 ``_011238_``
     - -9.9
     - 67.3

Worst leaf clock gate enable, func at FF: +53.0 ps.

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
     - +77.3
     - ``g_region[3].u_region.g_buffer[1].u_gate.u_icg/ENA``
     - ``g_region[3].u_region.read_slot_q[1]$_DFFE_PP_/QN``
     - -1.1
   * - ``g_region[*].u_region.g_coef[*].u_gate.u_icg``
     - 48
     - +93.7
     - ``g_region[1].u_region.g_coef[3].u_gate.u_icg/ENA``
     - ``g_region[1].u_region.g_coef[3].triple_q[11]$_SDFF_PP0_/QN``
     - -7.4
   * - ``g_region[*].u_region.g_queue[*].u_gate.u_icg``
     - 60
     - +72.0
     - ``g_region[2].u_region.g_queue[0].u_gate.u_icg/ENA``
     - ``g_region[2].u_region.push_slot_q[0]$_SDFFE_PP1P_/QN``
     - -4.8
   * - ``g_region[*].u_region.u_gate_gather.u_icg``
     - 6
     - +76.1
     - ``g_region[4].u_region.u_gate_gather.u_icg/ENA``
     - ``g_region[4].u_region.decided_odd_q$_SDFFE_PP0P_/QN``
     - -0.5
   * - ``g_region[*].u_region.u_gate_measure.u_icg``
     - 6
     - +56.3
     - ``g_region[4].u_region.u_gate_measure.u_icg/ENA``
     - ``g_region[4].u_region.visit_e4_q$_SDFF_PP0_/QN``
     - -13.9
   * - ``g_region[*].u_region.u_gate_retarget_position.u_icg``
     - 6
     - +102.5
     - ``g_region[2].u_region.u_gate_retarget_position.u_icg/ENA``
     - ``g_region[2].u_region.cfg_wdata_e2_q[6]$_DFFE_PP_/QN``
     - -15.5
   * - ``g_region[*].u_region.u_gate_retarget_quotient.u_icg``
     - 6
     - +53.0
     - ``g_region[0].u_region.u_gate_retarget_quotient.u_icg/ENA``
     - ``g_region[0].u_region.retarget_q[0]$_SDFF_PP0_/QN``
     - -19.1
   * - ``g_region[*].u_region.u_gate_weighted.u_icg``
     - 6
     - +83.0
     - ``g_region[1].u_region.u_gate_weighted.u_icg/ENA``
     - ``g_region[1].u_region.visit_e3_q$_SDFF_PP0_/QN``
     - 6.3
   * - ``u_ring.u_gate_write_group.u_icg``
     - 1
     - +72.8
     - ``u_ring.u_gate_write_group.u_icg/ENA``
     - ``u_ring.gate_reset_q$_SDFF_PP1_/QN``
     - 1.9
   * - ``u_rls.g_delay[*].u_gate_delay.u_icg``
     - 6
     - +83.8
     - ``u_rls.g_delay[2].u_gate_delay.u_icg/ENA``
     - ``u_rls.late_write_q[2]$_SDFFE_PP0P_/QN``
     - -17.0
   * - ``u_rls.g_state[*].u_gate_state.u_icg``
     - 6
     - +97.6
     - ``u_rls.g_state[5].u_gate_state.u_icg/ENA``
     - ``u_rls.move_valid_q[5]$_SDFF_PP0_/QN``
     - -6.0
   * - ``u_rls.u_gate_error.u_icg``
     - 1
     - +132.6
     - ``u_rls.u_gate_error.u_icg/ENA``
     - ``u_rls.visit_e6_q[1]$_SDFF_PP0_/QN``
     - -5.1
   * - ``u_rls.u_gate_limits.u_icg``
     - 1
     - +74.4
     - ``u_rls.u_gate_limits.u_icg/ENA``
     - ``u_rls.boundary_e3_q$_SDFF_PP0_/QN``
     - -5.6
   * - ``u_rls.u_gate_measure.u_icg``
     - 1
     - +73.5
     - ``u_rls.u_gate_measure.u_icg/ENA``
     - ``g_region[2].u_region.measure_valid_q$_SDFF_PP0_/QN``
     - -8.6
   * - ``u_rls.u_gate_setting.u_icg``
     - 1
     - +81.3
     - ``u_rls.u_gate_setting.u_icg/ENA``
     - ``u_rls.gate_reset_q$_SDFF_PP1_/QN``
     - -3.2
   * - ``u_rls.u_gate_update.u_icg``
     - 1
     - +74.0
     - ``u_rls.u_gate_update.u_icg/ENA``
     - ``u_rls.visit_e7_q[3]$_SDFF_PP0_/QN``
     - -5.6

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
     - +37.8
     - ``eq_sample[6]``
     - ``u_input.sample_e0_q[6]$_DFFE_PP_/D``
     - 60.6
   * - ``eq_sample``
     - fall
     - 375
     - +26.8
     - ``eq_sample[6]``
     - ``u_input.sample_e0_q[6]$_DFFE_PP_/D``
     - 60.3
   * - ``eq_valid``
     - rise
     - 375
     - +45.7
     - ``eq_valid``
     - ``u_input.sample_e0_q[42]$_DFFE_PP_/D``
     - 79.6
   * - ``eq_valid``
     - fall
     - 375
     - +47.8
     - ``eq_valid``
     - ``u_input.sample_e0_q[42]$_DFFE_PP_/D``
     - 81.8
   * - ``dec_decision``
     - rise
     - 425
     - +32.4
     - ``dec_decision[9]``
     - ``u_output.dec_decision_q[9]$_SDFFE_PP0P_/QN``
     - 54.9
   * - ``dec_decision``
     - fall
     - 425
     - +32.7
     - ``dec_decision[9]``
     - ``u_output.dec_decision_q[9]$_SDFFE_PP0P_/QN``
     - 55.2
   * - ``dec_sample``
     - rise
     - 425
     - +30.9
     - ``dec_sample[38]``
     - ``u_output.dec_sample_q[38]$_SDFFE_PP0P_/QN``
     - 54.3
   * - ``dec_sample``
     - fall
     - 425
     - +31.3
     - ``dec_sample[38]``
     - ``u_output.dec_sample_q[38]$_SDFFE_PP0P_/QN``
     - 54.7
   * - ``dec_valid``
     - rise
     - 425
     - +30.7
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 53.0
   * - ``dec_valid``
     - fall
     - 425
     - +31.0
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 53.3

Worst setup slack, shift at SS: +162.6 ps at ``g_region[1].u_region.accumulator_q[4][17]$_SDFF_PP0_/D`` (crossings and resets).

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
     - +6790.1
     - ``g_region[3].u_region.g_buffer[1].buffer_q[17]$_DFF_P_``
     - +6763.6
   * - 1
     - 1397
     - ``g_region[3].u_region.g_buffer[0].buffer_q[13]$_DFF_P_``
     - +6782.2
     - ``g_region[3].u_region.window_history_q[1][10]$_DFF_P_``
     - +6789.3
   * - 2
     - 1397
     - ``g_region[3].u_region.window_history_q[1][11]$_DFF_P_``
     - +6785.8
     - ``g_region[3].u_region.window_history_q[1][5]$_DFF_P_``
     - +6804.4
   * - 3
     - 1397
     - ``g_region[3].u_region.plus_one_q[0]$_DFF_P_``
     - +6796.6
     - ``g_region[3].u_region.window_history_q[5][10]$_DFF_P_``
     - +6766.5
   * - 4
     - 1397
     - ``g_region[4].u_region.gather_q[12]$_DFF_P_``
     - +6786.0
     - ``g_region[4].u_region.g_buffer[1].buffer_q[18]$_DFF_P_``
     - +6781.8
   * - 5
     - 1397
     - ``g_region[4].u_region.g_buffer[1].buffer_q[9]$_DFF_P_``
     - +6780.3
     - ``g_region[4].u_region.window_history_q[0][4]$_DFF_P_``
     - +6773.3
   * - 6
     - 1397
     - ``g_region[4].u_region.window_history_q[4][3]$_DFF_P_``
     - +6786.7
     - ``g_region[5].u_region.g_buffer[0].buffer_q[12]$_DFF_P_``
     - +6755.4
   * - 7
     - 1398
     - ``g_region[5].u_region.g_buffer[2].buffer_q[13]$_DFF_P_``
     - +6760.8
     - ``g_region[5].u_region.code_e10_q[4]$_DFFE_PP_``
     - +6740.0
   * - 8
     - 96
     - ``u_ring.u_core_ready_sync.stage1_q$_DFF_P_``
     - +6778.7
     - ``u_ring.request_addr_q[3]$_SDFFE_PP0P_``
     - +6743.0

Worst hold slack, shift at FF: +8.1 ps at ``g_region[5].u_region.accumulator_q[3][6]$_SDFF_PP0_/SI`` (other).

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
     - +19.5
     - ``g_region[3].u_region.g_buffer[1].buffer_q[17]$_DFF_P_``
     - +56.7
   * - 1
     - 1397
     - ``g_region[3].u_region.g_buffer[0].buffer_q[13]$_DFF_P_``
     - +18.4
     - ``g_region[3].u_region.window_history_q[1][10]$_DFF_P_``
     - +42.7
   * - 2
     - 1397
     - ``g_region[3].u_region.window_history_q[1][11]$_DFF_P_``
     - +22.2
     - ``g_region[3].u_region.window_history_q[1][5]$_DFF_P_``
     - +32.8
   * - 3
     - 1397
     - ``g_region[3].u_region.plus_one_q[0]$_DFF_P_``
     - +15.3
     - ``g_region[3].u_region.window_history_q[5][10]$_DFF_P_``
     - +48.8
   * - 4
     - 1397
     - ``g_region[4].u_region.gather_q[12]$_DFF_P_``
     - +14.8
     - ``g_region[4].u_region.g_buffer[1].buffer_q[18]$_DFF_P_``
     - +44.9
   * - 5
     - 1397
     - ``g_region[4].u_region.g_buffer[1].buffer_q[9]$_DFF_P_``
     - +17.7
     - ``g_region[4].u_region.window_history_q[0][4]$_DFF_P_``
     - +49.2
   * - 6
     - 1397
     - ``g_region[4].u_region.window_history_q[4][3]$_DFF_P_``
     - +21.1
     - ``g_region[5].u_region.g_buffer[0].buffer_q[12]$_DFF_P_``
     - +57.7
   * - 7
     - 1398
     - ``g_region[5].u_region.g_buffer[2].buffer_q[13]$_DFF_P_``
     - +31.8
     - ``g_region[5].u_region.code_e10_q[4]$_DFFE_PP_``
     - +66.7
   * - 8
     - 96
     - ``u_ring.u_core_ready_sync.stage1_q$_DFF_P_``
     - +49.5
     - ``u_ring.request_addr_q[3]$_SDFFE_PP0P_``
     - +88.8
