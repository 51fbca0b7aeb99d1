Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
shown with a failing case, and the plan and ``spec.rst`` carry the fix. The
last column names the testbench run (``+test=NAME`` of ``dfe_tb``) or the
flow check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every root gate closed in idle, the core side of the ring
       handshake got no clock edges, so a write during idle never landed and
       the handshake stayed busy.
     - high
     - The core side of the ring node is on the free branch, and every
       access opens the branches it needs.
     - ``idle``: writes and read-back of every register class during a long
       idle, then bit-exact traffic
   * - R2
     - A core reset during idle left gated flops without edges, so they
       kept old coefficients, counters and tracker state.
     - high
     - Every root gate is open while the synchronized core reset is
       asserted, and the minimum reset length covers the synchronizer, the
       enable register and two gated edges.
     - ``core_reset``; gate-level runs from random and all-ones starts
   * - R3
     - After a long idle, the first group of a back-to-back burst reached
       the gated branch before its gate opened and was lost.
     - high
     - Two free-running input stages; the enables load at E1 and the first
       gated edge is E2. The lanes' branch stays open until ``dec_valid``
       has been driven low.
     - ``idle``: idle gaps of 1, 2, 3 and many cycles; ``workload``
   * - R4
     - A fixed read phase of the SRAM port starved the window buffer after a
       single bubble.
     - medium
     - Write on the first edge after a row completes, read on every other
       edge.
     - ``loop``: delays 72 to 77 with full rate, single and paired bubbles,
       15 of 17 and random 88% traffic
   * - R5
     - Counting symbols written since reset zeroed valid history for some
       groups after reset.
     - medium
     - Count groups since reset and zero a symbol exactly when its index is
       negative, in the RTL and the model alike.
     - ``history``: from reset at delays 72, 500 and 1,500
   * - R6
     - SRAMs east of centre were mirrored away from their tiles.
     - medium
     - The floorplan script derives each orientation from the pin side in
       the LEF, facing the tile's logic.
     - floorplan check in CI (SRAM pin side toward its tile)
   * - R7
     - A tracker move below 72 or a ring write above about 1,590 broke the
       loop or read overwritten rows.
     - medium
     - Moves saturate at 72 and 1,500; an out-of-range write is not applied
       and sets ``delay_error``.
     - ``range``: writes of 71, 1,501 and 2,047 and the tracker at both ends
   * - R8
     - A read cut by a core reset returned old data with good status, and a
       write in the same window was lost silently.
     - medium
     - Every read returns the status of the fetch that produced its data,
       and ``cut`` records a handshake cut by a core reset.
     - ``core_reset``: a reset in each cycle of a read and of a write
       handshake
   * - R9
     - A ring write landed one core cycle early or late depending on the
       phase of the clocks, so the model could not follow it.
     - medium
     - Writes take effect at a group boundary, ahead of that group's
       updates, and ``WRITE_GROUP`` records the group.
     - ``writes``: coefficient, delay and control writes in traffic
   * - R10
     - The stage, port and wire budgets were optimistic (810 ps a stage,
       far tiles 60 um away).
     - low
     - About 760 ps a stage with scan flops and derates; dec registers
       beside their pins; edges E2, E6 and E10 are wire stages.
     - placed timing at the slow corner with scan flops, gates, derates
       and uncertainty
   * - R11
     - A delay write from 100 to 1,000 in mid-traffic needs rows that the
       three-row buffer does not hold, so several groups would use wrong
       symbols while the model used the new delay.
     - medium
     - The region is blanked for 12 groups from the group at which the
       write takes effect, in traffic and in idle alike.
     - ``writes``: delay jump in mid-traffic and during idle
   * - R12
     - Posted writes sent back to back found the handshake busy and were
       lost silently, and a write during idle waited for traffic.
     - medium
     - A toggle handshake that completes within 4 ring cycles against a
       frame spacing of at least 6; writes enter the next pipeline slot
       whether it holds a group or not; every access not performed sets
       ``dropped``, also during a core reset.
     - ``writes``: back-to-back writes and a write during core reset
   * - R13
     - A ring reset in mid-frame made a node take later words as a new
       frame and write a wrong register.
     - medium
     - A frame is a run of valid words ended by an idle cycle; only
       five-word frames are performed; after a reset a node waits for an
       idle cycle.
     - ``frames``: short and long frames, a ring reset in mid-frame
   * - R14
     - A top grid on M8 and M9 over one copy of the block could not reach
       its supply pins. The pins were the block's M9 straps inside an M9
       obstruction, and the top's M9 straps were cut at the copy, so both
       nets failed the top's grid connectivity check.
     - high
     - The block's mesh ends on M8, whose straps are its supply pins, and
       M9 is left free over the block. The top's M9 straps cross the copy
       and drop via arrays onto the M8 pins.
     - sign-off ``grid`` and ``ir`` on the block; the PHY placement trial's
       grid check on four copies
   * - R15
     - At full rate the SRAM port alternates write and read and has no free
       edge. A tracker move to D - 1 from D mod 12 = 11 needs two reads on
       two edges in a row, so the window buffer falls one read behind until
       a bubble. Five moves down later (about 270 cycles at four regions) a
       late row fed back a wrong symbol.
     - medium
     - No buffer depth removes it, since at full rate the reads exactly
       match the rows consumed. The equalizer port gets an interface rule:
       ``eq_valid`` is low at least once in every 128 cycles, half the
       measured tolerance (64 x ``NUM_REGIONS`` + 12 cycles). The line rate
       gives two idle cycles in every 17.
     - ``make loop-sweep`` (moves at the bound, every residue);
       ``+test=loop +worst_delay +moves=down +bubble_every=128``

Six-region derivative
---------------------

The derivative's part of the plan was reviewed in the same way, against
the plan and the released project.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first six-region layouts overflowed on M2 beside the lanes'
       ``partial_q`` columns (112 tracks at a reserve of 0.25, 7 at 0.3 on
       M2 and 0.15 on M3). The shared reserve was set on the four-region
       band, whose columns hold 68 flops against 102 at six regions, with
       408 region-sum nets against 612.
     - high
     - The derivative's stacks of more than 68 registers are split into
       side-by-side columns, on every other row, in its own settings. No
       shared setting moves the released layouts.
     - the derivative's congestion map and global route (run record "Slice
       columns of the six-region derivative": 0 overflow); the released
       DEFs and GDS compared byte for byte after every shared-flow change
   * - D2
     - The twelve bench runs took 37 s at four regions against 40 s for all
       runs together. Six regions simulate about 42% more flops, and the
       tracker runs scale with the region count, so about 53 s was
       expected, and gate simulation and mutants repeat the runs.
     - high
     - The bench is measured at six regions first, and runs over budget
       are shortened only where they repeat checks, with coverage and
       mutant scores compared before and after in all three
       configurations.
     - the derivative's sign-off ``bench`` with its run time (run record
       "Testbench at six regions")
   * - D3
     - Renaming only the LEF and Liberty of the derivative left a GDS cell
       and a netlist module ``dfe`` against a LEF macro ``dfe6``, so a PHY
       merge or LVS fails, and a library with both macros has two
       different ``dfe``.
     - high
     - Every view is renamed ``dfe6`` at write-out (DEF, GDS, LEF,
       Liberty, netlist, SPEF) and read back against the signed-off views,
       and a short RTL wrapper ``dfe6`` sets the region count for the
       PHY's simulation.
     - the hand-off read-back of the renamed views with a view left
       unrenamed as a bad case; the four-copy PHY trial of ``dfe6``

Full-load power recovery
------------------------

The power part of the plan (leaf clock gates below the root gates, and the
flow's own power work) was reviewed in the same way against the released
project. The enables at full load, the exit from idle through the root
gates, ring accesses in idle, scan shift, the tracker's time sharing and the
idle ratio were worked through and found sound. Four faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Holding every leaf gate open in core reset, as the root gates are,
       reloads the ring node's ``core_fetch_q`` (16 flops, loaded on
       ``read_done``, no reset) from read data that the reset has cleared.
       A core reset one ring period after a read's acknowledge then
       completes the fetch with good status and the value 0 where the
       released design returns the tap. ``cfg_addr_q``, ``cfg_wdata_q``
       and ``access_write_q`` would sample unqualified fields the same way.
     - high
     - A leaf gate is held open in reset only where every register behind
       it resets synchronously, and then from a registered reset term
       (``gate_reset_q``). Other groups keep their own enable through
       reset. The ring node's crossing registers get no leaf gate.
     - the lockstep run of the released and the gated RTL through the
       bench's reset runs, with the fetch register gated and held open in
       reset as its bad case (run record "Lockstep of the gated RTL
       with release 1.2"); the bench's reset runs on every netlist in sign-off
   * - P2
     - ``make check-floorplan`` refused a netlist outside 54% plus or minus
       1.5% of the core. Removing the selects of the gated flops takes
       ``dfe`` from 53.95% to about 52%, under the floor, though the
       outline is frozen.
     - high
     - The 54% rule applies to the netlist of the RTL freeze, whose areas
       stand in the flow settings beside the frozen core. A later netlist
       is reported against the frozen die and refused only above 55.5%.
       The die is still held to the frozen outline.
     - ``make check-floorplan`` on the gated netlists of ``dfe`` and
       ``dfe6``, and the outline bad case of ``check-floorplan-cases``
   * - P3
     - The placed-stage estimate of the idle power check read 46.2 mW
       against 29.5 mW routed, and 1.6 against 12.0 mW for the SRAMs.
       There is no clock tree at placement, and flop clock energy depends
       on the tree's slew, so the error is several times the goal.
     - high
     - Every cure is judged by the goal's own measure on a routed layout
       with extracted parasitics.
     - the cure table of the power record (run record "Full-load power")
   * - P4
     - The enabled flops include the eq and dec port registers and the ring
       clock side. The dec registers' enable is on in 15 of 17 cycles, so
       a gate saves about 13 uW, while an ICGx1 adds 41 to 75 ps of
       insertion at SS against sign-off's skew rule at the ports.
     - high
     - Port registers, the ring clock side and the ring node's crossing
       registers get no leaf gate, and a group is gated only where its
       measured duty at full load shows a net gain.
     - the table of gated groups with duty and gain in the power record;
       sign-off's ``clocks`` and port checks

Hold and scan recovery
----------------------

The hold and scan part of the plan (a tree built for the gated branches,
chains restitched by clock branch, and the hold margin) was reviewed in the
same way against release 1.3. Five faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Hold is repaired to a 10 ps margin on estimated parasitics, and
       release 1.3 signed off at +8.7, +8.4 and +7.9 ps, while the flow's
       final report is within 0.2 ps of sign-off. A margin set from that
       last gap would be under 1 ps and fail sign-off's hold at FF.
     - high
     - The margin between registers is set from the loss between the
       repair's own estimate and the extracted hold over the worst ends of
       all three macros. Aimed at 4 ps, those ends lost up to 10.2 ps, so
       it stays at 10 ps, and only ends that miss it are repaired.
     - the loss table of the hold and scan record (``make hold-report``);
       sign-off's hold at FF on layouts 17, 1200-8 and dfe6-11
   * - H2
     - The four-copy trial's hold at ``eq_*``, ``scan_in`` and the host
       hop is the block's own margin there (+4.4, +0.7 and +0.8 ps in
       release 1.3), so a lower margin fails the trial.
     - high
     - The input ports keep the hold of release 1.3 through a lead of
       their own in hold repair; only the margin between registers may
       move.
     - ``make phy-trial`` of each macro, worst hold by class
   * - H3
     - Removing about 2,250 hold buffers saves about 0.12 mW at full load,
       while delay at about 220 free leaves costs about 0.5 mW, so a
       balanced tree breaks the power goal of release 1.3.
     - high
     - No free leaf is delayed. A leaf gate's clock was taken one level
       higher where its registers were late; the moves overshot and the
       cure was not kept, since the gated branches were not late on
       average.
     - full-load power on the routed layouts; leaf-gate enables in the
       timing records
   * - H4
     - The chain rules are checked on the placed DEF only, and the scan
       simulation sees continuity, length and inversion. A restitch after
       the tree, when the spare flops are placed, escapes both.
     - high
     - The chains keep their flops when restitched, spare flops stay off,
       and the floorplan check's chain rules run on the final DEF too.
     - ``make check-floorplan-routed`` with a spare flop moved onto a
       chain as its bad case; ``make check-scan``
   * - H5
     - The tools' hook set the tree builder's arguments to a 30 ps skew
       bound after the settings, so an option added in the settings was
       overwritten and a first cure would be judged on the unchanged tree.
     - medium
     - The hook adds its bound to the settings' options, and the tree
       stage prints the options it ran with.
     - the tree stage's log of each new layout

Test hand-off
-------------

The test hand-off part of the plan (a description of the chains, the test
protocol and a pattern test) was reviewed in the same way against release
1.4. Five faults were shown, two of which fall away with the fix of the
first.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The first plan ended each chain in a lockup latch for the hop
       between copies. That hop held by about +102 ps (chains 0 to 7) and
       +202 ps (chain 8) at FF, since it carries the upstream copy's path
       to ``scan_out``. The tight hop was the tester into copy 0 (+3.9 to
       +8.9 ps in release 1.4, -2.5 ps without the port lead), which no
       latch reaches.
     - high
     - No lockup latch. The specification gives the tester's times, the
       trial's tester delays follow them, and the block keeps its port hold
       at ``scan_in``.
     - ``make phy-trial`` of each macro, hold by hop with the protocol's
       tester times (``runs/phy_trial.rst``, section Tester timing of the
       scan protocol)
   * - T2
     - DEF's SCANCHAINS section has no field for a chain's clock or a
       cell's polarity. Chain 0 of ``dfe`` had 977 flops and 1,079
       inversions in the shift test's record (``runs/checks.rst``), so the polarity of a cell cannot be recovered from the
       list, and a PHY cannot reorder inside a hard macro.
     - high
     - A STIL file with ScanStructures for every chain (clock, length,
       pins, inversion, and the cells in order with their polarity) and the
       protocol as procedures.
     - ``make check-handoff-stil`` on each delivered netlist, and
       ``make check-handoff-cases`` refusing a swapped pair and a wrong
       polarity
   * - T3
     - Latches behind a root gate had no gate on ``ring_clk`` and, with the
       root gates open at full load, would have toggled at 1.0625 GHz
       while ``scan_out`` carries nothing in func.
     - medium
     - Void with T1, since no latch is added.
     - none needed, the layouts are unchanged
   * - T4
     - A latch at ``scan_out``, transparent while the clock is low, would
       have made the shift test read every chain one shift late, and the
       chain tracers refuse any cell before ``scan_out`` other than a scan
       flop, buffer or inverter.
     - medium
     - Void with T1. The protocol states the strobe point, and the shift
       test samples there.
     - ``make check-scan``, strobing at 7 ns of the 10 ns period
   * - T5
     - Expected responses taken from a second simulation of the netlist
       under test repeat whatever it does at the capture edge, so only
       load and description faults could differ.
     - high
     - Expected responses come from the RTL, loaded by the register names
       and polarities of the STIL file.
     - ``make check-patterns`` on each delivered netlist, and ``make
       check-patterns-case`` failing on a file that names the wrong
       register for one cell

PHY top in sign-off's checks
----------------------------

The plan to put the four-copy trial top through sign-off's layout and deck
checks was reviewed against release 1.5 and the sign-off command's manual.
Five faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The top's lvs takes a copy as a black box only with an earlier run
       in which drc and lvs passed on the same GDS file. For ``dfe6`` that
       run is ``make signoff-delivered``, which ``make release`` did not
       run and which writes outside the sign-off folder. For ``dfe`` any
       later ``--only`` run of the macro empties its sign-off folder first.
       Without the run the manual has lvs refuse the copy.
     - high
     - The top's configuration names the copy's report by ``report =``
       through a variable. ``make signoff`` keeps its report in
       ``copy_signoff/`` of the build folder, and ``make release`` runs
       ``make signoff-delivered`` for ``dfe6`` before the top's checks.
     - the top's lvs and drc for all three macros, each naming the copy's
       report. On ASAP7 lvs passed without the report too, so ``make
       check-copy-report`` (the report names the copy's GDS by hash, with
       drc and lvs passed) stands in and runs in ``make phy-signoff``
       (``runs/phy_trial.rst``, section Sign-off's layout and deck checks)
   * - I2
     - The copy's model is its RTL, which instantiates the SRAM wrapper and
       so the SRAM. With the copy alone listed the model does not build,
       and the top's macros check fails.
     - high
     - The SRAM's ``[[macro]]`` with its model in the top's configuration,
       and the copy's RTL (with the wrapper for ``dfe6``) as the copy's
       model.
     - the top's macros check for all three macros
   * - I3
     - Locked limits for ``phy_trial`` would make it a level of the design.
       A top with no bench and no timing or drop analysis of sign-off's can
       only give PARTIAL, so the release could never be signed off, and a
       level would need its early run in the landing check.
     - high
     - The trial top is the PHY's. Its configuration is the project's own
       and unlocked, sign-off runs on it with ``--only``, and the records
       give the PARTIAL verdict and the checks that ran.
     - the records of the top's checks for all three macros
   * - I4
     - drc and lvs first hold the GDS to the database. The trial wrote its
       database with taps and no fill, so fill in the GDS alone fails that
       step, and fill in a later database leaves the timing and drop on
       another layout than the one checked.
     - medium
     - Fill in the trial's route stage after detailed routing and before
       the database and DEF are written.
     - the top's drc and lvs for all three macros, and the trial's timing
       and drop against release 1.5's
   * - I5
     - ASAP7 has no antenna rules, so the check has nothing to judge. A
       record that lists it as passed would claim a check that was not
       made.
     - low
     - Antenna is recorded as N/A with the command's reason.
     - the record of the top's checks

Metal-only revision 1
---------------------

The plan for revision 1 (``CORE_STATUS.clipped`` and the revision in
``ID``, made with the spare cells and metal alone on the released layouts)
was read against the released RTL, flow, scan scripts and Makefile and the
sign-off command's manual. Five faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The first plan cleared ``clipped`` with the write token and data
       bit 1. The token is ``cfg_valid_q & cfg_write_q``, high for every
       core write, so a write of ``CONTROL`` with ``track_enable`` set, or
       of a coefficient with bit 1 set, would clear it.
     - high
     - The clear is the token, the address match of ``CORE_STATUS`` and
       data bit 1. The mapping script finds the address decode in each
       netlist (an AND4 that matches 0x02, with the inverted token) and
       counts the gates before it fixes the mapping.
     - the bench test of writes that must leave ``clipped`` set, on the
       RTL and on each revision 1 netlist, and sign-off's equivalence of
       each revision 1 netlist with the patched RTL's synthesis
   * - E2
     - Used spare flops keep their ``spare_`` names, so the scan
       description writer counts them as spares and the pattern test finds
       no register for seven chained cells. Renamed instances count as
       removed cells in the frozen placement item.
     - high
     - Each used spare flop and its output net take the register's name in
       the patched RTL, and the seven old names and the new ones stand
       under ``except`` in ``[frozen]`` with the reason. The spare report
       lists the used spares and the free ones.
     - the STIL read-back, the pattern test and sign-off's frozen check for
       each revision 1 level
   * - E3
     - Signals route on M1 to M7, so holding M8 and M9 protects no wire.
       The router moves neighbours and clock trunks in an ECO round, hold
       at FF is 5.6 to 7.0 ps, and no cell may be added to repair it.
     - high
     - The changed nets are routed in a scratch database in which every
       other net is special wiring, and spliced back. ``[frozen]`` keeps
       ``clock_tree`` with the new sinks under ``except`` and holds every
       layer that the change leaves untouched. A round is taken only with
       hold met at FF in both modes.
     - sign-off's frozen and slack checks for each revision 1 level, and
       the record of the layers touched (``runs/revision1.rst``)
   * - E4
     - ``make signoff`` ran the own checks on the base flow's final DEF
       only. The scan shift simulation is the only check that sees the
       chains, and seven links are new; the four-state reset check has new
       registers with no reset.
     - high
     - ``make signoff`` signs off revision 1 after revision 0 and runs the
       own checks on each revision's final DEF and netlist, with the
       chains traced again and the patched RTL, model and testbench.
     - the own checks for each revision 1 level in ``make signoff``
   * - E5
     - The kept sign-off report is revision 0's, so the copy's report
       check refuses revision 1's GDS. For ``dfe6`` the delivered views'
       design description lists the unpatched RTL and the wrapper test
       expects 0xDF06.
     - high
     - Revision 1's release takes its own report, design description, copy
       model and wrapper test from the patched copy and the revision 1
       run.
     - ``make release-eco1`` for all three macros, with the trial top's
       checks

Compact derivative dfe_c
------------------------

The plan for ``dfe_c`` (revision 1's function on 85% of the die of
``dfe``) was read against the released floorplan, slice and placement
scripts, settings, Makefile, revision 1 patch and sign-off configurations,
and the sign-off command's manual. Four faults were shown. The reading also
noted that the static drop rises on a smaller die with the same power.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The band between the SRAM rows is about 43 um. A ``partial_q``
       column on every other row is 36.7 um, centred in the band, and the
       ring node and tracker patch takes 12 um at its top, so the middle
       lanes' columns run into the patch and nothing refuses the overlap.
     - high
     - The band is budgeted first: columns of at most 34 registers on
       every other row, two side by side for the larger stacks, centred
       below the patch. ``flow/slices.tcl`` refuses a slot in the patch or
       in a macro halo.
     - the band budget in ``doc/floorplan.rst``, ``make
       check-slices-patch-case MACRO=dfe_c`` and the congestion maps at
       the first global route (``runs/compact.rst``)
   * - C2
     - The locked patch adds ``+clipped`` to the range run only in the
       three released design descriptions. A description of ``dfe_c``'s
       own, copied from ``design.json``, would keep ``+test=range``, so
       sign-off's bench, gate-level runs, coverage and mutants would never
       run the ``clipped`` tests.
     - high
     - ``dfe_c`` reads the patched copy's description, the one that
       ``signoff/dfe_eco1.toml`` names.
     - ``dfe_c``'s sign-off bench check, which lists the
       ``+test=range +clipped`` run
   * - C3
     - The Makefile reads files, defines and period from the description
       when it parses, and the patched copy exists only after a rule has
       run. A description in the root hands revision 0's RTL to synthesis
       (ID 0xDF04, no ``clip_q``), one in ``build/`` does not exist in a
       fresh clone, and ``make signoff`` chains the revision 1 stage.
     - high
     - For ``MACRO=dfe_c`` the Makefile makes the copy first, in a make of
       its own, and every stage reads the copy's description. ``dfe_c``
       has no revision 1 stage. Its landing check proves the placed
       netlist equal to the patched RTL.
     - ``make check-compact-revision0-case MACRO=dfe_c`` (revision 0's
       netlist must be refused) and ``make signoff MACRO=dfe_c`` in a
       fresh clone
   * - C4
     - Sized at 64% of the frozen netlist's area, while the patched copy
       has about 2,000 cells fewer, the die would come out near
       12,900 um2 with about 76% after routing, and budgets set for 74%
       would be two points optimistic.
     - medium
     - The outline is 85% of ``dfe``'s die at 1.5:1, whatever a new
       synthesis gives, and the routed estimate of 73% comes from
       ``dfe``'s routed area over that core.
     - the derivation in ``doc/floorplan.rst`` and the utilization after
       routing against the estimate (``runs/compact.rst``)

Stuck-at grade of the scan patterns
-----------------------------------

The plan to grade the scan patterns by fault simulation on the delivered
netlists and to hand the graded set to the tester was read against the
pattern test, the scan description, the benches, the make rules, the run
records and the notes on the simulators. Five faults were shown. The
reading found the statistics, the masks taken from the fault-free netlist,
the rule on scan-path faults and the observability of the reset
synchronizers sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The netlist bench runs in four states from X. A stuck clock pin, clock
       gate or tree buffer leaves its flops unclocked at X, so every later
       position unloads X and the fault could only count as possibly
       detected. The 7,923 CLK pins alone give 15,846 faults, about 5% of
       the list.
     - high
     - Faulty and fault-free machines run in two states from one fixed
       start, with every table and register at 0, and pattern 0 is a chain
       flush.
     - planted faults on a flop's CLK pin and on a tree buffer, which every
       grade requires detected by the flush (``runs/fault_grade.rst``)
   * - G2
     - A full-length fault is about a million tester periods, and 10 to 15%
       of a sample runs full length. At the only rate on record, two
       256-pattern runs and their compiles in 240 s, the grades would take
       about 50 hours on 15 cores.
     - high
     - One full-length fault of ``dfe`` and of ``dfe6`` is timed first, and
       the sample and the pattern cap follow from that rate. Faults that
       reach no compared position are classed by a netlist trace, and each
       simulated fault stops at its first detection.
     - the rate, sample, cap and wall time of each level in
       ``runs/fault_grade.rst``
   * - G3
     - The bench stops when ``(patterns + 1) x shifts`` passes 2^20, which
       ``dfe6``'s 1,399-cell chains reach at about 748 patterns, and the
       tester time of 9.8 us a pattern holds for 980-cell chains only.
     - medium
     - The vector store holds 2^21 vectors (1,025 loads of 1,399 shifts),
       and the tester time is given per level and for the PHY's chains in
       series.
     - the ``dfe6`` grade at 1,024 patterns and the tester time table
   * - G4
     - The pattern generator drew every state first and every pattern's
       inputs after, so pattern k depended on the pattern count. A file
       written with a shorter count than the graded run differs in every
       pattern, and the bench's 0-mismatch check passes on any
       self-consistent set.
     - high
     - Each pattern is drawn from the seed and its own index, so a shorter
       set is a prefix. The read-back holds the delivered file's stimulus
       digest to the graded prefix's.
     - ``make check-handoff-patterns-case``: a set of another count and a
       changed load bit are refused
   * - G5
     - Revision 1 differs from revision 0 by 28 spare cells, under 0.1 point
       of the list, while the 95% interval of the difference of two
       2,000-fault samples is about 1.9 points.
     - low
     - Only the shipped levels are graded, once each: revision 1 of
       ``dfe``, ``dfe_1200`` and ``dfe6``, and ``dfe_c``. Revision 0's
       pattern files are written from the same seed and not graded.
     - the four grades of ``runs/fault_grade.rst``

Ring reset and tracker read-back
--------------------------------

Two faults of the released RTL were shown with concrete cases after release
1.8. Both were mended in the RTL of every level and laid out again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The ring reset pin reaches each flop of the ring node on its own. After
       a write of 0x0123 to ``COEF[2][3]``, a reset that reached the request
       toggle before the held write flag and address toggled the request,
       and the core side wrote 0x0123 again, or to one of seven other
       addresses (``DELAY[2]`` among them). At a 5 ns core clock a reset one
       ring cycle after a launch could do the same to a frame's own data.
     - high
     - The request fields load only at a launch and take no reset from the
       pin, which only keeps the toggle from flipping at the asserting edge.
       The request is set to a read of ``ID`` from a register, and only
       while both resets are asserted. A handshake in flight at a ring reset
       is finished whole by the core side.
     - the ring node's unit test: the reset reaching the toggle and the
       fields at different edges, a write launched before a reset at 941 ps
       and 5 ns, the reset at the frame end (``runs/ring_reset.rst``)
   * - M2
     - With tracking on, threshold 0 and ``COEF[0][7]`` at 1,000, the visit
       of region 0 schedules a move with p' = 1,750. The position register
       took p' at E9 and was cleared at E10, so a read fetched in between
       returned 0x01B5, a value that p never holds.
     - medium
     - The position register takes 0 at E9 when the visit schedules a move,
       and p' otherwise. The other registers that a ring read can fetch were
       read for the same kind of one-cycle value, and none has one.
     - the tracker's unit test: the state after E9 and a read of the
       position in the cycle after every visit
