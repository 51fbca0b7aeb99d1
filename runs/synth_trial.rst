Synthesis trial
===============

We synthesized the full RTL to count cells for the choice of
``NUM_REGIONS`` and to decide whether SLVT cells are needed. All runs use
``tools/synth.tcl`` at commit 6a16510 on the RTL of that commit, slow corner,
4 threads, about 15 s each.

Count at six regions
--------------------

``make synth`` (``NUM_REGIONS`` = 6, LVT, 5% margin), from
``build/synth/counts.rpt`` and ``cells.rpt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, SRAMs included
     - 66,246
   * - Standard cells
     - 66,240 (66,105 without buffers and ties)
   * - Flops
     - 11,265
   * - Inverters
     - 14,508
   * - Root clock gates
     - 8
   * - Area, SRAMs included
     - 11,558.1 um2
   * - Area of the six SRAMs
     - 2,063.9 um2
   * - SLVT share
     - 0%

A fifth of the cells are inverters. Every flop that can be scanned has a QN
output only, and the registers keep the polarity of the RTL, so most flops
are read through an inverter.

Count against ``NUM_REGIONS``
-----------------------------

The same script with ``NUM_REGIONS`` set in the environment. Each region adds
about 10,700 cells and 1,676 flops; the rest of the design is about 2,000
cells.

.. list-table::
   :header-rows: 1

   * - ``NUM_REGIONS``
     - Cells
     - Flops
     - Area (um2)
     - Estimate slack (ps)
   * - 4
     - 44,878
     - 7,917
     - 7,834.5
     - +2
   * - 5
     - 56,303
     - 9,593
     - 9,773.8
     - +8
   * - 6
     - 66,246
     - 11,265
     - 11,558.1
     - +19
   * - 7
     - 77,339
     - 12,937
     - 13,478.7
     - +9
   * - 8
     - 87,575
     - 14,609
     - 15,275.9
     - +13

Against the planned 50,000 cells, six regions come out 32% over. Four
regions (44,878) are the nearest count that keeps the north and south rows
of tiles even.

Threshold flavours
------------------

Each netlist was also placed in a trial floorplan of its own (54% of the
cells and SRAMs, 1.5:1, SRAMs along the north and south edges): scan
insertion, timing-driven global placement, scan stitching,
``repair_design``, ``repair_timing`` with LVT cells only, ideal clocks,
placement parasitics. The trial floorplan is not the flow's.

.. list-table::
   :header-rows: 1

   * - Flavours, margin
     - Estimate slack (ps)
     - Cells
     - Area (um2)
     - SLVT
     - Placed, before repair (ps)
     - Placed, after repair (ps)
     - Placed cells, SLVT
   * - LVT, 0
     - +8
     - 65,362
     - 11,469.8
     - 0%
     - -158
     - +26
     - 69,880, 0
   * - LVT, 5%
     - +19
     - 66,246
     - 11,558.1
     - 0%
     - -217
     - +49
     - 71,904, 0
   * - LVT and SLVT, 0
     - +3
     - 64,063
     - 11,330.5
     - 6.7%
     - -242
     - +51
     - 71,453, 817
   * - LVT and SLVT, 5%
     - +2
     - 64,201
     - 11,339.7
     - 8.2%
     - -124
     - +43
     - 69,666, 1,577

All four meet the clock by the estimate and after repair, so timing does not
need SLVT at this point. SLVT saves 2% of area, and the repair, which may
not add SLVT, turned most of it back into LVT anyway. We kept LVT alone with
the 5% margin. In the flow's own placement (the floorplan note, section
Placement) this netlist ends at -5.7 ps on one endpoint, where the netlist
with SLVT ended at +35.9 ps; both are inside the -47 ps bar.

Four regions, now the RTL's default, repeat the picture. LVT alone meets the
estimate with 2 ps to spare (44,878 cells), LVT with SLVT with none (43,826
cells, 7.0% SLVT), and in the trial floorplan both end at +48 ps after
repair (49,170 and 49,202 cells, the second with 596 SLVT). The flow's own
stages (``make place`` into a separate build folder, commit 91dcf9a) placed
the LVT netlist at +39.2 ps with no failing endpoint.

On an earlier state of the RTL the choice went the other way. With the
margin, LVT alone missed the estimate by 45 ps (66,021 cells, 11,501.8 um2),
and LVT with 16% SLVT met it with 12 ps to spare (64,077 cells, 11,302.2 um2).
The log lines of both are in the Tools notes, section Synthesis.
So the flavour has to be judged again when the RTL changes.

Worst paths
-----------

By the layout estimate (``estimate.rpt``), the latest paths run inside a
region from its coefficients into its weighted taps and its region sums
(E4 to E5):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``g_region[1].u_region.accumulator_q[6][9]``
     - ``g_region[1].u_region.weighted_q[2][13]``
     - +18.6
   * - ``g_region[5].u_region.minus_three_q[6]``
     - ``g_region[5].u_region.region_sum_q[3][16]``
     - +19.8
   * - ``g_region[3].u_region.minus_one_q[4]``
     - ``g_region[3].u_region.region_sum_q[2][16]``
     - +23.9
   * - ``u_output.dec_sample_q[33]``
     - ``dec_sample[33]``
     - +49.7
   * - ``eq_valid``
     - ``u_input.sample_e0_q[18]``
     - +327.5

The tool's own timing with ideal wires and no buffering of wide nets
(``endpoints.rpt``) puts the worst path at -44.6 ps, from
``g_region[5].u_region.minus_three_q[7]`` into
``g_region[5].u_region.region_sum_q[3][16]``, through an inverter with 51
readers and a buffer with 34, which layout sizes and splits.

Not checked
-----------

- Timing after the clock tree, hold, and the fast corner.
- Leakage of the two flavours; the choice rests on setup slack alone.
- The trial floorplan differs from the flow's, so its slacks only rank the
  netlists.
