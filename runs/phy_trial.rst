PHY placement trial
===================

We built a trial PHY top, ``phy_trial``, with four copies of the macro from
the hand-off views alone (abstract, Liberty at SS and FF, full-load power),
and placed, connected, routed, timed and analysed it for static drop.
``make phy-trial PHY_VIEWS=build/flow_s/handoff`` ran at commit a66b75d on
the views of the layout whose mesh ends on M8 and which carries spare cells.
The whole target took 8 s of wall time with 4 threads. All figures below are
from that run unless a row says otherwise. The views folder is a make
variable and defaults to ``build/handoff``. In the fresh clone of release
1.0 (commit 45cc662, ``runs/release.rst``), ``make phy-trial`` ran on the
views that ``make release`` had just written there, of the same layout, and
passed with the same overflow, clock spread, slacks and drop (0.494% and
0.683%).

The 1.2 GHz grade went through the same trial with ``make phy-trial
GRADE=1200`` on its own views, with the top's core clock at 833 ps, in the
fresh clone of release 1.1 (``release.rst``). It placed and routed alike (0
overflow, 0 router markers) and met every class at SS and FF in both modes,
the worst at +212.6 ps for setup (``eq`` of port 0) and +2.2 ps for hold.
The core_clk spread over the copies was 12.0 ps at SS, and the top drop
0.556% on VDD and 0.786% on VSS with 48.2 mW a copy, within the top's 1.0%.

Top netlist
-----------

``phy/netlist.py`` writes the netlist from the interface and checks it
against the pins of the abstract. It has four copies ``u_port[0]`` to
``u_port[3]``, one per port:

- ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n`` and
  ``scan_en`` come from top pins and reach every copy.
- The ring runs from the host pins ``ring_in_*`` into copy 0, from the
  ``ring_out_*`` of each copy into the ``ring_in_*`` of the next, and from
  copy 3 back to the host pins ``ring_out_*``. Hop count 0 is copy 0.
- The scan chains are joined chain by chain: top ``scan_in[i]`` feeds
  chain i of copy 0, whose ``scan_out[i]`` feeds chain i of copy 1, and so
  on to top ``scan_out[i]``. This keeps the top at 18 test pins instead of
  72, and no chain mixes clocks, since chain 8 of every copy is on
  ``ring_clk``. A chain is four times as long, which the tester pays for in
  shift time.
- The equalizer and decoder of each port are placement blockages. Their
  ``eq_*`` and ``dec_*`` nets end on top pins (``port0_eq_sample`` and so
  on) at the blockage edge that faces the copy.

Floorplan
---------

The copies stand in one row from west to east, port 0 first, all R0, so
that every pin keeps its side. Each slot holds the equalizer stand-in, a
gap, the copy, a gap and the decoder stand-in. The channel along the north
edge carries the ring and the one along the south edge the clocks, resets,
``scan_en`` and scan hops. The top's cells stand in these two channels
only, since the rows across the band of the copies are removed.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 807.840 x 128.520 um (103,824 um2), copies 60.6% of it
   * - Copies (lower left, orientation)
     - (25.920, 12.960), (226.800, 12.960), (427.680, 12.960),
       (628.560, 12.960), all R0
   * - Slot pitch
     - 200.880 um (21.6 + 2.16 + 153.36 + 2.16 + 21.6)
   * - Stand-ins
     - 21.6 um wide, the height of the copy
   * - Gap between a stand-in and its copy
     - 2.16 um
   * - North and south channels
     - 10.8 um each, plus the 2.16 um margin at the die edge
   * - Placement grid
     - x on 0.432 um (site and M5 track), y on 2.16 um (row pair and M4
       track), so the copy pins sit on the top's tracks

The channel widths are derived from the nets that pass:

- Counted at every copy middle and every stand-in pair, at most 12 nets run
  side by side along the south channel and 11 along the north one (the
  floorplan stage prints the count). After the tree and the repair each
  channel has one or two more. M4 and M6 run along the channels and give
  1 / 0.048 + 1 / 0.064 = 36.5 tracks per um, so 14 nets need 0.4 um, or
  0.8 um at half the tracks.
- The 116 buffers of the top fit in a single row pair; each channel has 36
  rows after a 1.08 um halo to the copies.
- The top's M8 must reach into each channel with one strap of each net,
  1.6 um wide, at the mesh spacing of 5.4 um. That takes 10.8 um, and it
  sets the channel height. The signals and one row pair of cells would need
  about 3.5 um with the halos.
- No net runs along the gap between a stand-in and its copy. The 61 ``eq``
  and 73 ``dec`` nets cross it straight on M4 at the pin pitch of 0.096 um,
  so the gap is the 2.16 um margin (halo and pin access).

The global route used 1.1% of M4 and 1.0% of M6, so the channels could be
narrower for signals, but not for the M8 straps.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Where
   * - M1, M2 rails
     - 0.018
     - 0.54
     - channel rows
   * - M5, M6, M7
     - 0.12, 0.288, 0.544
     - 10.8
     - channels and stand-ins
   * - M8
     - 1.6
     - 10.8
     - channels and stand-ins, never over a copy
   * - M9
     - 3.2
     - 10.8
     - the whole die, over the copies too

The copies' supply pins are their nine M8 straps a net. The top's M9 straps
cross them and a macro grid drops M8 to M9 via arrays with a cut pitch of
0.114 um. The floorplan stage requires every supply pin connected, runs
the connectivity check of the grid on both nets and requires at least one
via array on every M8 strap of every copy::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  copy 0 VDD: 9 straps, 126 via arrays from M9

Every copy has 126 via arrays a net (14 M9 straps of each net across 9
straps). M9 is 3.2 um wide rather than the block's 1.6 um because M9 is the
top's alone and the drop below follows it (see Static drop).

Routing and clocks
------------------

Signals route on M2 to M7 and the clocks on M4 to M7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow
     - 0
   * - Router violations
     - 0
   * - Cells added
     - 116: 32 clock buffers (BUFx12f), 84 repair buffers on the long nets
   * - Signal wire
     - 14,785 um
   * - Power of the top's cells
     - 0.15 mW (slow corner, input activity 0.2)

The tree builder made a tree of 15 buffers in six levels for ``core_clk``
and 17 for ``ring_clk``. The late arrival of the rising edge at each copy's
clock pin, from the timing sessions:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Copy 0 to 3 (ps)
     - Spread (ps)
   * - ``core_clk``
     - SS
     - 171.9, 161.4, 161.1, 172.1
     - 11.0
   * - ``core_clk``
     - FF
     - 106.6, 98.0, 97.1, 106.2
     - 9.4
   * - ``ring_clk``
     - SS
     - 183.9, 196.0, 193.7, 195.1
     - 12.1
   * - ``ring_clk``
     - FF
     - 110.4, 119.2, 117.0, 118.4
     - 8.8

Behind each pin a copy's own tree adds 190.8 to 218.2 ps at SS and 112.9 to
128.3 ps at FF on ``core_clk`` (87.1 to 92.5 and 53.7 to 58.6 ps on
``ring_clk``), as its views give it.

Timing
------

Each corner is timed in a session of its own: the slow views with the SS
cells for setup and the fast ones with the FF cells for hold, for ``func``
and ``shift`` (``phy/phy_func.sdc``, ``phy/phy_shift.sdc``). The
constraints use the block's clocks, uncertainty and derates.

Every neighbour outside the top (equalizer, decoder, host, tester) is taken
to be clocked with the registers of the copy it serves, that is at the
copy's clock pin plus the copy's own tree. The budgets of the specification
are split as follows:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Outside the top
     - Top wire
   * - ``eq_*``
     - 375 ps
     - 300 ps (equalizer)
     - 75 ps
   * - ``dec_*``
     - 425 ps
     - 350 ps (decoder)
     - 75 ps
   * - ring, host hops
     - 5 ns
     - 4 ns (host)
     - 1 ns
   * - scan pins, ``func``
     - as ``eq`` and ``dec``, chain 8 as the ring
     -
     -
   * - scan pins, ``shift``
     - 3 ns
     - 2.5 ns (tester)
     - 0.5 ns

The equalizer and decoder hold logic and keep most of their budget. The top
wire crosses a gap of 2.16 um, so 75 ps leaves room for a real PHY whose
blocks do not abut the copy. The host keeps 4 ns of a ring hop because its
ring logic may sit far from the PHY. The hops between copies and the scan
hops are timed through the views of both copies and need no budget split.
The resets are timed from the top pin to each copy's setup arc, and have no
hold check, as in the block.

The table gives the worst slack of each class over the four ports, and for
setup the worst top wire against its share. A hop is the arrival at the
receiving pin after the clock edge at the receiving copy's clock pin,
against 5 ns. It leaves out the receiving copy's own tree, which only
delays its registers further.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, func, SS (ps)
     - Setup, shift, SS (ps)
     - Hold, FF (ps)
     - Wire or hop, SS (ps)
   * - ``eq``, stand-in to copy
     - +235.7
     - +9,294.7
     - +9.6
     - wire 0.1 of 75
   * - ``dec``, copy to stand-in
     - +381.8
     - +9,440.8
     - +27.9
     - wire 0.2 of 75
   * - Ring, host to copy 0
     - +5,412.0
     - +5,412.0
     - +5.8
     - hop 4,126.4 of 5,000, wire 0.6 of 1,000
   * - Ring, copy to copy
     - +9,168.9
     - +9,168.9
     - +107.0
     - hop 386.4 of 5,000
   * - Ring, copy 3 to host
     - +5,783.9
     - +5,783.9
     - +58.6
     - hop 301.0 of 5,000, wire 1.3 of 1,000
   * - Scan 0 to 7, top to copy 0
     - +398.6
     - +7,257.6
     - +0.7
     - wire 2.2 of 75 (shift: of 500)
   * - Scan 0 to 7, copy to copy
     - +427.2
     - +9,486.2
     - +102.3
     -
   * - Scan 0 to 7, copy 3 to top
     - +333.1
     - +7,242.1
     - +44.1
     - wire 1.3 of 75 (shift: of 500)
   * - Scan 8, top to copy 0
     - +5,747.5
     - +7,247.5
     - +39.3
     - wire 0.9 of 1,000 (shift: of 500)
   * - Scan 8, copy to copy
     - +9,440.5
     - +9,440.5
     - +202.3
     -
   * - Scan 8, copy 3 to top
     - +5,773.1
     - +7,273.1
     - +87.5
     - wire 1.1 of 1,000 (shift: of 500)
   * - ``core_rst_n``
     - +269.2
     - +9,328.2
     - none (false path)
     -
   * - ``ring_rst_n``
     - +9,581.9
     - +9,581.9
     - none (false path)
     -

Hold is the same in both modes at FF. The worst slack of all paths of each
session is that of a class above (+235.7 ps setup in ``func``, +0.7 ps
hold).

The hold slack of ``eq`` (+9.6 ps), of the host hop (+5.8 ps) and of the
scan input (+0.7 ps) is the block's own hold margin at those pins: the
constraints give the neighbour no time beyond the copy's register clock,
and the top wire adds well under a picosecond. An equalizer, host or tester
that switches earlier than the copy's registers are clocked will fail hold
there.

Static drop
-----------

Each copy is given the block's full-load power from
``build/checks/idle_power/full.rpt.json``: 41.53 mW at TT, of which
12.01 mW is in the SRAMs. The SRAM part rests on its typical-only view, so
the figure is an estimate. The four copies draw 166 mW, about 237 mA at
0.7 V. The supply is 0.7 V at TT, the voltage at which the block's own
0.66% (4.6 mV) was judged.

The sources are bumps on M9 in a square array of 50 um pitch centred on the
die, VDD and VSS alternating along rows and columns, 25 um across: 26 VDD
and 25 VSS bumps over the top.

The requirement is 2% per rail in all, and the drops of the copy and the
top add. We give each copy 1.0% (its signed-off 0.66%, an estimate, with
about half again as margin) and the top the other 1.0%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top drop
     - Share
   * - VDD
     - 3.44 mV, 0.49%
     - 1.0%
   * - VSS
     - 4.73 mV, 0.68%
     - 1.0%

The drop follows the bump pitch closely. Over the copies the only metal
across the vertical M9 straps is the copies' own M8, so current spreads
sideways poorly between bumps. The runs below used the same layout with
``PHY_BUMP_PITCH`` or ``PHY_BUMP_SHIFT`` set (``make phy-ir``), and the first
two rows were refused by the share check:

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD
     - VSS
   * - 100 um
     - 3.30%
     - 3.20%
   * - 70 um
     - 1.29%
     - 2.00%
   * - 50 um (the trial)
     - 0.49%
     - 0.68%
   * - 40 um
     - 0.34%
     - 0.35%
   * - 50 um, shifted by (25, 0), (0, 25), (25, 25), (12.5, 12.5) um
     - 0.52% to 0.76%
     - 0.56% to 0.85%

An earlier grid with 1.6 um M9 straps and 30 um bumps gave 0.61% and 0.96%
at 50 um, and 4.76% and 4.89% at 100 um, so the top's M9 went to 3.2 um.
The top meets its share at a bump pitch of 50 um or less. A coarser array
needs a thick horizontal layer above M9, which the kit does not have.

Findings against the block
--------------------------

- The supply pins on M8 work. The top's M9 crosses the copies and every M8
  strap of every copy gets via arrays; nothing of the copy needs the top to
  join pins on their own layer.
- In these views the Liberty area of the copy (15,734.736 um2) equals the
  size of the abstract (153.36 x 102.6 um). The views of layout 8 differed
  (9,057.719 um2 against 15,734.7 um2) and had their supply pins on M9
  under an M9 obstruction. The trial refuses such views at the grid
  (``PDN-0233``).
- The clock-to-output arcs of the views carry no derate, while the setup
  and hold tables do. The constraints derate the copies' arcs like every
  cell's. Without that, the ``dec`` and scan-out setup slack read 18 to
  20 ps better.

Nothing was found that stops the block from being placed four times.

Not checked, and weaknesses
---------------------------

- The trial ran on the views in ``build/flow_s/handoff``, not yet on the
  final views.
- The stand-ins are blockages of an assumed width, 21.6 um. The real
  equalizer and decoder, their grids and any routing of theirs are unknown.
- The top was not checked with a DRC or LVS deck, only by the router.
  There is one extraction corner, which serves SS and FF.
- The hold check counts on neighbours that are clocked with the copy's
  registers; the margins are those of the block (+0.7 ps at the scan
  input).
- The copies' own tree latency is read from the views at zero input slew,
  a few picoseconds short of the slew the top delivers (18.5 ps at the
  copy pins by the tree builder).
- The static drop of the top and of the copies was not analysed in one
  network; the shares are added. The top's cells take their power from a
  default input activity. No dynamic drop was analysed.
- The bad cases (``make phy-trial-cases``) show the refusal of an abstract
  with M9 pins (by the grid generator, before the connectivity check),
  of an M8 strap without a via, of mirrored pin sides, of a late ``eq``
  path and of sparse bumps. The wire share and hop checks were not seen to
  fail.

.. image:: phy_trial.png
   :width: 100%

The picture is drawn by ``make phy-picture`` from the routed DEF of the
same run: the copies with their M8 straps, the stand-ins under the top's
grid, and the channels with their rails and wires. M9 is left out.

Six-region derivative
---------------------

``make phy-trial MACRO=dfe6`` builds the same trial from the derivative's
hand-off views, which are named ``dfe6`` (``doc/integration.rst``), with
the top clock at 941 ps. The scripts take the macro's name and size from
the one LEF in the views folder, so the top is 935.712 x 149.580 um for
four copies of 185.328 x 123.66 um. In the release clone (commit a4229d7,
``runs/release.rst``) it routed with 0 overflow and 0 router markers, met
every class at SS and FF in both modes (worst setup +183.6 ps, worst hold
+0.7 ps), and the ``core_clk`` arrivals at the four copies spread by 9.1 ps
at SS and 7.1 ps at FF. The top drop was 0.720% on VDD and 0.864% on VSS
against the top's share of 1.0%, with bumps at a 50 um pitch. That is the
least margin of the three macros, since each copy holds six SRAMs at 3 mW
(an estimate) on a die 44% larger. ``make phy-trial-cases MACRO=dfe6``
refused its five cases. As for ``dfe``, the top had no DRC or LVS run.

Release 1.3
-----------

Release 1.3 gates register groups inside the copies (``runs/power.rst``),
which lowers each copy's full-load power and deepens its clock tree. The
trial was run again on the release views of the three macros in the release
clone:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfe``, layout 10
     - ``dfe_1200``, layout 1200-3
     - ``dfe6``, layout dfe6-6
   * - Worst setup and hold, all classes
     - +206.7 ps, +4.4 ps
     - +136.1 ps, +0.7 ps
     - +191.4 ps, +0.8 ps
   * - ``eq`` hold at FF
     - +9.5 ps
     - +11.5 ps
     - +12.3 ps
   * - ``core_clk`` spread at SS and FF
     - 11.8 ps, 10.0 ps
     - 14.6 ps, 12.0 ps
     - 10.3 ps, 7.7 ps
   * - Top drop, VDD and VSS
     - 0.434%, 0.586% (0.494%, 0.683%)
     - 0.520%, 0.683% (0.556%, 0.786%)
     - 0.629%, 0.754% (0.720%, 0.864%)

The first trial of the derivative's gated layout (dfe6-5) missed hold at
its eq pins by 3.1 ps at FF. The equalizer is clocked with the copy's
earliest registers, and the deeper tree had moved the eq registers further
behind them. Hold repair in the top was tried: it placed the buffers in the
channels, far from the eq pins, and the eq hop then took 80 ps of its 75 ps
share at SS. The derivative's own flow now pads its eq inputs for 15 ps more
hold, and its trial above is that of layout dfe6-6. The top's own flow is
unchanged.

Tester timing of the scan protocol
----------------------------------

The trial's shift constraints modelled the tester as switching ``scan_in``
at copy 0's register clock and strobing ``scan_out`` at copy 3's, with
2.5 ns of the 3 ns outside each scan pin. Commit 0c9ddbf makes the tester
follow the scan test protocol of the specification instead, counted from
the top's clock ports, which the tester drives: it changes ``scan_in[0..7]``
2 ns after ``core_clk`` rises and ``scan_in[8]`` 2 ns after ``ring_clk``
rises, and strobes each ``scan_out`` 9 ns after the edge that launched the
bit, 1 ns before the next edge (``phy/phy_shift.sdc``). In OpenSTA's terms
that is an input delay of 2,000 ps both ways and an output delay of
1,000 ps both ways: setup wants the bit by 10,000 - 1,000 ps and hold
wants it no earlier than 0 - 1,000 ps, the strobe of the previous bit. The
path reports of the sessions show these required times (8,972 ps and
-992 ps with the clock uncertainty). Func keeps its budgets, since the
tester does not run there. In shift the scan port classes have no top wire
share any more: no budget is split between the tester and the top, and the
slack through the copy's view judges the wire and the copy together.

``make phy-trial`` on the hand-off views of the release 1.4 build (those
of ``dfe_1200`` and ``dfe6`` in their own folders, the latter named
``dfe6``), with 4 threads, once with the constraints before the change and
once after. Worst slack by scan class; setup at SS, hold at FF; func is
unchanged, and so is every class that does not touch a scan port:

.. list-table::
   :header-rows: 1

   * - Class
     - Macro
     - Setup, func
     - Setup, shift, before
     - Setup, shift, after
     - Hold, func
     - Hold, shift, before
     - Hold, shift, after
   * - Scan 0 to 7, top to copy 0
     - ``dfe``
     - +374.1
     - +7,233.1
     - +8,182.4
     - +5.8
     - +5.8
     - +1,784.9
   * - Scan 0 to 7, top to copy 0
     - ``dfe_1200``
     - +255.3
     - +7,222.3
     - +8,172.6
     - +8.9
     - +8.9
     - +1,787.8
   * - Scan 0 to 7, top to copy 0
     - ``dfe6``
     - +337.7
     - +7,196.7
     - +8,177.7
     - +3.9
     - +3.9
     - +1,764.7
   * - Scan 0 to 7, copy 3 to top
     - ``dfe``
     - +313.2
     - +7,222.2
     - +8,331.1
     - +33.4
     - +33.4
     - +1,278.5
   * - Scan 0 to 7, copy 3 to top
     - ``dfe_1200``
     - +219.1
     - +7,236.1
     - +8,344.7
     - +28.7
     - +28.7
     - +1,273.4
   * - Scan 0 to 7, copy 3 to top
     - ``dfe6``
     - +318.8
     - +7,227.8
     - +8,305.8
     - +20.7
     - +20.7
     - +1,291.4
   * - Scan 8, top to copy 0
     - ``dfe``
     - +5,748.4
     - +7,248.4
     - +8,019.3
     - +38.9
     - +38.9
     - +1,893.6
   * - Scan 8, top to copy 0
     - ``dfe_1200``
     - +5,764.9
     - +7,264.9
     - +8,027.1
     - +30.0
     - +30.0
     - +1,890.6
   * - Scan 8, top to copy 0
     - ``dfe6``
     - +5,752.4
     - +7,252.4
     - +8,043.8
     - +33.5
     - +33.5
     - +1,874.5
   * - Scan 8, copy 3 to top
     - ``dfe``
     - +5,762.5
     - +7,262.5
     - +8,488.1
     - +78.3
     - +78.3
     - +1,234.7
   * - Scan 8, copy 3 to top
     - ``dfe_1200``
     - +5,767.7
     - +7,267.7
     - +8,501.4
     - +76.3
     - +76.3
     - +1,226.7
   * - Scan 8, copy 3 to top
     - ``dfe6``
     - +5,743.4
     - +7,243.4
     - +8,448.5
     - +87.4
     - +87.4
     - +1,256.2
   * - Scan 0 to 7, copy to copy
     - ``dfe``
     - +376.5
     - +9,435.5
     - +9,435.5
     - +105.5
     - +105.5
     - +105.5
   * - Scan 0 to 7, copy to copy
     - ``dfe_1200``
     - +275.5
     - +9,442.5
     - +9,442.5
     - +100.1
     - +100.1
     - +100.1
   * - Scan 0 to 7, copy to copy
     - ``dfe6``
     - +341.6
     - +9,400.6
     - +9,400.6
     - +108.9
     - +108.9
     - +108.9
   * - Scan 8, copy to copy
     - ``dfe``
     - +9,409.6
     - +9,409.6
     - +9,409.6
     - +200.2
     - +200.2
     - +200.2
   * - Scan 8, copy to copy
     - ``dfe_1200``
     - +9,423.0
     - +9,423.0
     - +9,423.0
     - +191.0
     - +191.0
     - +191.0
   * - Scan 8, copy to copy
     - ``dfe6``
     - +9,308.8
     - +9,308.8
     - +9,308.8
     - +235.9
     - +235.9
     - +235.9

The copy-to-copy rows give the worst of the three hops between copies,
which the change does not touch. The hold at the tester's ``scan_in``
rises from the block's own margin at the pin (+5.8, +8.9 and +3.9 ps) to
about 1.8 ns, and at ``scan_out`` to about 1.2 ns; the worst hold of the
shift session is now the ring hop from the host (+9.8, +10.1 and +10.8
ps). Setup in shift gains 0.8 to 1.0 ns at ``scan_in`` and 1.1 to 1.2 ns
at ``scan_out``. In shift the tightest scan hop is now copy to copy in
chains 0 to 7 (+100.1 to +108.9 ps hold); in func ``scan_in`` keeps its
+3.9 to +8.9 ps, the worst hold of that session, since no tester runs
there and the scan pins keep the budgets of ``eq`` and ``dec``. The routed
tops, clock arrivals and drops are the same in both runs, and ``make
phy-trial-cases`` on the ``dfe`` views refuses its five cases as before.

Sign-off's layout and deck checks (release 1.6)
-----------------------------------------------

Until release 1.5 the trial wrote no GDS. The router alone had seen the
copies' obstructions and pin shapes, and no deck had traced the top's metal
to the copies' pins and M8 supply straps. Release 1.6 streams the routed
top to GDS and runs sign-off's placement, macros, grid, routing, antenna,
drc and lvs on it, for each macro's views, with no change to the macros.

The trial top is the PHY's, not a level of this design. It has no bench,
its timing is the trial's by hop from the copies' Liberty, and its drop is
the trial's from the bumps, so sign-off runs on it with ``--only`` those
seven checks (``make phy-signoff``), from the project's own unlocked
configuration ``signoff/phy_trial.toml``, and the verdict is SIGNOFF
PARTIAL by design. The trial top is checked by these seven checks and is
not signed off. The macros' sign-off levels stay ``dfe``, ``dfe_1200`` and
``dfe6``. What differs between the macros (view name, views folder, core
period, the file that holds the copy's top module and the copy's earlier
report) is passed as variables by the make target.

- Fill. The route stage places fill in the channel rows after detailed
  routing and before it writes the database and DEF, keeping the taps
  (design review I4). The trial's timing, its drop, the stream and
  sign-off all read that one layout.
- Stream. ``phy/stream.py`` reads the routed DEF with the kit's cells from
  the kit's GDS and the copy left empty, then reads the copy's delivered
  GDS over it, so that every cell stays an instance under the top cell
  ``phy_trial``. Cells that both hold (20 vias and kit cells in each of
  the three tops) must be equal shape for shape first, since the DEF
  reader would otherwise bring a second, renamed set of them. The stream is refused on a copy whose GDS
  has another top cell, and on one whose ``VIA_VIA12`` holds an extra cut
  (``make phy-trial-cases``, cases ``stream_renamed`` and ``stream_via``).
- Supply. The top's ``VDD`` and ``VSS`` are pins of the top on its M9
  straps, as the grid script has written them since the first trial.
- Macros. The copy is a ``[[macro]]`` with the delivered LEF, GDS and
  Liberty at SS and FF, and its RTL as model (with ``phy/dfe6.sv`` for
  ``dfe6``). The SRAM has its own ``[[macro]]`` with its model, because the
  copy's RTL instantiates it (I2). The top's design description
  (``phy_trial.json`` in the trial's build folder) is written by
  ``phy/netlist.py`` beside the top's netlist, from the copy's RTL files.
- The copy's own drc and lvs (I1) are those of an earlier run on the same
  GDS file, named by ``report =``. For ``dfe`` and ``dfe_1200`` that is
  the macro's ``make signoff``, whose report ``make signoff-keep`` (part of
  ``make signoff``) keeps in ``copy_signoff/`` of the build folder, apart
  from the sign-off folder that any later ``--only`` run of the macro
  empties. For ``dfe6`` it is ``make signoff-delivered`` on the renamed
  views, which ``make release MACRO=dfe6`` now runs before the top's
  checks.

Runs
~~~~

All figures are from the release 1.6 clone (``runs/release.rst``, section
Release 1.6): ``make release`` at commit ce08723 on the views of the
release 1.4 layouts, ``SIGNOFF_JOBS=4``, three macros side by side. Each
check's items passed and its wall time in seconds, as the sign-off log
gives it (the checks run in parallel, so the times overlap). The second
``make release``, at 3f66bea with the check of the copy's report, gave the
same items and verdicts, with each time within 30 s (drc 1,168, 1,166 and
1,593 s):

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - placement
     - 4 of 4
     - 22
     - 23
     - 26
   * - grid
     - 7 of 7
     - 68
     - 68
     - 88
   * - macros
     - 7 of 7
     - 194
     - 194
     - 264
   * - routing
     - 6 of 6
     - 211
     - 214
     - 284
   * - lvs
     - 7 of 7
     - 262
     - 264
     - 364
   * - drc
     - 3 of 3
     - 1,156
     - 1,160
     - 1,564
   * - antenna
     - N/A, "the kit has no antenna rules" (I5)
     -
     -
     -
   * - verdict, ``make phy-signoff``
     - SIGNOFF PARTIAL, 6 passed, antenna N/A
     - 1,159 s
     - 1,162 s
     - 1,567 s

The ``dfe`` report, in short::

  PASS  placement    4 of 4 items passed, 22 s
          pass taps: 12.42 um (at most 30), from load_slew83 at (488.538, 10.53) to a tap; 0 cells are too far
  PASS  macros       7 of 7 items passed, 194 s
          pass lef/dfe: 0 differences from the LEF that the layout was made with
          pass model/dfe: 0 differences from the LEF
          note: fakeram7_128x64 is not placed at this level, so its views were not compared
  PASS  routing      6 of 6 items passed, 211 s
          pass opens: 0 of 748 signal nets open
          pass rules: 0 violations
          pass shorts: 0 shorts
  PASS  lvs          7 of 7 items passed, 262 s
          pass wells: 0 n-wells reach no tap (fill every row)
          pass ports: 0 of 579 ports lack their label on their pin
          pass opens: 0 of 750 nets open
          note: traced to their pins, and not checked inside: dfe
  PASS  drc          3 of 3 items passed, 1156 s
          pass gds/cells: 0 cells differ between the GDS and the database
          note: the deck ran on 211 of the die's 1053 windows; --seed draws others
          note: 115501 markers lie in 15 rules that stock blocks break too, and are not judged
  SIGNOFF PARTIAL phy_trial (not signed off): 6 passed; not applicable: antenna; not run: lock, design, ...

The reports of ``dfe_1200`` and ``dfe6`` give the same items. Their notes
that differ::

  dfe_1200  note: 114317 markers lie in 14 rules that stock blocks break too, and are not judged
  dfe6      pass taps: 12.42 um (at most 30), from clkbuf_0_core_clk at (463.752, 10.53) to a tap; 0 cells are too far
  dfe6      pass opens: 0 of 768 nets open
  dfe6      note: traced to their pins, and not checked inside: dfe6
  dfe6      note: the deck ran on 282 of the die's 1410 windows; --seed draws others
  dfe6      note: 164403 markers lie in 14 rules that stock blocks break too, and are not judged

Of the 115,501 markers that drc does not judge in the ``dfe`` top, 91,987
lie in the band of the copies and 23,514 in the channels and stand-ins,
all of these on the via rules V2.M3, V4.M5, V5.M6, V6.M7 and V7.M8 AUX.2.
The macro's own sign-off counts 31,235 such markers on its die.

A first run in the working tree, on the release 1.5 views of ``dfe`` and a
top routed by the route stage of release 1.5 (no fill), failed lvs on
``wells``: 93 n-wells reached no tap,
at points such as (193.86, 117.92) and (687.64, 10.60) um in the channel
rows. Placement's tap distance passed there too (12.42 um), since it
measures placed cells only. With fill every item passed.

The copy's report and the SRAM entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both cases of the review were run in the working tree at ce08723 on the
release 1.5 views of ``dfe``, each from a copy of ``signoff/phy_trial.toml``
with one entry taken out:

- Without the SRAM's ``[[macro]]`` (I2) the macros check fails, as the
  review expected::

    error model/dfe: the model cannot be read: %Error-MODMISSING: rtl/dfe_sram.sv:11:3: Cannot find file containing module: 'fakeram7_128x64' (a macro needs its [[macro]] entry, a pad its corners' extra_lib)

- Without ``report =`` (I1) lvs still passed 7 of 7, with the same note
  "traced to their pins, and not checked inside: dfe". It passed again
  with ``report`` naming the ``make signoff-delivered`` report of ``dfe6``,
  a run on another GDS file. On ASAP7, where lvs traces metal to pins and
  extracts no device, the command does not hold the top to the copy's
  earlier run, although its manual asks for one for a macro of the
  project's own. This is a limit of the command, not of the design. The
  configuration keeps ``report =`` as the manual asks, and the project's
  ``make check-copy-report`` stands in: ``make phy-signoff`` runs it first,
  and it requires the report to name a file equal to the copy's GDS by
  SHA-256, with drc and lvs passed. It passed on all three copies' reports
  and refused a report whose input hashes were changed and one whose lvs
  was marked failed (``make phy-trial-cases``, cases ``report_other_gds``
  and ``report_lvs_failed``). No row was added to ``signoff/pending``:
  nothing fails under the check, and the top is not a level of the design.

The two I1 runs above were made in a working tree whose ``build/signoff/``
held the macro's own sign-off run on a GDS equal byte for byte to the
copy's, and the manual has lvs look for the copy's earlier run there as
well as at ``report =``. We repeated them at b147024 in a build folder
with no ``build/signoff/``, on the routed and streamed ``dfe`` top of a
finished build (``phy_trial.gds`` ``9a11266a...``, copy ``dfe.gds``
``9a0327ff...``), and added a control with the copy's own report. Each was
``signoff run --only lvs -v -j 4`` with the variables of ``make
phy-signoff`` and its own ``--out`` under ``build/phy/``, one after the
other. Before each run ``find build/ -path '*signoff*' -name report.json``
listed two files only, ``copy_signoff/report.json`` (the macro's own run,
verdict PASS, on a GDS of the same SHA-256 as ``dfe.gds``) and
``dfe6/signoff_delivered/report.json``, and ``build/signoff`` did not
exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Copy's entry
     - lvs
     - Verdict
     - Wall time
   * - ``lvs_noreport``
     - no ``report =`` (a copy of the configuration in the build folder)
     - PASS, 7 of 7
     - SIGNOFF PARTIAL, 1 passed
     - 237 s
   * - ``lvs_otherreport``
     - ``report`` of ``make signoff-delivered MACRO=dfe6``, another GDS
     - PASS, 7 of 7
     - SIGNOFF PARTIAL, 1 passed
     - 236 s
   * - ``lvs_ownreport``
     - ``report`` of the macro's ``make signoff`` (control)
     - PASS, 7 of 7
     - SIGNOFF PARTIAL, 1 passed
     - 232 s

The three logs are the same line for line but for the check's time, and so
are the lvs items and notes of their ``report.json``. No run notes that the
copy's earlier run is missing, and none lists a report among its inputs,
which are ``dfe.gds``, ``dfe.lef``, ``2_route.def``, ``phy_trial.gds`` and
``phy_trial.json`` in all three. The run without ``report =``::

  PASS  lvs          7 of 7 items passed, 236 s
          pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
          pass gds/cells: 0 cells differ between the GDS and the database
          pass wells: 0 n-wells reach no tap (fill every row)
          pass devices: 0 shapes on device layers are drawn over the cells
          pass ports: 0 of 579 ports lack their label on their pin
          pass shorts: 0 shorts
          pass opens: 0 of 750 nets open
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: traced to their pins, and not checked inside: dfe
  SIGNOFF PARTIAL phy_trial (not signed off): 1 passed; not run: lock, design, ...

So lvs passes the copies with no earlier run of the copy anywhere that the
manual says it looks, and with the report of another GDS. The finding of
I1 stands, and ``make check-copy-report`` and the open ``tool:`` item stay.
Only lvs was repeated, on the ``dfe`` top alone, and the ``dfe_1200`` and
``dfe6`` tops were not run again in this setting.

After release 1.8 both cases were tried again with sign-off 1.6d on the
routed and streamed top of ``dfe_c`` (``phy_trial.gds`` ``33cc2ef7...``,
copy ``dfe_c.gds`` ``ae325233...``), side by side, each ``signoff run
--only lvs -v -j 4`` with the variables of ``make phy-signoff MACRO=dfe_c``
and its own ``--out`` under ``build/tool_retry/``. The only report on a
GDS of that hash was the one of ``make signoff-delivered MACRO=dfe_c``,
outside ``build/signoff/``, and neither run named it.

.. list-table::
   :header-rows: 1

   * - Copy's entry
     - lvs
     - Wall time
   * - no ``report =`` (a copy of the configuration in the build folder)
     - PASS, 7 of 7, note "traced to their pins, and not checked inside:
       dfe_c"
     - 213 s
   * - ``report`` of ``dfe``'s ``make signoff`` (GDS ``9a0327ff...``)
     - PASS, 7 of 7, the same notes
     - 212 s

The finding is unchanged for the fourth macro, so the ``tool:`` item and
``make check-copy-report`` stay.

Trial figures on the filled layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial's four timing sessions and its drop ran again on the filled
database. Every line of ``phy_summary.rpt`` equals release 1.5's but the
new counts of taps and fill, and the extracted SPEF is equal byte for byte
(MD5 ``a55201b9...``, ``717751e0...``, ``fa154d08...``). Apart from the
fill components, the routed DEF equals release 1.5's line for line.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfe`` 1.5 / 1.6
     - ``dfe_1200`` 1.5 / 1.6
     - ``dfe6`` 1.5 / 1.6
   * - Fill cells, taps
     - 0 / 487,237, 1,311
     - 0 / 487,221, 1,311
     - 0 / 562,740, 1,481
   * - Overflow, router markers
     - 0, 0 / 0, 0
     - 0, 0 / 0, 0
     - 0, 0 / 0, 0
   * - Worst hold at FF, func (``scan_in``)
     - +5.8 / +5.8 ps
     - +8.9 / +8.9 ps
     - +3.9 / +3.9 ps
   * - Worst hold at FF, shift (host ring hop)
     - +9.8 / +9.8 ps
     - +10.1 / +10.1 ps
     - +10.8 / +10.8 ps
   * - Tester ``scan_in`` hold, shift
     - +1,784.9 / +1,784.9 ps
     - +1,787.8 / +1,787.8 ps
     - +1,764.7 / +1,764.7 ps
   * - Top drop at TT, VDD and VSS
     - 0.419%, 0.580% / the same
     - 0.517%, 0.677% / the same
     - 0.623%, 0.747% / the same

.. image:: phy_trial_gds.png
   :width: 100%

The picture is drawn by ``make phy-gds-picture`` from ``phy_trial.gds`` of
the ``dfe`` run above: M2 to M9 at every level, the copies' own wiring
under the top's M9 straps (red outlines) and M8 straps in the channels and
stand-ins.

Not checked
~~~~~~~~~~~

- The top is not signed off. Function, logic, timing, power and ir were not
  run on it; its timing and drop are the trial's own.
- drc ran on 211 of the 1,053 windows of 10 um for ``dfe`` and
  ``dfe_1200`` and on 282 of 1,410 for ``dfe6`` (a fifth, sign-off's
  sample), over the copies as well. The copies' own drc and lvs are those
  of their macros' runs.
- The stand-ins of the equalizer and decoder are blockages with pins, not
  layouts, so nothing was checked against their metal.
- The copy's report for ``dfe`` and ``dfe_1200`` is a copy of the
  sign-off report that ``make signoff`` wrote; it names the GDS of the
  flow's build folder, of which the delivered GDS is a byte-for-byte copy.
