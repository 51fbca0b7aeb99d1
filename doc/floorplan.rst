Floorplan
=========

The block is one flat macro with four SRAM tiles, two along its north edge
and two along its south edge, and the six lanes in the band between them. The floorplan, the power
grid and placement are three stages of ``flow/flow.mk``, one script each,
with their settings in ``flow/settings.tcl``.

The picture below is the placed layout 9 of the runs table
(``3_place.def``, built by the flow as of commit 0183917 on the RTL frozen
at 34c8cd7), drawn by ``make flow-picture`` with
``scripts/layout_picture.py``. Each standard cell is filled with the colour
of its unit: blue, teal, violet and green for the tiles of regions 0 to 3,
orange and light orange for the even and odd lanes, red for the input
stage, pink for the output stage, yellow for the tracker, cyan for the ring
node and white for the root clock gates. Grey cells belong to no unit, and
taps and spare cells are dark grey. The SRAMs are outlined and numbered by region, the hold
channels in front of their pins are shaded red, the ring node patch has a
dashed outline, and a white box frames the root clock gates at the die
centre. Pins are short ticks on the die edge. The legend under the layout
repeats the colours.

A cell's unit is taken from its name: ``g_region[i].u_region.*`` is region
i, ``g_lane[i].u_lane.*`` is lane i, and ``u_input.*``, ``u_output.*``,
``u_rls.*`` and ``u_ring.*`` are the input stage, output stage, tracker and
ring node. Clock buffers (``clkbuf_*``, ``sram_clock*``) and the clock gates
(``u_gate_*``) are drawn as the clock tree. Synthesis renames most gates
(``_012345_``) and repair adds buffers under names of its own, so such a
cell takes the unit that most of its neighbours have. Each net of 2 to 32
cells, scan and clock pins left out, lends every cell on it the units of
the others, each weighted by one over their number, and the vote is
repeated until no cell changes. Cast for the 7,918 cells that kept their names, the same vote gives
the unit of the name to 99.1% of them on the placed layout and 99.4% on the
routed one, so colours at the edge of a unit are approximate. About 500
buffers and inverters, most of them on the scan enable tree and on nets of
more than 32 cells, reach no unit and stay grey.

.. image:: floorplan.png
   :width: 100%

Die size
--------

The die was sized from the synthesized netlist, before scan insertion, and
frozen with the RTL (``frozen_core_size`` in ``flow/settings.tcl``); the
floorplan stage still prints the derivation beside the frozen size. We sum
the area of the standard cells and the SRAMs and divide by the target
utilization of 54% to get the core area A. With a die aspect a = 1.5 and a
core margin m on each side, the die height H solves::

    (a H - 2 m) (H - 2 m) = A

The core height is then rounded to two rows (0.54 um), so that the rails pair
up, and the core width to 0.432 um, a common multiple of the site (0.054 um)
and the M5 pitch (0.048 um). Both roundings move the aspect and the
utilization by well under 1%.

The margin is 2.16 um (eight rows). It holds the pins and the ends of the
M8 straps, and keeps the core origin on the M4 and M5 tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells as synthesized
     - 6,458.5 um2
   * - SRAMs (4 x 16.72 x 21.6 um)
     - 1,444.6 um2
   * - Core
     - 149.040 x 98.280 um, 14,647.7 um2
   * - Die
     - 153.360 x 102.600 um, 15,734.7 um2
   * - Utilization as synthesized
     - 54.0%
   * - Utilization after routing (scan flops, repair, tree, hold buffers, taps, spares)
     - 63.7%

The figures are from the floorplan run on the 44,878-cell netlist of the
frozen RTL (``make floorplan``) and from the routed layout 9 in
``runs/runs.rst``.

SRAM tiles
----------

Regions 0 and 1 have their tiles along the north edge from west to east and
regions 2 and 3 along the south edge. With six or eight regions each row
would hold three or four tiles. Each SRAM sits against its core edge at one end of
its tile: the tiles in the west half of a row keep the SRAM at their west
end, the others at their east end.

The SRAM's signal pins must face its own tile's logic. The floorplan script
reads the pin side from the LEF of the placed master (all 138 signal pins lie
on the west edge of ``fakeram7_128x64``) and chooses the orientation from it.
An SRAM at the west end of its tile is mirrored about Y (MY), one at the east
end is not (R0).

SRAMs are placed on the manufacturing grid. Their y origin is a multiple of
0.048 um, so the M4 pins sit on the M4 tracks. The floorplan stage fails if
an SRAM lies outside the core, off the grid or off the tracks, or overlaps
another.

Each SRAM has a 1.08 um halo, made by cutting the rows around it. In front of
its pin side a 4.32 um channel is kept for hold buffers. About five BUFx2
cells per input are expected at the fast corner, 355 cells or some 21 um2,
and the channel offers 93 um2 beside each SRAM. The channel is blocked row
by row, around the taps and endcaps in it, because the legalizer pushed flops
into a soft blockage. The stage that inserts hold buffers must remove these
blockages first.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Order
   * - ``eq_valid``, ``eq_sample[59:0]``
     - west, in the lane band
     - ``eq_valid``, then bits 0 to 59 (lane 0 first)
   * - ``dec_valid``, ``dec_decision``, ``dec_sample``
     - east, in the lane band
     - ``dec_valid``, then for each lane its two decision bits and ten
       sample bits
   * - ``ring_in_*``
     - north, west half
     - valid, then data bits 0 to 7
   * - ``ring_out_*``
     - north, east half
     - valid, then data bits 0 to 7
   * - ``ring_clk``, ``ring_rst_n``
     - north, at the middle
     -
   * - ``core_clk``
     - south, at the middle
     -
   * - ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     -

Pins on the west and east edges are on M4, those on the north and south
edges on M5. No signal uses a layer above M7.

Power grid
----------

The grid has M1 and M2 rails on every row boundary, sparse straps on M5, M6
and M7, and horizontal M8 straps on top. The M8 straps are the block's
supply pins. M9 is left free over the block for the top's vertical straps,
which cross every M8 pin and join it through via arrays (M8 to M9 at a cut
pitch of 0.114 um). A first layout had its own M9 mesh as the pins, but a
top grid cannot join a macro's pins on its own layer, so the top could not
reach them (design review R14). Over each SRAM a macro grid of M5 straps at
2.16 um picks up the SRAM's M4 supply bars and joins the M6 straps of the
core grid. The M6 to M7 vias use a cut pitch of 0.078 um, so that the cut
spacing rules hold.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per net (um)
   * - M1, M2 rails
     - 0.018
     - 0.54
   * - M5
     - 0.12
     - 3.24
   * - M6
     - 0.288
     - 5.4
   * - M7
     - 0.544
     - 10.8
   * - M8 (pins)
     - 1.6
     - 10.8

The budget is a static drop of 2% of 0.7 V, 14 mV, on each rail. The first
power estimate, made on a 65,882-cell trial netlist, was 43 mW for the
standard cells (slow corner, an input activity of 0.2) plus 3 mW for each
SRAM, 61 mW or 87 mA in all. Spread over the core this is about 4 uA/um2.

We sized the straps from the drop of a strap fed at both ends, J w r L^2 / 8,
with J the current density, w the width of the strip that the strap serves,
r its resistance per um and L the distance between its feeds. With the
platform's layer resistances this gives 0.1 mV on the rails, 0.2 mV on M5,
0.4 mV on M6, 0.5 mV on M7 and 0.1 mV on M8, under 2 mV with the vias.

The static analysis of the grid at placement gives several times more than
that sum, with most of it in the rails and M5, so we did not rely on the
hand estimate. Starting from M5 at 10.8 um and M6 to M9 at 10.8 and 21.6 um,
the analysis gave 6.1%, and we tightened the pitches until it stayed below
1.5%.

.. list-table::
   :header-rows: 1

   * - Grid (pitch per net, um)
     - VDD drop
     - VSS drop
   * - M5 10.8, M6 10.8, M7 to M9 21.6
     - 6.14%
     - 6.19%
   * - M5 5.4, M6 5.4, M7 to M9 10.8
     - 2.16%
     - 1.85%
   * - M5 3.24, M6 5.4, M7 to M9 10.8 (chosen)
     - 1.36%
     - 1.29%
   * - M5 2.16, M6 5.4, M7 to M9 10.8
     - 1.00%
     - 0.97%

These are estimates from placement runs on the trial netlist, fed over the
M9 straps of the first grid, with the platform's layer resistances and the SRAM's power taken
from the sign-off limits, not its typical-only view. On the synthesized
netlist the chosen grid gives 1.31% on VDD and on VSS (42.5 mW in the
cells). Sign-off judges the drop again on the routed layout, with the kit's
resistances and the workload's activity, fed over the M8 pins.

Lane slices
-----------

The registers of each lane stand in bit-ordered columns in the middle band.
The band runs between the SRAM rows, and from 12 um inside the west core
edge (input stage) to 12 um inside the east one (output stage). It is split
into six equal lanes from west to east, and each lane into three columns:

.. list-table::
   :header-rows: 1

   * - Column
     - Registers
   * - 1
     - ``sample_delay_q``
   * - 2
     - ``partial_q``
   * - 3
     - ``corrected_q``, ``corrected_e9_q``, ``decision_q``,
       ``reliability_q``, ``error_sign_q``

``flow/slices.tcl`` finds these registers in the placed database by name,
stacks each column in the order of the bit indices (a second index keeps its
rows of bits together), one register per row, centred on the band, and moves
a column a site at a time off taps and other fixed cells. The registers are
locked before global placement and kept from resizing through repair, so
legalization and repair work around them. The slot of every register is
written to ``build/flow/slices.tsv``, and ``scripts/slice_check.py`` measures
each register's distance from its slot in the placed DEF against the
2 um limit.

The root clock gates and the registers that drive their enables are locked
in a cluster of 6 um at the die centre, before the slices, so that every
gated branch starts from one point. The eq port registers are locked at the
west core edge and the dec port registers at the east one, each in the free
site nearest its pin. They are found from the ports through buffers and
through a load-enable gate that feeds a single register.

The ring node and the tracker are held in a patch 12 um tall at the top of
the lane band, centred on the die and next to the ring pins. The placer
keeps other cells out of such a region, so the patch is sized for the two
units alone at half density (43 x 12 um for 706 cells).

Placement
---------

Placement runs in this order: the locked registers and the ring patch
above, timing-driven global placement, scan stitching, the spare cells,
``repair_design`` (which also builds the
``scan_en`` buffer tree), ``repair_timing`` for setup, and detailed
placement. Repair adds LVT cells only. The timing report is taken at the
slow corner with placement parasitics, ideal clocks, the scan flops and the
root clock gates in place, and the derates and uncertainty of
``constraints/dfe_func.sdc``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack before ``repair_timing``
     - -283.6 ps
   * - Worst setup slack after placement
     - +39.2 ps (bar: -47 ps)
   * - Total negative slack
     - 0 ps
   * - Cells after the clock tree (without taps)
     - 50,544, all LVT
   * - Lane registers off their slots
     - 0 of 918 (worst 0.000 um)
   * - Run time (4 threads): floorplan, grid, placement
     - 1 s, 1 s, 10 s

The worst paths end on the region sums (``region_sum_q``, E5), from the
coefficient and tap value registers of the same region (``coef_q``,
``plus_one_q``, ``minus_one_q``, ``minus_three_q``).
The worst endpoint is ``g_region[3].u_region.region_sum_q[5][16]``, from
``minus_one_q[7]``. The figures are from ``make place`` on the netlist of
the frozen RTL.

Spare cells
-----------

The layout carries 396 spare cells for a later metal-only fix: 33 groups of
twelve, each an INVx2, a BUFx4, a NAND2x1, a NOR2x1, an AO22x1, an
OAI22x1, an AO221x1, an XOR2x1, an FAx1, two SDFHx1 and the group's own
TIELOx1, all LVT (63 um2 in all, 1% of the cell area). Every input of a
group, the flops' clock, scan input and scan enable included, is tied to
its TIELO cell, and every output is left open. The groups are set down
after global placement at the centroids of equal shares of each unit's
cells, taken along the unit's longer side, and legalized with the rest:

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups
   * - Each region tile
     - 4
   * - Each lane
     - 2
   * - Ring node
     - 2
   * - Tracker, input stage, output stage
     - 1 each

A group is named ``spare_UNIT_N`` (``spare_region2_3``, ``spare_lane4_1``,
``spare_ring_0``), its cells ``spare_UNIT_N_0`` to ``_10`` in the order
above, its tie cell ``spare_UNIT_N_tie`` and the tie net ``spare_UNIT_N_low``, so an ECO finds the
nearest free gate of a kind with ``get_cells spare_*`` and its master and
location. The gates are dont-touch, so repair leaves them alone. The flops
are not, because the tree builder stops on a dont-touch flop, and with
their clock tied low the tree leaves them out. The stage checks accept an
unclocked register only where it is such a spare, and the scan checks count
the spare flops apart and refuse one with an input that is not tied
(``tests/cases/floorplan_scan_spare.def``,
``tests/cases/check_scan_spare_untied.sed``). The equivalence check sees
them as logic with no output in use.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - Constraint that matches nothing, unconstrained endpoint, unclocked
       register
     - floorplan and placement stages
   * - Illegal SRAM placement
     - floorplan stage
   * - Unconnected supply pin, SRAM bar without vias, grid not connected
     - power grid stage
   * - Utilization, aspect, halos and channels, SRAM orientation, pin sides
       and order, nine scan chains without clock mixing, signal layers
     - ``scripts/check_floorplan.py`` on the placed DEF (``make
       check-floorplan``)
   * - Lane registers within 2 um of their slots
     - ``scripts/slice_check.py`` (``make check-slices``)

The rule cases in ``tests/cases`` each break one floorplan rule, and ``make
check-floorplan-cases`` expects each to be refused for that rule.

Clock tree
----------

``core_clk`` enters at the middle of the south edge. Its trunk is two
buffers on a straight vertical line, one at the pin and one just below the
root clock gates at the die centre. The tree builder then builds one branch
below each root gate (one per region tile, one for the lanes and output
stage, one for the tracker) and one on the free branch, and balances them
against each other. ``ring_clk`` gets a small tree of its own. Clock wires
are estimated with the resistance and capacitance of M5, where the tree is
routed, and the skew of the tree is bounded to 30 ps.

The tree builder would put the SRAMs on a macro tree of their own, clocked
well ahead of their registers. We take the SRAM clock pins off their nets
before the tree. After it, each SRAM gets a buffer of its own, of the size of
the leaf buffer nearest to its pin and fed from the same net, so that it is
clocked with the registers of its own tile. The SRAM pin (25 fF) is not hung
on the leaf itself, which would slow that leaf's registers.

Once the tree stands, the constraints are read again, so that the port
budgets count from the mean clock arrival, and the scan chains are put in a
new order (``flow/scan_order.tcl``). Each chain keeps the flops that
placement stitched into it, and these are taken in runs, one for the flops
behind each leaf gate and one for the free flops of each leaf net, so that
a link joins registers on one clock net. Runs follow the chain's old path up
the west half of its stripe and down the east half, and of two runs side by
side the one clocked later goes first. In ``dfe`` the 7,923 flops form 499
runs. Timing is then repaired with both corners loaded: setup at the slow
corner (SS) and hold at the fast one (FF) with a margin of 10 ps between
registers, repairing only the ends that miss it. The input ports keep the
same hold through a lead of their own, 15 ps more at the eq pins of
``dfe6``. Hold buffers get a site of padding on each side. The hold
channels in front of the SRAM pins are opened for this step (336 blockages
at four regions). Every switching port
gets a buffer, and the ``scan_en`` tree is repaired against the slew limits
with its case analysis lifted, since the timer sees no slew on a net held
constant. The lane registers stay locked on
their slots.

The figures below are from ``make clock-report`` on the routed layout of the
four-region netlist (layout 6 of the runs table), with the extracted
parasitics read for each corner. The latency of a register is the arrival of
its rising clock edge, midway between early and late. The root gates and the
SRAMs are left out.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Insertion delay, mean (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 7,821
     - 207.5
     - 11.0
   * - ``core_clk``
     - FF
     - 7,821
     - 122.2
     - 8.0
   * - ``ring_clk``
     - SS
     - 96
     - 81.2
     - 1.7
   * - ``ring_clk``
     - FF
     - 96
     - 48.0
     - 2.1

The report fails on a layout whose clock pins drive more than four cells (no
tree), on one without routed nets, and on a skew over 40 ps. It was seen to
refuse the placed database for the first two reasons.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. M1 is left to the
cell pins, and M8 carries the supply alone. The global route keeps a
reserve of 25% of the M2 tracks and 20% of the M3 tracks for pin access,
and none above. The same reserve of 25% on every layer overflows beside the
lane slice columns, where the scan flops of a column block M2 with their
pins. The run record of the global route congestion gives the figures.

The routing stage repairs timing once more on the global routes, routes
globally again from scratch and judges the result before detailed routing
starts: the overflow must be zero, setup at SS no worse than -15 ps and hold
at FF no worse than -5 ps, or the stage stops. A gcell of the lane band can
still overflow by a track once repair has added its cells. The movable
cells in and around such a gcell then get a site of padding on each side
and are placed again, and the design is routed again, twice at most before
the judgement. Detailed routing must end
with no violation. The antenna check runs as well, and finds nothing, as the
technology LEF has no antenna rules.

Final layout and streaming
--------------------------

The final stage fills the rows with filler cells (no decaps, which can
break the spacing to wires once the routing stands), connects the supplies
and writes the database, the DEF, the netlist and the constraints. The
layout is extracted with the platform's rules, and the one result is read
for each corner on its own. Setup is reported at SS and hold at FF, for
``func`` and then for ``shift``.

``flow/stream.py`` streams the GDS with KLayout. It takes the layer map and
the LEF/DEF options from the platform's technology file, gives the LEF files
with full paths (the file's own paths are relative and would lose the vias)
and takes every standard cell from the kit's GDS. ``fakeram7_128x64`` has no
layout in the kit, so its cell holds only the pins of its LEF, and sign-off
treats it as a black box.

.. list-table::
   :header-rows: 1

   * - Figure (four regions, layout 6)
     - Flow
     - Layout sign-off
   * - Worst setup slack, SS, ``func``
     - +32.7 ps
     - +43.0 ps
   * - Worst hold slack, FF, ``func``
     - +8.3 ps
     - +8.1 ps
   * - Worst setup slack, SS, ``shift``
     - +194.4 ps
     - +210.0 ps
   * - Total negative slack
     - 0
     - 0
   * - Global route overflow
     - 0
     -
   * - Router violations
     - 0
     - 0
   * - Cells (no fill or taps)
     - 51,003
     - 50,999 placed
   * - Utilization
     - 62.6%
     - 62.6%
   * - Run time (4 threads): tree, routing, final, GDS
     - 21 s, 16 s, 7 s, 4 s
     -

The sign-off column is from ``signoff run`` with the groups slack,
electrical, clocks, placement, routing, grid and macros. Paths through the
SRAMs rest on its typical-only view and are estimates. Drc, lvs, antenna,
power and ir were not run on this layout.

The ECO stage (``make eco``) reads the final database with its extracted
parasitics, repairs setup to 10 ps and hold to 12 ps, moves only new and
resized cells, removes the wires of every net whose pins changed or whose
cells moved, and routes them again. It writes ``7_eco`` files and its own
GDS. ``make handoff`` writes the LEF abstract, the Liberty views at SS and at
FF (each in a session of its own, from a copy of the constraints without
``set_driving_cell``), the netlist, the SPEF, the constraints and the GDS to
``build/handoff``.

The picture of the routed block, which the README shows as well, is drawn
by ``make layout-picture`` in the same way from the final DEF of layout 10
(``6_final.def``, the layout of release 1.3). The leaf clock gates sit
among their tiles' cells and are white like the tree. The buffers of the clock
tree are white like the root gates, and fill cells are dark grey with the
taps. The routing is left out, as it would hide the cells at this size. The
hold channel blockages are gone by this stage, since hold repair lifts them.

.. image:: layout.png
   :width: 100%

Six-region derivative
---------------------

The derivative ``dfe6`` uses the same scripts, which find the SRAMs, lanes,
gates and port registers by query and derive the tile layout from the
number of SRAMs. Its few own settings are in ``flow/settings_dfe6.tcl``,
which the build names for ``MACRO=dfe6`` and which is read after
``flow/settings.tcl``. The die is 185.328 x 123.660 um (``spec.rst``,
section "Six-region derivative").

.. image:: floorplan_dfe6.png
   :width: 100%

The picture is the placed derivative (``make flow-picture MACRO=dfe6``),
with regions 4 and 5 in light blue and ochre.

- Three tiles lie along the north edge (regions 0 to 2) and three along
  the south edge (regions 3 to 5). The SRAMs of the outer tiles sit at the
  four corners, with their pins toward the die's middle, as in ``dfe``.
  The middle tiles' SRAMs sit at the middle of the north and south edges.
  The north one faces west and the south one east, so the two middle tiles
  lie diagonally across the centre, and each outer tile keeps a third of
  its edge. The placer put regions 1 and 4 on the pin sides of their SRAMs.
- The lanes' bit-ordered columns span the middle band from x = 14.2 um to
  171.2 um. A stack of more than 68 registers is split into equal columns
  side by side, and the derivative's registers go on every other row. Each
  lane has four columns: ``sample_delay_q`` (60), the north tiles'
  ``partial_q`` (51), the south tiles' ``partial_q`` (51) and the corrected
  sample, decision and reliability (26), each 27 to 32 um tall. The run
  record "Slice columns of the six-region derivative" gives the reason.
- The input stage is at the west edge beside the eq pins and the output
  stage at the east edge beside the dec pins, as in ``dfe``.
- The north middle SRAM lies under the middle of the north edge, so the
  ring pins step around it with its halo and hold channel: inputs from
  4.0 to 75.3 um, ``ring_clk`` and ``ring_rst_n`` at 75.3 to 79.3 um, and
  outputs from 102.5 um to the east corner keep-out. The ring node and the
  tracker are held in a patch of 42.9 x 12.0 um at the top of the lane
  band, under that SRAM.
- The root clock gates are at the die centre, with ``core_clk`` entering
  at the middle of the south edge on M5, which passes over the south middle
  SRAM (its obstructions end at M4).
- Spare cells, taps, the hold channels, the power grid and the supply pins
  on M8 follow the same rules as in ``dfe``.

The long broadcasts grow with the die. Measured between register origins
on the routed layout (``make wire-distances MACRO=dfe6``), the farthest
region sum to its lane is 106.6 um (region 5, in the south-east corner, to
lane 0) and the farthest decision to its tile's broadcast copy is
196.1 um (lane 5 to region 0, in the north-west corner), against 101.2 and
152.3 um in ``dfe``. Both are registered at each end, and the loop keeps
its wire stages, so its 12 cycles are unchanged.

Compact derivative
------------------

The compact derivative ``dfe_c`` carries revision 1's function (four
regions) on a smaller outline. It uses the same scripts and the
settings of ``dfe``, with a few of its own in ``flow/settings_dfe_c.tcl``,
which the build names for ``MACRO=dfe_c``.

.. image:: floorplan_dfe_c.png
   :width: 100%

The picture is the placed layout c-2 of the runs table
(``make flow-picture MACRO=dfe_c``).

Outline
~~~~~~~

The outline does not follow a synthesis. It is 85% of the die of ``dfe``
at the same 1.5:1 aspect, rounded as the rule of the RTL freeze rounds:

- The die of ``dfe`` is 153.360 x 102.600 um, 15,734.7 um2, and 85% of it is
  13,374.5 um2, a die of 141.64 x 94.43 um at 1.5:1.
- Less the 2.16 um margin on each side, the core is 137.32 x 90.11 um,
  12,373.4 um2.
- The core height is rounded to pairs of rows (167 x 0.54 um = 90.180 um),
  and the core width is the core area over that height rounded to
  0.432 um, the common step of the sites and the M5 tracks
  (318 x 0.432 um = 137.376 um).
- The die is then 141.696 x 94.500 um, 13,390.3 um2 (85.1% of ``dfe``'s),
  at an aspect of 1.499.

The patched copy synthesizes to 42,928 cells, 6,323.6 um2 of standard
cells as the floorplan stage counts them. With the 1,444.6 um2 of the four
SRAMs that is a starting utilization of 62.7%, against 54.0% for ``dfe``
at its freeze. ``dfe`` after routing holds 9,096 um2 of cells, taps and
SRAMs (62.1% of its core), which is 73.4% of this core, so we set the
placement and repair budgets below for about 73%. The netlist of the RTL
freeze (44,874 cells, 7,903.1 um2 with the SRAMs) is not used for these
figures, since the patched copy has 1,946 cells fewer.

Middle band
~~~~~~~~~~~

The SRAMs keep their height, so the band between the SRAM rows loses all
8.1 um by which the die is lower: it runs from 24.84 to 69.66 um, 44.82 um
against 52.92 um in ``dfe``. The band is budgeted before anything is
placed in it:

.. list-table::
   :header-rows: 1

   * - Part of the band (bottom to top)
     - Height
   * - Rows below the columns
     - 7.3 um
   * - Lane columns, registers on every other row (slots 32.13 to 49.95 um)
     - 18.1 um
   * - Rows between the columns and the ring node patch
     - 7.4 um
   * - Ring node and tracker patch (57.66 to 69.66 um)
     - 12.0 um

In ``dfe`` each column holds its registers on every row and is centred in
the band (``partial_q`` is 68 registers, 18.4 um). The first compact
layout kept that arrangement below the patch and left 9 gcell edges over
capacity at the first global route, all beside the ``sample_delay_q`` and
``partial_q`` columns (``runs/compact.rst``). The registers now go on every
other row, as in ``dfe6``, so that the cells beside a column reach their
pins over the free rows, and a stack of more than 34 registers is split
into two columns side by side. Each lane then has five columns: two of 30
``sample_delay_q`` registers (16.2 um), two of 34 ``partial_q`` registers
(18.4 um) and one of the 25 corrected-sample, decision, reliability and
error-sign registers (13.5 um), about 3.8 um apart. The columns are centred
in the part of the band below the patch (``slice_centre below_patch``).

``flow/slices.tcl`` refuses a slot that lies in the ring node patch or in
an SRAM's halo, and ``make check-slices-patch-case MACRO=dfe_c`` places the
columns in the middle of the band under a patch 24 um tall, which must be
refused for the patch.

SRAM tiles, channels and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tiles, SRAM orientations, halos (1.08 um) and hold channels (4.32 um)
follow the rules of ``dfe``. Each tile is 68.7 um wide against 74.5 um, and
the SRAMs sit in the four corners, mirrored about Y in the west tiles. The
channel rows are blocked by 424 blockages, which the clock tree stage
lifts. The pins keep their edges, bus order and layers (M4 on the west and
east edges, M5 on the north and south edges):

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - ``dfe``: span and pitch
     - ``dfe_c``: span and pitch
   * - West (eq)
     - 61
     - 45.90 to 51.66 um, 0.096 um
     - 48.01 to 53.77 um, 0.096 um
   * - East (dec)
     - 73
     - 45.71 to 52.62 um, 0.096 um
     - 43.12 to 50.03 um, 0.096 um
   * - North (ring)
     - 20
     - 67.12 to 79.50 um, 0.096 um
     - 68.08 to 79.88 um, 0.096 um
   * - South (clock, reset, scan)
     - 21
     - 4.04 to 149.29 um, 0.144 um median
     - 4.04 to 137.58 um, 0.192 um median

The pin placer packs each bus at the minimum pitch next to the registers
that it serves, so the smaller edges change only where the buses sit.
The pitches are from the placed DEFs of layouts 18 and c-2.

Placement and repair
~~~~~~~~~~~~~~~~~~~~

At global placement the movable cells fill 66.2% of the free core, against
53.7% in ``dfe``. The placement density is 0.76, which keeps the headroom
of ``dfe`` (0.62 over 53.7%). Hold repair may add buffers up to 5% of the
instances (about 2,500, against 1,330 in ``dfe``) and stops at 80% of the
core, so that a runaway repair fails hold visibly rather than filling the
channels. The power grid keeps its pitches and widths.
