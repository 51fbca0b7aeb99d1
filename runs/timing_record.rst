Timing record of the signed-off layout
======================================

Sign-off gives the worst slack of the block but not the paths behind it.
This record names them for layout 8 of the runs table, the layout of commit
22874c5: the worst setup and hold endpoints by class, the enables of the
root clock gates, the paths of the equalizer and decision ports, and the
ends of the nine scan chains. ``make timing-record`` (rules in
``scripts/timing_record.mk``) runs ``scripts/timing_record.tcl`` in four
sessions of the router, one for each mode (func, shift) and corner: setup
at SS with the slow libraries and hold at FF with the fast ones. Each
session loads one corner only, since with both corners in one session the
generated clock latencies and the timing views mix them. Clocks are
propagated and the extracted parasitics of the flow (``6_final.spef``) are
read. The full text report goes to ``build/timing_record/timing_record.rpt``
and the excerpt below is ``build/timing_record/excerpt.rst`` as written by
the target.

Agreement with sign-off
-----------------------

Before reading the paths we compared the worst slacks with those of the
second whole sign-off run on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - This record
     - Sign-off
     - Difference
   * - Setup, func at SS
     - +32.0 ps
     - +41.5 ps
     - 9.5 ps
   * - Setup, shift at SS
     - +205.1 ps
     - +218.2 ps
     - 13.1 ps
   * - Hold, func and shift at FF
     - +8.2 ps
     - +8.4 ps
     - 0.2 ps

Our setup figures are lower by 9.5 ps in func, about 1% of the 941 ps
period. OpenSTA 3.1.0 gave +32.03 ps on the flow's netlist with the same
SPEF, slow libraries and constraints, and the flow's final stage, which
loads both corners in one session, reported the same +32.0, +8.2, +205.1
and +8.2 ps. The difference therefore comes neither from the timer nor from
loading both corners. We take it to come from the extraction, since
sign-off extracts the layout with its own rules, but we did not examine
that extraction. Our figures are the pessimistic side.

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

Layout build/flow/6_final.odb, written 2026-12-23 05:56 UTC, with build/flow/6_final.spef.
Layout of commit 22874c5: the stamps of every synthesis and layout stage hold its files (checked at 05ac5cf).

Worst setup slack, func at SS: +32.0 ps at ``g_region[2].u_region.region_sum_q[5][16]$_DFF_P_/D`` (region sums).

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
     - +32.0
     - ``g_region[2].u_region.minus_three_q[10]$_DFF_P_/QN``
     - ``g_region[2].u_region.region_sum_q[5][16]$_DFF_P_/D``
     - 95.8
     - 69.9 ``_078427_ (FAx1_ASAP7_75t_L)``
     - 2.9 ``_036320_``
     - 26.2
   * - region sums
     - +35.8
     - ``g_region[1].u_region.triple_q[2][9]$_DFF_P_/QN``
     - ``g_region[1].u_region.region_sum_q[3][13]$_DFF_P_/D``
     - 91.6
     - 82.4 ``_074593_ (FAx1_ASAP7_75t_L)``
     - 0.9 ``net3218``
     - 25.3
   * - region sums
     - +40.2
     - ``g_region[3].u_region.minus_one_q[4]$_DFF_P_/QN``
     - ``g_region[3].u_region.region_sum_q[3][11]$_DFF_P_/D``
     - 86.2
     - 64.7 ``rebuffer1753 (BUFx3_ASAP7_75t_L)``
     - 4.0 ``net3721``
     - 28.2
   * - region sums
     - +41.8
     - ``g_region[2].u_region.minus_three_q[10]$_DFF_P_/QN``
     - ``g_region[2].u_region.region_sum_q[5][15]$_DFF_P_/D``
     - 95.8
     - 69.9 ``_078427_ (FAx1_ASAP7_75t_L)``
     - 2.9 ``_036320_``
     - 17.4
   * - region sums
     - +43.4
     - ``g_region[3].u_region.plus_one_q[5]$_DFF_P_/QN``
     - ``g_region[3].u_region.region_sum_q[2][15]$_DFF_P_/D``
     - 94.0
     - 74.0 ``rebuffer1782 (INVx1_ASAP7_75t_L)``
     - 1.6 ``net1782``
     - 17.9
   * - region sums
     - +44.4
     - ``g_region[3].u_region.minus_one_q[4]$_DFF_P_/QN``
     - ``g_region[3].u_region.region_sum_q[4][13]$_DFF_P_/D``
     - 82.8
     - 67.9 ``_077029_ (FAx1_ASAP7_75t_L)``
     - 4.0 ``net3721``
     - 26.7
   * - region sums
     - +46.4
     - ``g_region[3].u_region.minus_one_q[4]$_DFF_P_/QN``
     - ``g_region[3].u_region.region_sum_q[4][16]$_DFF_P_/D``
     - 82.8
     - 67.9 ``_077029_ (FAx1_ASAP7_75t_L)``
     - 4.0 ``net3721``
     - 17.3
   * - region sums
     - +48.4
     - ``g_region[1].u_region.minus_one_q[11]$_DFF_P_/QN``
     - ``g_region[1].u_region.region_sum_q[5][13]$_DFF_P_/D``
     - 83.4
     - 89.3 ``_077968_ (FAx1_ASAP7_75t_L)``
     - 7.0 ``_037852_``
     - 22.8
   * - SRAM paths
     - +48.1
     - ``g_region[3].u_region.cfg_addr_e2_q[4]$_SDFF_PP0_/QN``
     - ``g_region[3].u_region.u_sram.u_macro/addr_in[4]``
     - 64.7
     - 71.4 ``_049741_ (AO222x2_ASAP7_75t_L)``
     - 2.2 ``net2248``
     - 50.0
   * - other
     - +36.8
     - ``g_region[3].u_region.cfg_addr_e2_q[4]$_SDFF_PP0_/QN``
     - ``g_region[3].u_region.accumulator_q[4][12]$_SDFF_PP0_/D``
     - 64.7
     - 67.7 ``rebuffer4443 (BUFx2_ASAP7_75t_L)``
     - 5.7 ``_008323_``
     - 23.6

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
     - +607.6
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 71.2
     - 22.1 ``_051316_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_009937_``
     - 46.4
     - -165.1
   * - ``g_region[1].u_gate_region.u_icg``
     - +600.6
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 77.2
     - 22.9 ``_051315_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_006503_``
     - 46.5
     - -165.2
   * - ``g_region[2].u_gate_region.u_icg``
     - +603.3
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 81.2
     - 17.2 ``_051314_ (INVx1_ASAP7_75t_L)``
     - 0.7 ``_006504_``
     - 45.2
     - -165.4
   * - ``g_region[3].u_gate_region.u_icg``
     - +603.1
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 73.4
     - 23.6 ``_051313_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_009934_``
     - 46.7
     - -165.6
   * - ``u_gate_lanes.u_icg``
     - +642.3
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 71.0
     - 15.5 ``_051318_ (INVx1_ASAP7_75t_L)``
     - 0.1 ``_007913_``
     - 44.4
     - -139.6
   * - ``u_gate_rls.u_icg``
     - +645.4
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 77.8
     - 22.7 ``_051317_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_007905_``
     - 46.1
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
     - +340.4
     - ``eq_sample[58]``
     - ``u_input.sample_e0_q[58]$_DFFE_PP_/D``
     - 138.9
   * - ``eq_sample``
     - fall
     - 375
     - +326.3
     - ``eq_sample[58]``
     - ``u_input.sample_e0_q[58]$_DFFE_PP_/D``
     - 159.9
   * - ``eq_valid``
     - rise
     - 375
     - +202.3
     - ``eq_valid``
     - ``u_input.sample_e0_q[57]$_DFFE_PP_/D``
     - 276.1
   * - ``eq_valid``
     - fall
     - 375
     - +177.2
     - ``eq_valid``
     - ``u_input.sample_e0_q[20]$_DFFE_PP_/D``
     - 308.2
   * - ``dec_decision``
     - rise
     - 425
     - +312.3
     - ``dec_decision[3]``
     - ``u_output.dec_decision_q[3]$_SDFFE_PP0P_/QN``
     - 144.7
   * - ``dec_decision``
     - fall
     - 425
     - +315.8
     - ``dec_decision[3]``
     - ``u_output.dec_decision_q[3]$_SDFFE_PP0P_/QN``
     - 141.2
   * - ``dec_sample``
     - rise
     - 425
     - +308.5
     - ``dec_sample[26]``
     - ``u_output.dec_sample_q[26]$_SDFFE_PP0P_/QN``
     - 148.2
   * - ``dec_sample``
     - fall
     - 425
     - +313.0
     - ``dec_sample[26]``
     - ``u_output.dec_sample_q[26]$_SDFFE_PP0P_/QN``
     - 143.8
   * - ``dec_valid``
     - rise
     - 425
     - +322.6
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 133.5
   * - ``dec_valid``
     - fall
     - 425
     - +325.2
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 130.9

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
     - 6
     - +32.0
     - -12.8
     - ``g_region[2].u_region.region_sum_q[5][16]$_DFF_P_/D``
   * - lane sums and slicer
     - 1014
     - 0
     - +71.9
     - +27.1
     - ``g_lane[0].u_lane.sum_q[17]$_DFF_P_/D``
   * - SRAM paths
     - 421
     - 0
     - +48.1
     - +3.3
     - ``g_region[3].u_region.u_sram.u_macro/addr_in[4]``
   * - ports
     - 249
     - 0
     - +177.2
     - +132.4
     - ``u_input.sample_e0_q[20]$_DFFE_PP_/D``
   * - crossings and resets
     - 2246
     - 0
     - +167.4
     - +122.6
     - ``g_region[2].u_region.read_data_q[3]$_SDFF_PP0_/D``
   * - clock gate enables
     - 6
     - 0
     - +600.6
     - +555.8
     - ``g_region[1].u_gate_region.u_icg/ENA``
   * - other
     - 13451
     - 1
     - +36.8
     - -8.0
     - ``g_region[3].u_region.accumulator_q[4][12]$_SDFF_PP0_/D``

Worst hold slack, func at FF: +8.2 ps at ``g_region[0].u_region.coef_q[4][7]$_DFF_P_/SI`` (other).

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
     - +9.0
     - ``scan_in[2]``
     - ``g_region[2].u_region.queue_q[1][6][3]$_DFFE_PP_/SI``
     - -
     - 14.1 ``input7703 (BUFx2_ASAP7_75t_L)``
     - 1.2 ``net5725``
     - 6.9
   * - other
     - +8.2
     - ``g_region[0].u_region.window_history_q[0][12]$_DFF_P_/QN``
     - ``g_region[0].u_region.coef_q[4][7]$_DFF_P_/SI``
     - 30.0
     - -
     - 0.1 ``_005564_``
     - 6.7
   * - other
     - +9.0
     - ``g_region[2].u_region.buffer_q[1][24]$_DFFE_PP_/QN``
     - ``g_region[2].u_region.buffer_q[0][24]$_DFFE_PP_/SI``
     - 33.9
     - -
     - 0.2 ``_006768_``
     - 6.6
   * - other
     - +9.7
     - ``g_region[2].u_region.gather_q[12]$_DFFE_PP_/QN``
     - ``g_region[2].u_region.gather_q[13]$_DFFE_PP_/SI``
     - 30.1
     - -
     - 0.1 ``_006832_``
     - 6.9
   * - other
     - +9.7
     - ``g_region[2].u_region.buffer_q[0][44]$_DFFE_PP_/QN``
     - ``g_region[2].u_region.buffer_q[2][4]$_DFFE_PP_/SI``
     - 34.7
     - -
     - 0.1 ``_007460_``
     - 6.6
   * - other
     - +9.9
     - ``g_region[0].u_region.window_history_q[0][2]$_DFF_P_/QN``
     - ``g_region[0].u_region.coef_q[5][7]$_DFF_P_/SI``
     - 31.1
     - -
     - 0.2 ``_005554_``
     - 6.7
   * - other
     - +10.0
     - ``g_region[1].u_region.region_sum_q[5][5]$_DFF_P_/QN``
     - ``g_region[1].u_region.region_sum_q[5][7]$_DFF_P_/SI``
     - 30.5
     - -
     - 0.1 ``_004442_``
     - 6.6
   * - other
     - +10.1
     - ``g_region[1].u_region.gather_q[10]$_DFFE_PP_/QN``
     - ``g_region[1].u_region.gather_q[9]$_DFFE_PP_/SI``
     - 29.4
     - -
     - 0.1 ``_006954_``
     - 6.4
   * - other
     - +10.1
     - ``g_region[0].u_region.retarget_position_q[0]$_DFFE_PP_/QN``
     - ``g_region[0].u_region.retarget_position_q[3]$_DFFE_PP_/SI``
     - 29.4
     - -
     - 0.1 ``_006431_``
     - 6.3
   * - other
     - +10.1
     - ``g_region[2].u_region.window_history_q[0][9]$_DFF_P_/QN``
     - ``g_region[2].u_region.window_live_q[11]$_DFF_P_/SI``
     - 30.4
     - -
     - 0.1 ``_005600_``
     - 6.8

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
     - +123.6
     - ``u_input.enable_region_q[0]$_SDFF_PP1_/QN``
     - 33.1
     - 7.4 ``_051316_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_009937_``
     - -10.3
     - 70.4
   * - ``g_region[1].u_gate_region.u_icg``
     - +126.3
     - ``u_input.enable_region_q[1]$_SDFF_PP1_/QN``
     - 35.5
     - 7.6 ``_051315_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_006503_``
     - -10.4
     - 70.5
   * - ``g_region[2].u_gate_region.u_icg``
     - +125.6
     - ``u_input.enable_region_q[2]$_SDFF_PP1_/QN``
     - 37.3
     - 5.3 ``_051314_ (INVx1_ASAP7_75t_L)``
     - 0.6 ``_006504_``
     - -9.9
     - 70.7
   * - ``g_region[3].u_gate_region.u_icg``
     - +125.7
     - ``u_input.enable_region_q[3]$_SDFF_PP1_/QN``
     - 33.9
     - 7.9 ``_051313_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_009934_``
     - -10.5
     - 71.0
   * - ``u_gate_lanes.u_icg``
     - +102.5
     - ``u_input.enable_lanes_q$_SDFF_PP1_/QN``
     - 31.5
     - 6.2 ``_051318_ (INVx1_ASAP7_75t_L)``
     - 0.1 ``_007913_``
     - -9.6
     - 53.0
   * - ``u_gate_rls.u_icg``
     - +96.7
     - ``u_input.enable_rls_q$_SDFF_PP1_/QN``
     - 34.3
     - 9.1 ``_051317_ (INVx1_ASAP7_75t_L)``
     - 0.3 ``_007905_``
     - -10.1
     - 40.8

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
     - +32.4
     - ``eq_sample[33]``
     - ``u_input.sample_e0_q[33]$_DFFE_PP_/D``
     - 54.1
   * - ``eq_sample``
     - fall
     - 375
     - +21.4
     - ``eq_sample[33]``
     - ``u_input.sample_e0_q[33]$_DFFE_PP_/D``
     - 53.5
   * - ``eq_valid``
     - rise
     - 375
     - +43.2
     - ``eq_valid``
     - ``u_input.sample_e0_q[43]$_DFFE_PP_/D``
     - 74.5
   * - ``eq_valid``
     - fall
     - 375
     - +53.4
     - ``eq_valid``
     - ``u_input.sample_e0_q[5]$_DFFE_PP_/D``
     - 74.1
   * - ``dec_decision``
     - rise
     - 425
     - +32.6
     - ``dec_decision[1]``
     - ``u_output.dec_decision_q[1]$_SDFFE_PP0P_/QN``
     - 54.6
   * - ``dec_decision``
     - fall
     - 425
     - +32.9
     - ``dec_decision[1]``
     - ``u_output.dec_decision_q[1]$_SDFFE_PP0P_/QN``
     - 54.9
   * - ``dec_sample``
     - rise
     - 425
     - +31.4
     - ``dec_sample[48]``
     - ``u_output.dec_sample_q[48]$_SDFFE_PP0P_/QN``
     - 53.2
   * - ``dec_sample``
     - fall
     - 425
     - +31.8
     - ``dec_sample[48]``
     - ``u_output.dec_sample_q[48]$_SDFFE_PP0P_/QN``
     - 53.6
   * - ``dec_valid``
     - rise
     - 425
     - +38.2
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 58.7
   * - ``dec_valid``
     - fall
     - 425
     - +38.0
     - ``dec_valid``
     - ``u_output.dec_valid_q$_SDFF_PP0_/QN``
     - 58.5

Worst setup slack, shift at SS: +205.1 ps at ``g_region[1].u_region.accumulator_q[7][17]$_SDFF_PP0_/D`` (crossings and resets).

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
     - +6805.9
     - ``g_region[2].u_region.buffer_q[0][32]$_DFFE_PP_``
     - +6756.1
   * - 1
     - 978
     - ``g_region[2].u_region.buffer_q[0][33]$_DFFE_PP_``
     - +6816.7
     - ``g_region[2].u_region.window_history_q[5][1]$_DFF_P_``
     - +6772.5
   * - 2
     - 977
     - ``g_region[2].u_region.queue_q[1][6][3]$_DFFE_PP_``
     - +6822.2
     - ``g_region[2].u_region.queue_q[0][7][0]$_DFFE_PP_``
     - +6792.8
   * - 3
     - 978
     - ``g_region[2].u_region.queue_q[9][7][1]$_DFFE_PP_``
     - +6811.7
     - ``g_region[2].u_region.queue_q[8][3][3]$_DFFE_PP_``
     - +6798.9
   * - 4
     - 978
     - ``g_region[2].u_region.queue_q[9][2][2]$_DFFE_PP_``
     - +6810.0
     - ``g_region[3].u_region.accumulator_q[6][4]$_SDFF_PP0_``
     - +6793.3
   * - 5
     - 977
     - ``g_region[3].u_region.queue_q[0][7][2]$_DFFE_PP_``
     - +6805.1
     - ``g_region[3].u_region.queue_q[7][4][1]$_DFFE_PP_``
     - +6776.8
   * - 6
     - 978
     - ``g_region[3].u_region.queue_q[0][6][3]$_DFFE_PP_``
     - +6787.5
     - ``g_region[3].u_region.queue_q[9][3][1]$_DFFE_PP_``
     - +6771.8
   * - 7
     - 978
     - ``g_region[3].u_region.buffer_q[2][43]$_DFFE_PP_``
     - +6807.2
     - ``g_region[3].u_region.code_e10_q[1]$_DFFE_PP_``
     - +6751.7
   * - 8
     - 96
     - ``u_ring.fetch_data_q[14]$_DFFE_PP_``
     - +6776.6
     - ``u_ring.fetch_data_q[10]$_DFFE_PP_``
     - +6768.4

Worst hold slack, shift at FF: +8.2 ps at ``g_region[0].u_region.coef_q[4][7]$_DFF_P_/SI`` (other).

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
     - +15.8
     - ``g_region[2].u_region.buffer_q[0][32]$_DFFE_PP_``
     - +69.0
   * - 1
     - 978
     - ``g_region[2].u_region.buffer_q[0][33]$_DFFE_PP_``
     - +10.5
     - ``g_region[2].u_region.window_history_q[5][1]$_DFF_P_``
     - +60.3
   * - 2
     - 977
     - ``g_region[2].u_region.queue_q[1][6][3]$_DFFE_PP_``
     - +9.0
     - ``g_region[2].u_region.queue_q[0][7][0]$_DFFE_PP_``
     - +51.1
   * - 3
     - 978
     - ``g_region[2].u_region.queue_q[9][7][1]$_DFFE_PP_``
     - +15.2
     - ``g_region[2].u_region.queue_q[8][3][3]$_DFFE_PP_``
     - +48.7
   * - 4
     - 978
     - ``g_region[2].u_region.queue_q[9][2][2]$_DFFE_PP_``
     - +15.3
     - ``g_region[3].u_region.accumulator_q[6][4]$_SDFF_PP0_``
     - +44.6
   * - 5
     - 977
     - ``g_region[3].u_region.queue_q[0][7][2]$_DFFE_PP_``
     - +13.4
     - ``g_region[3].u_region.queue_q[7][4][1]$_DFFE_PP_``
     - +51.2
   * - 6
     - 978
     - ``g_region[3].u_region.queue_q[0][6][3]$_DFFE_PP_``
     - +21.1
     - ``g_region[3].u_region.queue_q[9][3][1]$_DFFE_PP_``
     - +53.8
   * - 7
     - 978
     - ``g_region[3].u_region.buffer_q[2][43]$_DFFE_PP_``
     - +19.0
     - ``g_region[3].u_region.code_e10_q[1]$_DFFE_PP_``
     - +64.3
   * - 8
     - 96
     - ``u_ring.fetch_data_q[14]$_DFFE_PP_``
     - +47.9
     - ``u_ring.fetch_data_q[10]$_DFFE_PP_``
     - +82.4

Reading
-------

- Setup is held by the region sums. Eight of the ten worst endpoints are
  region sums, from the coefficient multiples (``minus_one_q``,
  ``minus_three_q``, ``plus_one_q``, ``triple_q``) through the product
  selection, the full-adder tree and the final adder. These paths are logic:
  35 to 43 stages, 736 to 750 ps in cells and under 15 ps in wires, with 83
  to 96 ps of clock-to-output and 7 to 13 ps of skew against them.
- The next setup paths are a ring write into an LMS accumulator and the
  SRAM address, both from the region's ring write address
  (``cfg_addr_e2_q``). The SRAM figure rests on the typical-only view of the
  SRAM and is an estimate.
- The worst hold endpoints are scan links inside the regions, a flop output
  straight into the next SI pin, with 30 to 37 ps of skew against them. The
  scan input of chain 2 holds by 9.0 ps in both modes.
- The root gates are clocked at the root of their branch (about 60 ps at
  SS), and their enable registers at the leaves (about 225 ps), so the
  enables lose 120 to 166 ps of skew in setup and still keep at least
  600 ps. In hold the same skew helps and every enable keeps at least
  96.7 ps.
- Every port path keeps at least 177 ps of setup against its budget and
  21.4 ps of hold (``eq_sample``, falling). The scan ports keep thousands of
  ps of setup at the 10 ns shift clock and at least 9.0 ps of hold into the
  first flops and 44.6 ps out of the last.

A clock 5% faster
-----------------

At 1.116 GHz the period would be 896.2 ps, 44.8 ps less. Seven setup
endpoints would then fail: six region sums, the worst by 12.8 ps, and the
accumulator written from the ring address, by 8.0 ps. The SRAM address would
keep 3.3 ps (estimate) and the lanes 27.1 ps, and the ports, crossings and
clock gates keep far more. Hold does not depend on the period. The failing
paths spend almost all of their time in LVT cells, while SLVT is barred from
repair by the dont-use list of the layout settings and the SLVT share is
0.0% against a limit of 28%. The first change we would try is therefore to
free SLVT for the setup repair of the layout and rebuild at 896 ps. As a
first estimate we swapped, in one SS session and in memory only, the 91 LVT
cells on the paths of the seven endpoints for their SLVT twins of the same
footprint, with no placement or wiring change. All seven rose above 44.8 ps,
the worst setup slack became +48.4 ps (3.6 ps at 896 ps) and hold at FF
stayed at +8.2 ps. That margin is thin, so the skew of 7 to 13 ps against
the region sums is the next reserve. Nothing was changed in the design.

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

- The 9.5 ps gap to sign-off was not traced into its extraction.
- Crosstalk is not modelled in this record.
- The faster clock was not run through the flow. Its estimate keeps the port
  budgets (375 and 425 ps) and the clock uncertainty as they are, and charges
  the full 44.8 ps to every endpoint, including those of the ring clock.
- The class rule reads names only. A path that starts in one class and ends
  in another is put in the first class that matches.
