Integration notes
=================

The PHY top places four copies of the ``dfe`` macro, one per port. Each copy
is a hard macro with its own LEF, Liberty (slow and fast), GDS, netlist and
SPEF, all built by ``make handoff``. The copies are identical: the register
ring addresses them by hop count, so they need no strap pins.

Placement
---------

The four-copy placement trial (``make phy-trial``, ``runs/phy_trial.rst``)
placed, connected, routed and timed four copies from the hand-off views
alone. Its figures are the basis of the rules below.

- Place each copy R0, or mirrored about the X axis only, so that the
  ``eq_*`` pins stay on the west edge and the ``dec_*`` pins on the east
  edge. Put the copy's origin on a multiple of 0.432 um in x and 2.16 um in
  y, so its pins land on the top's M4 and M5 tracks.
- The equalizer of the port sits to the west of its copy and the decoder
  to the east. The trial puts the four copies in one row, port 0 westmost,
  at a pitch of 200.88 um: a 21.6 um equalizer stand-in, a 2.16 um gap, the
  copy, a 2.16 um gap and a 21.6 um decoder stand-in.
- Leave a channel of 10.8 um along the north edges (ring) and the south
  edges (clocks, resets, ``scan_en`` and scan). The top's M8 straps set that
  height; the signals need under 1 um of tracks (12 nets side by side at
  most).
- Keep the top's cells out of the band of the copies, with a halo of
  1.08 um around each copy.

Power connection
----------------

- The supply pins are the copy's horizontal M8 straps, 1.6 um wide and
  10.8 um apart for each net (VSS at y = 4.36 um and VDD at y = 9.76 um
  plus multiples of 10.8 um), from x = 2.16 to 151.2 um. The abstract
  obstructs M1 to M8 and leaves M9 free.
- The top's M8 stays in the channels and never runs over a copy. The
  top's vertical M9 straps run over the copies (3.2 um at 10.8 um per net
  in the trial) and reach every M8 strap through M8 to M9 via arrays at a
  cut pitch of 0.114 um. A top grid cannot join the copy on M8 itself.
- Static IR drop is shared between the levels, since their drops add. Of
  the 2% per rail, 1.0% is the macro's (its signed-off drop is 0.64%, an
  estimate, with margin) and 1.0% is the top's. With the leaf clock gates
  of release 1.3 the trial top dropped 0.43% on VDD and 0.59% on VSS at TT
  and 0.7 V (0.49% and 0.68% in release 1.2), with 25 um bumps at a 50 um
  pitch, VDD and VSS alternating, and four copies at their full-load power
  (36.0 mW each, of which 12.0 mW for the SRAMs is an estimate). At a 70 um
  bump pitch the release 1.2 top exceeded its share (1.29% and 2.00%), so
  the share needs bumps at 50 um or less, or a thicker layer above M9.

Clocks and resets
-----------------

- ``core_clk`` enters at the middle of the south edge and ``ring_clk`` on
  the north edge. The macro balances its own tree from each pin, so the top
  balances only the arrivals at the four copies' pins. The trial reached a
  spread of 11.0 ps on ``core_clk`` and 12.1 ps on ``ring_clk`` at SS.
  Behind the pin a copy adds 191 to 218 ps on ``core_clk`` and 87 to 93 ps
  on ``ring_clk`` at SS, as its views give it.
- ``core_rst_n`` and ``ring_rst_n`` are synchronized inside the macro and
  may be asserted in any order. ``core_rst_n`` must stay low for at least
  40 ns and 16 ``core_clk`` cycles, ``ring_rst_n`` for at least 4
  ``ring_clk`` cycles (the specification derives both). A reset of one
  domain leaves the other running.

Timing budgets
--------------

The macro is signed off with the budgets below, counted from the mean clock
arrival at its port registers. The top must keep its own paths inside the
rest of the cycle. The trial split them as shown and met every class at SS
and FF in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the macro
     - Left to the top
     - Trial split
   * - ``eq_*``
     - 566 ps after a 375 ps input delay
     - 375 ps from the equalizer's register
     - equalizer 300 ps, top wire 75 ps
   * - ``dec_*``
     - 516 ps before a 425 ps output delay
     - 425 ps to the decoder's register
     - top wire 75 ps, decoder 350 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 5 ns each way at 100 MHz
     - 5 ns each way
     - host 4 ns, top wire 1 ns; a hop between copies took at most 0.39 ns
   * - ``scan_in``, ``scan_out`` in shift
     - 3 ns each way at 100 MHz
     - 3 ns each way
     - the tester's times of the scan protocol, counted from the top's
       clock ports

The equalizer must leave ``eq_valid`` low for at least one cycle in every
128 cycles (``doc/interface.rst``). A gearbox from the 5.625 GBd line gives
two idle cycles in every 17.

The hold margins at the ports are those of the macro. Its input ports are
repaired to 10 ps more hold than its registers (20 ps more in ``dfe6``,
35 ps at its eq pins, and 25 ps more in ``dfe_c``). They assume that the
equalizer, decoder and host are clocked together with the copy's
registers. In func the trial times the scan pins in the same way, and
``scan_in`` keeps +4.1, +6.3, +6.0 and +6.7 ps at FF for ``dfe``,
``dfe_1200``, ``dfe6`` and ``dfe_c``, so a PHY whose own test logic drives
``scan_in`` from a register on the copy's clock needs no lockup latch. A
tester that follows the scan protocol of the specification changes
``scan_in`` 2 ns after the clock edge at the top's clock port and strobes
``scan_out`` 1 ns before the next edge. The trial's shift mode models it so,
and its hold at ``scan_in`` is about 1.8 ns and at ``scan_out`` about
1.2 ns. The worst scan hop in shift is then copy to copy (+100.1 ps or more
on chains 0 to 7, +191.0 ps or more on chain 8). ``runs/phy_trial.rst``
gives every hop.

Ring and test
-------------

- The ring runs from the host into copy 0, from each copy's
  ``ring_out_*`` into the next copy's ``ring_in_*``, and from copy 3 back
  to the host. Hop count 0 addresses copy 0 and hop count 3 copy 3. The
  ``ring_in_*`` pins lie on the west half of the north edge and the
  ``ring_out_*`` pins on the east half, so copies side by side chain with
  short hops.
- ``scan_en`` holds every clock gate open. Each copy has nine chains with
  their own ``scan_in`` and ``scan_out`` pins on the south edge: chains 0
  to 7 on ``core_clk`` with 978 or 979 flops (1,397 or 1,398 in ``dfe6``),
  chain 8 on ``ring_clk`` with 96 flops. The trial joins them chain by
  chain across the copies (nine top chains of up to 3,916 flops in
  ``dfe``, 18 test pins). The 66 spare flops (82 in ``dfe6``) are on no chain.
- The STIL file of the hand-off (``dfe.stil``, ``dfe6.stil``) lists every
  chain with its clock, its pins, its inversion from ``scan_in`` to
  ``scan_out`` and its cells in shift order, each by its instance name in
  the delivered netlist and with its polarity against ``scan_in``. A
  cell's polarity changes at every inverting link, because the scan flops
  have an inverting output and repair has put inverters in some links. The
  order follows the clock tree and is new in each layout, so a test
  program must take the file of the release it tests.
- Test follows the protocol of the specification (section Scan test): a
  10 ns period, inputs changed at 0 ns, ``scan_out`` strobed at 7 ns and
  clocks pulsed from 8 to 9.5 ns, one period without a pulse before and
  after each capture, capture on ``core_clk`` and then on ``ring_clk``.
  The file holds it as its waveform table and procedures. The window
  buffer flops must be masked on unload, since shifting writes the SRAMs at
  random, and the core must be reset after a test.

The top in sign-off's checks
----------------------------

The four-copy trial top of each release goes through sign-off's layout and
deck checks: placement, macros, grid, routing, antenna, drc and lvs
(``make phy-signoff``, which ``make release`` runs after ``make
phy-trial``). The top is the PHY's and not a level of this design, so the
checks run with ``--only`` from the project's own configuration
``signoff/phy_trial.toml``, and the verdict is SIGNOFF PARTIAL. The top has
no bench, its timing is the trial's by hop from the copies' Liberty, and
its drop is the trial's from the bumps, so function, logic, timing, power
and ir do not apply to it. Antenna gives N/A, since ASAP7 has no antenna
rules.

The trial's route stage places fill in the channel rows after detailed
routing, before it writes the database and DEF, and keeps the taps. That
one layout is timed, analysed for drop, streamed and checked. The stream
(``phy/stream.py``) takes the kit's cells from the kit's GDS and the copy
from its delivered GDS, keeping every cell an instance. The kit cells and
vias that both hold must be equal shape for shape, so that each is read
once. The top cell is ``phy_trial``, and the top's ``VDD`` and ``VSS`` are
pins on its M9 straps.

A PHY top that checks a copy with the sign-off command needs these entries
in its configuration:

- The copy as a ``[[macro]]`` with the delivered LEF, GDS and Liberty at SS
  and FF, and its RTL as the model (for ``dfe6`` the RTL and the wrapper
  ``dfe6.sv``, whose module is the copy's).
- The SRAM ``fakeram7_128x64`` as a ``[[macro]]`` with its model, because
  the copy's RTL instantiates it.
- The copy's own drc and lvs, as an earlier run on the same GDS file named
  by ``report =``. For ``dfe`` and ``dfe_1200`` that is the macro's ``make
  signoff``, whose report ``make signoff`` keeps in ``copy_signoff/`` of
  the build folder, where no later ``--only`` run of the macro empties it.
  For ``dfe6`` it is ``make signoff-delivered MACRO=dfe6`` on the renamed
  GDS, in ``build/dfe6/signoff_delivered``.

On ASAP7 sign-off's lvs does not hold the top to that report: it passed the
copy with no ``report =`` and with the report of another GDS file
(``runs/phy_trial.rst``). ``make check-copy-report``, which ``make
phy-signoff`` runs first, stands in. It requires the report to name a file
equal to the copy's GDS by SHA-256, with drc and lvs passed in it.

The lvs check traces the top's metal and vias to every pin of the copies,
the M8 supply straps included, and does not look inside a copy. The drc
check runs the deck on a sample of the die's windows, over the copies as
well, and does not judge the rules that stock blocks also break, whose
markers it only counts.

Speed grades
------------

The 1.2 GHz grade (``dfe_1200``, core clock 833 ps) has the same LEF
outline, pins and supply layers as the 1.0625 GHz grade, and the same cell
name ``dfe``, so the two are interchangeable in a slot. Its views come from
``make release GRADE=1200`` in ``build/dfe_1200/handoff`` with the same
read-back checks, and ``make phy-trial GRADE=1200`` places four copies of it
with the top's core clock at 833 ps (``runs/grade_1200.rst``). A top that
takes this grade runs its core clock tree, port budgets and power grid for
833 ps. At TT its standard cells draw 28.4 mW at full load and 0.71 mW in
idle (2.5%), and the whole block 42.0 mW with the SRAM estimate (section
Power of each macro).

Cells and power
---------------

- Every cell is LVT (SLVT 0% against the limit of 28%). The macro holds
  396 spare cells for metal-only fixes (``doc/floorplan.rst``).
- At TT the standard cells draw 23.9 mW at full load and 0.65 mW in the
  low-power idle (2.7%), and the SRAMs add about 12 mW at full load (section
  Power of each macro). The SRAM figures rest on the typical-only view of
  ``fakeram7_128x64`` and on 3 mW per SRAM, so they are estimates, as are
  the timing of every path through the SRAMs and the IR drop.

Power of each macro
-------------------

Release 1.3 gates the register groups that hold their value in most cycles
with leaf clock gates (``doc/spec.rst``, section Leaf clock gates), which
lowers the full-load power of each macro by 18 to 20% in its standard
cells. The figures are at TT with the bench's workload, on the signed-off
layouts. The SRAM power rests on the typical-only view, and the whole-block
figures, the IR drop and the top drop are estimates for that reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - Standard cells, full load (release 1.2)
     - 23.95 mW (29.91)
     - 28.44 mW (34.72)
     - 34.44 mW (42.09)
   * - Standard cells, idle
     - 0.65 mW, 2.7%
     - 0.71 mW, 2.5%
     - 0.67 mW, 1.9%
   * - Whole block at full load, hand-off report
     - 36.03 mW
     - 42.02 mW
     - 52.56 mW
   * - Workload average of sign-off, with SRAMs (release 1.2)
     - 26.95 mW (29.48)
     - 29.05 mW (31.71)
     - 39.67 mW (43.05)
   * - Four-copy trial top drop, VDD and VSS, 50 um bumps
     - 0.43%, 0.59%
     - 0.52%, 0.68%
     - 0.63%, 0.75%

The power grid is unchanged, and so is the macro's own static drop in
sign-off (0.57% and 0.64% in ``dfe``, 0.59% and 0.66% in ``dfe_1200``,
0.57% and 0.65% in ``dfe6``, as in release 1.2). We did not examine which
activity sign-off's drop analysis assumes. The top's drop above is computed
from each copy's full-load power of the idle power check.

Hand-off
--------

``make release`` writes the views below to ``build/handoff`` and reads each
one back with ``make check-handoff``. ``make check-handoff-cases`` gives every
check copies of the views that each break one of its rules, and all of them
are refused. The figures come from layout 10, the layout of release 1.3,
built and read back by ``make release`` in a fresh clone
(``runs/release.rst``). The checks were first written on layout 8. ``dfe_views.txt`` in the folder records the layout
date, the commit at writing and a checksum of each view.

.. list-table::
   :header-rows: 1

   * - View
     - Written by
     - Read back by
   * - ``dfe.gds``
     - ``make final``, copied by ``make handoff``
     - sign-off ``drc`` and ``lvs`` on the original, ``make
       check-handoff-files`` compares the copy
   * - ``dfe.lef``
     - ``make handoff``, every layer in use blocked over the die
     - ``make check-handoff-lef``: size against the die of the DEF, pins and
       shapes against the DEF, each signal pin on its edge and layer, supply
       pins on the layer of the grid script, M1 to M7 closed except within
       0.2 um of a pin
   * - ``dfe_slow.lib``, ``dfe_fast.lib``
     - ``make handoff``, one session a corner
     - ``make check-handoff-liberty``: pins and arcs, area against the die,
       pin capacitance, setup, hold and clock-to-output against the block's
       own timing at that corner
   * - ``dfe.v``
     - ``make handoff``
     - ``make check-handoff-netlist``: equivalence with the RTL, ``scan_en``
       at 0
   * - ``dfe_slow.spef``, ``dfe_fast.spef``
     - ``make final``, copied by ``make handoff``
     - ``make check-handoff-files`` compares, and the Liberty check times the
       block with them
   * - ``dfe_func.sdc``, ``dfe_shift.sdc``
     - ``make handoff``, both corners loaded
     - read into a mode each by the Liberty check, which stops on a query
       that matches nothing. Their content is not compared.
   * - ``dfe_power.rpt``
     - ``make handoff-power``
     - ``make check-handoff-power``: every group and branch present, groups
       and branches add up, ratio recomputed
   * - ``slices.tcl``, ``slices.tsv``
     - ``make place``, copied by ``make release``
     - not read back. ``make check-slices-routed`` holds the routed layout
       to the same slots.
   * - ``dfe.stil``
     - ``make handoff``, from the final database
     - ``make check-handoff-stil``: every chain traced through ``dfe.v``
       from ``scan_in`` to ``scan_out`` and compared cell by cell, with
       polarity, inversion, length and clock, and the spare flops on no
       chain. ``make check-patterns`` then runs the pattern test below.
   * - ``dfe_views.sdc`` (the constraints of the models)
     - ``make handoff``
     - not read back
   * - ``dfe_power_full.json``, ``dfe_power_idle.json``
     - ``make check-idle-power``, copied by ``make release``
     - not read back

The pattern test of ``make check-patterns`` loads the delivered pattern set
into the delivered netlist through its chains with the protocol's timing,
captures and unloads. The set is a chain flush followed by 1,024 weighted
random patterns (below). The expected response comes from the RTL of the
same macro, loaded with the same state by the register names and
polarities of the STIL file and given the same inputs and capture edges.
The window buffer flops, which capture SRAM read data, are masked (720 in
``dfe``, 1,080 in ``dfe6``), and every other position must be unloaded at 0
and at 1 at least once. The test fails on any mismatch, and ``make
check-patterns-case`` shows it failing on a file that names the wrong
register for one cell. The masked flops are found by tracing the SRAMs'
read data through the delivered netlist itself.

ASAP7 has one set of extraction rules with a single density model, and the
sign-off command's own extraction of layouts 8 and 9 gave the same file for SS, TT
and FF. Both SPEF files are therefore copies of the one extraction of the
final stage. That extraction differs from the sign-off's by a few percent on
the port nets (``dec_valid``: 0.705 fF and 151.7 ohm against 0.639 fF and
153.4 ohm).

The timing models describe the functional mode and are written from the
constraints without their driving cells. A model written with them came out
the same byte for byte, so the router does not count the port driver into
the arcs. The top must apply the following:

- The setup and hold tables include the 5% derates of the constraints, but
  the clock-to-output arcs carry none. The top must derate the macro's arcs
  by the cell derates of the constraints (1.05 late, 0.95 early). Without
  them, 728 of the 1,360 compared values at SS missed by up to 20.3 ps.
- The models carry no clock uncertainty.
- ``scan_en`` has no arc, since case analysis holds it in both modes. The
  reset pins have a setup arc only, since their hold is false.

The Liberty check times every data port in the routed database with the SPEF
of its corner, with no uncertainty, at slews of 20 and 80 ps and external
loads of 0 and 4 fF. It compares 1,360 values of the ``eq_``, ``dec_``,
``ring_in_``, ``ring_out_`` and scan ports at each corner. A value may differ
by 2 ps or 1%, whichever is larger. The tables are rounded to 0.01 ps and
the load axis is interpolated between 2.88 and 23.04 fF, and 2 ps is a
quarter of the 8 ps hold uncertainty of the constraints. On layout 10
the largest difference was 0.61 ps at SS and 0.40 ps at FF (0.69 and
0.45 ps on layout 9).

The LEF check reads the supply layer from the grid script of the checkout
(``HANDOFF_PDN``), so a LEF must be checked with the script that built its
layout. An abstract written with the router's default bloat instead of
blocked layers left 1,266 to 10,291 um2 open on each layer from M1 to M7 and
was refused.

The hand-off netlist holds the fill and tap cells. The equivalence check
drops them (185,892 instances) and proved the rest, spare cells included,
equal to the RTL. At TT the standard cells draw 23.948 mW at full load and
0.647 mW idle, 2.7%. The SRAMs add 12.013 mW and 0.516 mW, which are
estimates. The report has a branch for each of the 124 clock gates, the
root gates and the leaf gates apart. The 66 spare flops, clock tied low, form a branch of their own in
the report and draw no clock power.

Test patterns
-------------

Each hand-off carries the pattern set as ``dfe_patterns.stil``
(``dfe6_patterns.stil``, ``dfe_c_patterns.stil``) beside the scan
description, which it includes. One ``Pattern`` block holds the chain flush
and then, for each pattern, a call of ``load_unload`` with the expected
unload of the pattern before and a call of ``capture`` with the 72 capture
inputs. Expected values are ``H`` and ``L`` from the RTL, and masked
positions and the padding of the shorter chains are ``X``. The header
gives the pattern count and the SHA-256 digest of the applied stimulus.

- Pattern 0 is the chain flush: ``0011`` repeated on every ``scan_in``,
  unloaded with no capture. It detects a stuck chain, clock pin or clock
  tree buffer.
- Patterns 1 to 1,024 take random states and capture inputs drawn from the
  seed and the pattern's own index, so a shorter set is a prefix of a longer
  one. Each reset pin is asserted in one capture of eight.
- The patterns are weighted. The last stage of each reset synchronizer is
  loaded released in 7 patterns of 8, each slot register
  (``pop_slot_q``, ``push_slot_q``, ``base_slot_q``) with exactly one bit
  set, and each window symbol with at most one of its four product
  selects. Uniform bits would hold the core in reset in half of the
  captures and OR several products or queue entries together.
- Only ``scan_out`` is strobed. The functional outputs are not compared.

``make check-handoff-patterns`` reads the file back, holds its digest to
the graded prefix, applies it to the delivered netlist and compares the
unload with the file's expected values. ``make check-handoff-patterns-case``
shows it refusing a flipped expected bit, a flipped load bit, and sets of
other counts.

The tester time at the 100 MHz shift is one period before each load, one
period a shift, and three periods for each capture:

.. list-table::
   :header-rows: 1

   * - Macro
     - Longest chain
     - A pattern
     - Flush and 1,024 patterns
     - Four copies' chains in series
   * - ``dfe``, ``dfe_1200``, ``dfe_c``
     - 980
     - 9.84 us
     - 10.10 ms
     - 40.26 ms (3,920 shifts a load)
   * - ``dfe6``
     - 1,399
     - 14.03 us
     - 14.39 ms
     - 57.46 ms (5,596 shifts a load)

The stuck-at coverage of the set is graded by fault simulation of a
sampled fault list on the delivered netlist (``runs/fault_grade.rst``). It
covers single stuck-at faults on the standard cells' pins only: the SRAM
arrays and pins, delay faults and the faults seen only behind the masked
flops are not covered, and the core must be reset after a test.


Six-region derivative
---------------------

The derivative with six regions is built from the same RTL with ``MACRO=dfe6``
in ``build/dfe6``. Its layout and its sign-off keep the top module ``dfe``, so
that the bench and the name-based scripts serve every configuration. The
hand-off renames the design ``dfe6`` in every view as the views are written,
so that a PHY top or a library can hold both macros, and a merge or LVS finds
one name in the GDS, the abstract and the netlist. The name is the make
variable ``HANDOFF_NAME``, which follows ``MACRO``. It is ``dfe`` for both
grades of ``dfe``, whose views come out as in release 1.1.

``make release MACRO=dfe6`` writes the views below to ``build/dfe6/handoff``.
The derivative's hand-off also carries its DEF, which those of ``dfe`` do not.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - The name is carried as
     - Renamed by
   * - Layout
     - ``dfe6.gds``
     - top cell
     - ``flow/handoff_gds.py`` (KLayout), on the signed-off GDS
   * - Abstract
     - ``dfe6.lef``
     - ``MACRO``, ``FOREIGN`` and ``END``
     - ``flow/handoff.tcl``, after the abstract is written
   * - Layout as DEF
     - ``dfe6.def``
     - ``DESIGN``
     - ``flow/handoff.tcl``, on the final DEF
   * - Netlist
     - ``dfe6.v``
     - module
     - ``flow/handoff.tcl``, after the netlist is written
   * - Timing models
     - ``dfe6_slow.lib``, ``dfe6_fast.lib``
     - cell ``dfe6``, libraries ``dfe6_slow`` and ``dfe6_fast``
     - the model writer's own cell and library names
   * - Parasitics
     - ``dfe6_slow.spef``, ``dfe6_fast.spef``
     - ``*DESIGN``
     - ``flow/handoff.tcl``, on the final extraction
   * - Constraints
     - ``dfe6_func.sdc``, ``dfe6_shift.sdc``
     - ``current_design``
     - ``flow/handoff.tcl``
   * - Power report
     - ``dfe6_power.rpt``
     - title line
     - ``make handoff-power``
   * - Scan description
     - ``dfe6.stil``
     - ``Title`` of the header
     - ``flow/scan_description.tcl``, when it writes the file
   * - RTL wrapper
     - ``dfe6.sv``
     - module
     - written as ``phy/dfe6.sv``

The other files (``dfe6_views.txt``, ``dfe6_views.sdc``, the power JSON
files and ``dfe6_spares.txt``) carry the name in their file names only. A
timing session that reads the constraints into the layout, whose top is
``dfe``, warns that ``current_design`` stays the top module and goes on.

Every view is read back by the checks of the hand-off section, under the new
name, and ``make check-handoff-files`` adds two checks:

- ``scripts/check_view_names.py`` lists each view with the names that it
  carries and fails when one of them differs from ``HANDOFF_NAME``, when a
  view is missing, or when another file of the folder is not named after the
  macro.
- ``scripts/compare_views.py`` holds the renamed views to the signed-off
  files. The GDS must have the same cells, layers, shapes, instances and
  properties once its top cell is given the name ``dfe`` again in memory. The
  SPEF and DEF must equal the final ones line by line, except the one line
  that names the design. A view that keeps the name ``dfe`` must be a copy
  byte for byte, as before.

The equivalence check proves ``dfe6.v`` against the RTL with the reference
top ``dfe`` and the netlist top ``dfe6`` (``EQUIV_TOP``). ``make
check-handoff-cases`` leaves one view at a time with the other name (the GDS
top cell, the netlist module, the LEF ``MACRO`` line, the Liberty cell, the
SPEF, the constraints and the DEF) and requires the name check to refuse
each. A GDS short of one shape and a DEF with one cell moved by 1 nm must be
refused by the comparison. For ``dfe`` the same cases carry ``dfe6``.

The wrapper
~~~~~~~~~~~

``phy/dfe6.sv`` holds a module ``dfe6`` with the ports of ``dfe``
(Plasencia-DFE interface, section Ports), which instantiates ``dfe`` with
``NUM_REGIONS`` set to 6 by parameter. It belongs to no design description, so the signed-off RTL
is unchanged. A top reads it with the RTL of the release and without the
macros of the design descriptions. Its hierarchy has one level more than the
flat netlist (``u_dfe``).

``make check-handoff-wrapper``, part of ``make check-handoff`` when the
wrapper is delivered, lints the wrapper with Verilator and runs
``phy/dfe6_tb.sv`` in the simulator, both without macros. The testbench reads
the ID register through the ring twice and expects 0xDF06, which holds the
region count. The name check also requires the wrapper's ports to be the pins
of the abstract, each passed to the pin of the same name of ``dfe``. A copy of
the wrapper with ``NUM_REGIONS`` at 4 reads 0xDF04 and is refused
(``handoff_wrapper_regions``), and one with the two reset pins swapped, which
lints and reads the ID, is refused by the port check
(``handoff_wrapper_swapped``).

Results
~~~~~~~

The figures below are from layout dfe6-6 (commit 62d66b0), built, handed
off and read back by ``make release MACRO=dfe6`` in the release clone of
release 1.3 in 342 s. The SRAM figures rest on the typical-only view and are
estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Names
     - every view, the DEF and the wrapper carry ``dfe6``
   * - GDS, SPEF and DEF against the final ones
     - every shape the same, one design line renamed in SPEF and DEF
   * - Abstract
     - 185.328 x 123.66 um, 175 signal pins, supplies on M8, M1 to M7 closed
   * - Timing models
     - area 22,917.66 um2, 1,360 values a corner, largest difference +0.60 ps
       at SS and -0.29 ps at FF
   * - Netlist
     - equivalent to the RTL (tops ``dfe`` and ``dfe6``), 271,110 fill and
       tap cells dropped
   * - Power at TT (estimate)
     - whole block 52.56 mW at full load with 18.0 mW in the SRAMs (60.11 mW
       in release 1.2), standard cells idle at 1.9% of full load
   * - Wrapper
     - ID 0xDF06, lint clean

``make phy-trial MACRO=dfe6`` reads the macro's name from the abstract of
``build/dfe6/handoff`` and sizes its top from it: 935.712 x 149.58 um, four
copies R0 at a slot pitch of 232.848 um, with the top's core clock at 941 ps.
It placed, routed and timed them with 0 overflow, 0 router markers and 135
cells added, met every class at SS and FF in both modes (worst setup
+191.4 ps, worst hold +0.8 ps, the eq pins +12.3 ps), and reached a
``core_clk`` spread of 10.3 ps at SS and 7.7 ps at FF. With each copy's
full-load power and bumps at 50 um the top dropped 0.629% on VDD and 0.754%
on VSS, within its 1.0% share (0.720% and 0.864% in release 1.2). The
derivative's flow pads its eq inputs for 15 ps more hold than the
constraints ask, since the trial clocks the equalizer with the copy's
earliest registers (``runs/power.rst``, section The derivative's trial). A
top that clocks its equalizer earlier than that must add hold delay on the
eq wires. ``make check-handoff-cases MACRO=dfe6`` refused its 24 cases and
``make phy-trial-cases MACRO=dfe6`` its five, in 188 s together.

The views of ``dfe`` and ``dfe_1200`` written by these scripts were compared
with those of the committed scripts of commit 6af770c, both from copies of
the same two layouts. All ten views of each grade had the same SHA-256, and
the checksum lists differed only in their line of writing. The power reports
were the same, and the views of ``dfe_1200`` equal those of its release
folder. The PHY trial of ``dfe_1200`` gave the same DEF and reports as
before.

Revision 1
----------

Revision 1 of each macro adds ``CORE_STATUS.clipped`` and reads its
revision in ``ID`` bits 7:4 (Plasencia-DFE interface, section Revisions):
0xDF14 for both grades of ``dfe``, 0xDF16 for ``dfe6``. A top that takes
revision 1 reads the revision before it uses ``clipped``; everything else
it sees at the pins is revision 0's. Revision 1 is made on the released
layout with spare cells and metal alone, so the outline, pins, supply
straps, placement and the layers above the change are revision 0's, and a
wafer held before metal can take it.

.. list-table::
   :header-rows: 1

   * - Revision 1
     - ``dfe``
     - ``dfe_1200``
     - ``dfe6``
   * - Sign-off level
     - ``dfe_eco1``
     - ``dfe_1200_eco1``
     - ``dfe6_eco1``
   * - Build folder
     - ``build/eco1/``
     - ``build/dfe_1200/eco1/``
     - ``build/dfe6/eco1/``
   * - Spare cells used, of
     - 28 of 396
     - 27 of 396
     - 28 of 492
   * - Nets rerouted (sign-off), layers touched
     - 78, M1 to M5
     - 77, M1 to M5
     - 76, M1 to M6
   * - Worst setup at SS, hold at FF (sign-off)
     - +38.28, +5.56 ps
     - +29.14, +7.05 ps
     - +39.25, +5.52 ps

- ``make eco1`` builds the revision 1 layout from revision 0's final
  database: ``make eco1-src`` applies ``eco/revision1.patch`` to a copy of
  ``rtl/``, ``tb/``, ``models/``, ``phy/*.sv`` and the design descriptions,
  the copy's RTL is synthesized as the equivalence reference, the change is
  mapped onto the spare cells and the metal-only stage routes it
  (``runs/revision1.rst``).
- ``make signoff`` signs off revision 0 and then revision 1
  (``make signoff-eco1``) and runs the own checks on each revision's final
  DEF and netlist (``make checks-eco1``).
- ``make release-eco1`` writes revision 1's views to ``eco1/handoff/`` of
  the macro's build folder and reads them back as ``make release`` does for
  revision 0, with the patched RTL, model and testbench, its own kept
  sign-off report, for ``dfe6`` the patched views description and the
  wrapper test that expects 0xDF16, and the four-copy trial and its checks
  on revision 1's views. It ends with ``make check-eco1-lef``, which holds
  revision 1's LEF to revision 0's pin by pin, obstructions and outline
  included: the stage writes the supply pins ahead of the signal pins, and
  the comment line differs, so the two files are not equal byte for byte.
- The spare report of revision 1 lists the spares used and those left free.
  The seven used flops carry their registers' names, so the scan
  description and the pattern test name them as every other register, and
  each chain that took one is one flop longer, with its inversion changed.
  A tester program must take the STIL file of the revision that it tests.

Compact derivative
------------------

``dfe_c`` is revision 1's function on 85% of the die of ``dfe``: 141.696 x
94.500 um against 153.360 x 102.600 um, with the same pins on the same
edges in the same order, the same layers, supply pins and timing budgets.
It reads ``ID`` 0xDF14 and has ``CORE_STATUS.clipped``, as ``dfe``
revision 1 does, and it is a macro of its own, not a revision of ``dfe``:
its placement, tree and routing are new.

- ``make signoff MACRO=dfe_c`` makes the patched copy of revision 1 first,
  builds ``build/dfe_c`` from the copy's RTL and description and signs
  off the level ``dfe_c`` with ``signoff/dfe_c.toml``. It has no
  metal-only stage.
- ``make release MACRO=dfe_c`` writes the views to ``build/dfe_c/handoff``,
  each named ``dfe_c`` as the views of ``dfe6`` are named ``dfe6`` (the
  table above), with its DEF ``dfe_c.def`` and the RTL wrapper
  ``dfe_c.sv``, which instantiates ``dfe`` with four regions. The wrapper's
  test reads ``ID`` 0xDF14 over the ring. Sign-off's drc and lvs run on the
  delivered GDS through the copy's views description, whose top is
  ``dfe_c``. The four-copy trial and the top's checks follow.
- The copy's RTL, model and testbench stand in ``build/eco1/src``; a PHY
  simulation takes ``dfe_c.sv`` with that RTL.
- In the four-copy trial the slot pitch falls from 200.880 to 189.216 um
  and the trial die from 103,824 to 91,661 um2. The top's drop rises on
  VDD from 0.41% to 0.74% of its 1.0% share at the 50 um bump pitch, and
  the block's hold at ``scan_in`` in func is +6.7 ps (``runs/runs.rst``,
  layout c-4).
