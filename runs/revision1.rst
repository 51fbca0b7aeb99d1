Revision 1: metal-only change with the spare cells
==================================================

Revision 1 adds ``CORE_STATUS.clipped`` and the revision number in ``ID``
bits 7:4 (``doc/interface.rst``, section Revisions) to ``dfe``,
``dfe_1200`` and ``dfe6``. It is made on the final databases of layouts
18, 1200-9 and dfe6-13 by spare cells and connections alone: every cell of
revision 0, fill and taps included, keeps its master, place and
orientation. Its RTL, model and testbench are revision 0's with
``eco/revision1.patch`` applied to a copy in the build folder
(``revision1_bench.rst``), and the copy's RTL, synthesized as revision 0's,
is the reference of sign-off's equivalence check.

The stage has three parts, all run by ``make eco1``:

- ``scripts/eco_nets.py`` finds the nets of each function in revision 0's
  final netlist by simulation. It loads chosen values into the registers
  that a function reads (the lane's ``sum_q`` and ``sample_delay_q`` at E7,
  the ring node's ``cfg_*`` and ``step_q``, the reset synchronizer), gives
  random values to every other source, evaluates the netlist bit-parallel
  on 4,096 vectors with the Liberty functions of its cells, and keeps the
  nets that equal the function or its complement on two such runs.
- ``scripts/eco_map.py`` maps the change onto the nearest free spare
  cells of the groups that the function's nets stand in, chooses each new
  flop's chain link and clock leaf, and writes the connection edits and the
  mapping table.
- ``flow/revision1.tcl`` applies the edits to revision 0's database,
  clears the wiring of every net that they touched, routes those nets in a
  scratch database read from the DEF in which every other net is special
  wiring with its wires and vias as fixed shapes, splices their wiring back
  into the DEF (``flow/def_splice.py``) and reads the result for the final
  outputs, parasitics and timing. The stage fails on a router marker and on
  setup or hold missed in either mode.

Nets found and the mapping
--------------------------

The three netlists keep the same structure for these functions, since they
come from one RTL and one synthesis script. In ``dfe`` (the other two in
brackets where they differ):

.. list-table::
   :header-rows: 1

   * - Function
     - Net found
     - Used as
   * - lane saturation, six lanes
     - the in-range select of the corrected sample's multiplexer (an AO32,
       AO22, OR2, AO21 or OAI22 output with 9 loads), inverted
     - one spare inverter a lane into the new ``clip_q`` (lane 4 of
       ``dfe_1200`` has it in true polarity and takes it directly)
   * - address of ``CORE_STATUS``
     - an AND4 of the address bits, and its inverter (``_13887_``)
     - the clear and the fetch of bit 1
   * - write token
     - inverted only, the OR2 of ``cfg_valid_q`` and ``cfg_write_q`` QN
       outputs (26 loads)
     - the clear
   * - read completion
     - an AND3 of ``step_q`` and ``access_write_q`` (20 loads)
     - both fetch terms
   * - address of ``ID``
     - none; the OA211 that matches 0, 2, 5 and 6 and the true address
       bits 1 and 0 are
     - a NOR2 and an AO22 rebuild it
   * - valid at E8
     - the QN output of lane 0's ``valid_q[8]``
     - one spare inverter beside lane 0
   * - core reset
     - 61 nets of the reset tree (38 in true polarity)
     - the nearest true buffer net routed below M6

Synthesis merged the address match of ``CORE_STATUS`` with the token and
data bit 0 into one OR3 for ``delay_error``, so no net gives the token and
the address without bit 0 (case E1). The clear of ``clipped`` is built
from the inverted token, the inverted address match and the QN output of
``cfg_wdata_q[1]``. The next state of the sticky bit is

``clipped_next = reset_n & ((clipped & (~token | ~address | ~wdata[1])) | (valid_e8 & any_clip))``

with one AO221, two AO22 and an inverter, and ``any_clip`` is a tree of
two NAND2, an AO22, a NOR2 and a NAND2 across the lane groups. The fetch
of bit 1 and of bit 4 each add one AO221 at the ``core_fetch_q`` data
input: the read completion and the address term are ORed into the data
that the register already takes, which is 0 at those addresses in revision
0.

Gates by function in ``dfe``, with the distance from each spare cell to
its farthest input's driver:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cell
     - Kind
     - Farthest input, um
   * - saturation, lanes 0 to 5
     - ``spare_lane0_0_0``, ``spare_lane1_0_0``, ``spare_lane2_1_0``,
       ``spare_lane3_1_0``, ``spare_lane4_0_0``, ``spare_lane5_0_0``
     - INV
     - 5.3, 6.0, 8.7, 3.1, 12.0, 8.3
   * - ``clip_q``, lanes 0 to 5
     - ``spare_lane0_0_10``, ``spare_lane1_0_9``, ``spare_lane2_1_10``,
       ``spare_lane3_1_9``, ``spare_lane4_0_10``, ``spare_lane5_0_10``
     - SDFH
     - 5.1, 3.9, 7.6, 2.2, 11.8, 8.0
   * - valid at E8
     - ``spare_lane0_1_0``
     - INV
     - 17.4
   * - clip in any lane
     - ``spare_lane0_1_2``, ``spare_lane3_0_2``, ``spare_lane4_0_4``,
       ``spare_lane1_0_3``, ``spare_lane2_0_2``
     - NAND2, NAND2, AO22, NOR2, NAND2
     - 21.3, 17.8, 20.8, 35.4, 43.4
   * - ``clipped_q`` and its next state
     - ``spare_ring_0_10``, ``spare_ring_1_0``, ``spare_lane2_1_4``,
       ``spare_ring_1_6``, ``spare_ring_0_4``
     - SDFH, INV, AO22, AO221, AO22
     - 3.1, 15.7, 47.7, 48.4, 35.9
   * - fetch of bit 1
     - ``spare_lane3_1_3``, ``spare_lane3_1_6``
     - NOR2, AO221
     - 16.3, 16.2
   * - fetch of bit 4
     - ``spare_ring_0_3``, ``spare_ring_1_4``, ``spare_lane4_1_6``
     - NOR2, AO22, AO221
     - 13.6, 18.4, 28.2

That is 28 of the 396 spare cells (27 in ``dfe_1200``, 28 of 492 in
``dfe6``). The ring node's two groups hold three AO22 and two AO221 in
reach, so the mapping takes the rest from the nearest lane groups; the
longest input wire is 48 um. The spare report of each revision lists the
used cells and those left free (368 in ``dfe``).

The seven new flops take the names of their registers in the patched RTL's
synthesis (``g_lane[k].u_lane.clip_q$_DFF_P_`` and
``u_ring.clipped_q$_SDFF_PP0_``), and their output nets the register names
(case E2). Each joins the nearest ``core_clk`` chain ahead of a flop of
its own clock leaf: lane flops on the lane's leaves, the sticky bit on
``delay_error_q``'s free leaf, never the ``ring_clk`` chain.

Routing and the layers touched
------------------------------

``make eco1-record`` compares each revision's final DEF with revision
0's. In all three the cells (after the seven renames), pins and supply
wiring read the same, and no net was removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - new nets
     - 28
     - 27
     - 28
   * - existing nets rerouted (sign-off ``nets_rerouted`` counts both)
     - 50 (78)
     - 50 (77)
     - 48 (76)
   * - layers touched
     - M1 to M5, V1 to V4
     - M1 to M5, V1 to V4
     - M1 to M6, V1 to V5
   * - wire of those nets before, um (M2, M3, M4, M5, M6)
     - 176.7, 248.0, 156.8, 57.5, 0
     - 157.3, 227.5, 104.9, 26.3, 0
     - 161.8, 306.3, 147.6, 125.4, 71.9
   * - wire after, um
     - 62.6, 144.5, 826.6, 475.2, 0
     - 60.3, 124.9, 675.0, 356.6, 0
     - 51.9, 132.1, 831.8, 694.6, 0
   * - held by ``[frozen]`` ``layers``
     - V5, M6 to M9, V6 to V8
     - V5, M6 to M9, V6 to V8
     - M7 to M9, V6 to V8

The changed nets route on M2 to M5 (M1 is the cells'). A touched net is
routed again from nothing, so where a clock leaf, scan enable or scan link
of a chain-link candidate reached M6 in revision 0, its M6 wiring would be
lost. The mapping therefore takes the chain link whose three nets stay
below M6, then the lowest. In ``dfe`` and ``dfe_1200`` every link found
one; in ``dfe6`` every lane leaf and link net reaches M6, so six clock
leaves and four scan nets lose 71.9 um of M6, and M7 stays held. Lane 0 of
``dfe6`` takes the leaf of its error-sign register, since the leaf of its
corrected sample reaches M7.

.. image:: revision1_dfe.png

*The changed nets of revision 1 of* ``dfe`` *over revision 0's placement,
by layer (M2 blue, M3 green, M4 yellow, M5 pink), with the used spare
cells in white. Drawn by* ``make eco1-record`` *from the final DEFs.*

The scratch route of ``dfe`` took 28 s and left no marker. Its first run
left one short on M2 between the A1 and C pins of the AO221
``spare_ring_0_6``, with all five inputs in use among the held wiring; 64
iterations did not remove it, and the same cell with its inputs swapped
kept a short between A1 and C. The mapping leaves that cell free
(``eco/spares_avoid.tsv``), and the route is clean.

Clock leaves are routed again whole. A trial that kept each leaf's wiring
and joined the new sink by a branch from the nearest old sink left 23
markers in ``dfe_1200`` (9 metal spacing, 7 minimum area, 7 shorts on M1),
every one between the held leaf and its branch at the old sink's pin. In
the GDS those shapes would be one net's, but spacing and area are drawn
rules, so the trial was not kept.

The first sign-off of ``dfe_eco1`` failed parasitics: 30 of 53,908 loaded
nets had partial parasitics. The new nets and renamed flops carried
brackets without the netlist's escapes (``g_lane[3].u_lane.clip_q`` in
place of ``g_lane\[3\].u_lane``), which the netlist and the parasitics
read as bus indices. The stage now escapes every name it creates, and
parasitics passed on all three.

Frozen and timing
-----------------

Sign-off's ``frozen`` check passed on all three with ``ports``, ``pins``,
``pin_order``, ``outline``, ``placement``, ``base_layers`` and
``clock_tree`` kept and the layers above held:

    PASS  frozen       16 of 16 items passed, 228 s
            note: placement: frozen.except allows 7 changes
            note: clock_tree: frozen.except allows 14 changes

with cells_added 7, cells_removed 7 (the renames under ``except``),
cells_resized 0 and cells_moved 0 in each.

Worst slack of sign-off, revision 0 against revision 1:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS, ps
     - Hold, FF, ps
   * - ``dfe``
     - +38.45 / +38.28
     - +5.62 / +5.56
   * - ``dfe_1200``
     - +29.14 / +29.14
     - +6.99 / +7.05
   * - ``dfe6``
     - +38.74 / +39.25
     - +6.73 / +5.52

In shift, the release 1.7 runs (``release.rst``) gave setup at SS of
+240.81 / +240.77 ps in ``dfe``, +214.83 / +214.36 ps in ``dfe_1200`` and
+175.72 / +175.39 ps in ``dfe6``.

The stage's own report gives setup at SS and hold at FF at every endpoint
that the edits reached (``reports/7_new_paths.rpt``). In ``dfe``:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, func, ps
     - Hold, ps
   * - ``clip_q`` data inputs, six lanes
     - +113.0 to +152.8
     - +50.5 to +67.1
   * - ``clipped_q`` data input
     - +539.0
     - +90.3
   * - ``core_fetch_q[1]`` and ``[4]`` data inputs
     - +344.9, +324.8
     - +60.0, +85.8
   * - the seven new scan links and the seven scan inputs after them
     - +743.4 to +818.9
     - +16.2 to +43.9

The lane's saturation select, which feeds the corrected sample at E8,
gains the inverter's input; the worst setup of the stage's own report
moved from +25.7 to +23.6 ps in ``dfe``, from +22.7 to +19.1 ps in
``dfe_1200`` and from +29.3 to +26.6 ps in ``dfe6``, on other paths than
the new ones. The worst hold of ``dfe6`` in the stage's report moved from
+8.0 to +5.1 ps, at ``g_lane[1].u_lane.partial_q[1]``, whose clock leaf
was routed again for the chain link.

Mission targets
---------------

Each revision 1 level was signed off in the working tree at commit
a3311dd with the bench of de86675 (``signoff run --record``, one level at
a time beside the others): SIGNOFF PASS with 29 checks passed in each,
antenna N/A. The project's own checks (``make checks-eco1``) ran on each
revision's final DEF and netlist, with the chains traced again and the
patched RTL, model and testbench (case E4). Revision 0's figures are those
of release 1.6.

.. list-table::
   :header-rows: 1

   * - Target
     - ``dfe`` r0 / r1
     - ``dfe_1200`` r0 / r1
     - ``dfe6`` r0 / r1
   * - Sign-off workload power, mW
     - 26.83 / 26.84
     - 28.93 / 28.94
     - 39.49 / 39.50
   * - Full-load standard cells at TT, mW
     - 23.656 / 23.693
     - 28.093 / 28.134
     - 33.958 / 34.007
   * - Idle against full load (at most 15%)
     - 2.73% / 2.74%
     - 2.56% / 2.56%
     - 1.95% / 1.96%
   * - Static drop, worst rail (macro share 1.0%, estimate)
     - 0.64% / 0.64%
     - 0.66% / 0.66%
     - 0.65% / 0.65%
   * - SLVT share (at most 28%)
     - 0.0% / 0.0%
     - 0.0% / 0.0%
     - 0.0% / 0.0%
   * - Bit slices, worst distance (at most 2 um)
     - 0.000 / 0.000 um
     - 0.000 / 0.000 um
     - 0.000 / 0.000 um
   * - Chains, flops on them, shift simulation
     - 9, 7,923 / 9, 7,930, SCAN PASS
     - 9, 7,923 / 9, 7,930, SCAN PASS
     - 9, 11,273 / 9, 11,280, SCAN PASS
   * - Four-state reset check, RTL and netlist
     - RESET PASS / RESET PASS
     - RESET PASS / RESET PASS
     - RESET PASS / RESET PASS
   * - Spare cells used, free
     - 0, 396 / 28, 368
     - 0, 396 / 27, 369
     - 0, 492 / 28, 464

The drop and power figures rest on the SRAM's stated 3 mW and its
typical-only view and are estimates. The new links change the chain
lengths by one flop on seven chains and the inversions with them; the
shift simulation takes both from the netlist. The STIL read-back, the
pattern test, the views and the trial top of revision 1 are recorded in
``release.rst``, section Release 1.7.

Still open for revision 1: the lane's saturation net gains an inverter's
pin on the corrected sample's path, which the timing tables above cover
but no separate margin was set for; in ``dfe6`` six clock leaves and four
scan nets were routed again, with M6 lost on them and the worst hold at FF
1.2 ps lower than revision 0's (+5.52 ps); and the clock leaves of all three
are routed again whole, since the branch trial left markers.
