# Plasencia-DFE

Plasencia-DFE is the decision-feedback reflection canceller of one port of a
four-port 10GBASE-T1 automotive PHY. Each cycle of a 1.0625 GHz clock (1.2 GHz in the faster grade) it
takes six soft samples from the equalizer, subtracts the echoes of earlier
decisions in its reflection regions (eight taps each, at delays of 72 to
1,500 symbols, with the history in one 128x64 SRAM per region), slices the
corrected samples to PAM4 decisions, adapts its taps by sign-sign LMS and
moves each region's window with a time-shared tracker. Configuration and
tap read-back travel on a daisy-chained register ring at 100 MHz. It is
built from one RTL as four flat ASAP7 macros:

| Macro | Regions, SRAMs, taps | Core clock | Die |
|---|---|---|---|
| `dfe` | 4, 4, 32 | 941 ps (1.0625 GHz) | 153.36 x 102.6 um |
| `dfe_1200` (views named `dfe`) | 4, 4, 32 | 833 ps (1.2 GHz) | 153.36 x 102.6 um |
| `dfe6` | 6, 6, 48 | 941 ps (1.0625 GHz) | 185.328 x 123.66 um |
| `dfe_c` (revision 1 only) | 4, 4, 32 | 941 ps (1.0625 GHz) | 141.696 x 94.5 um |

![Layout of the dfe macro, 153.36 x 102.6 um: standard cells coloured by unit, four SRAMs in the corners, six lanes of register columns across the middle, the ring node patch above the die centre and the root clock gate cluster at the centre](doc/layout.png)

*Layout 18 of `dfe` (release 1.4), drawn by `make layout-picture` from the final DEF. Regions 0 to 3
in blue, teal, violet and green, lanes in orange, input stage red, output
stage pink, tracker yellow, ring node cyan, clock tree white; SRAMs outlined,
routing left out (`doc/floorplan.rst`). The 1.2 GHz grade, the
six-region derivative and the compact derivative are `doc/layout_1200.png`,
`doc/layout_dfe6.png` and `doc/layout_dfe_c.png`.*

**Status: release 1.8, the compact derivative `dfe_c` signed off beside
revision 0 and revision 1 of the three released macros.** Release 1.8 adds
`dfe_c`: revision 1's function on 85% of the die of `dfe` (141.696 x
94.5 um, 13,390.3 um2), built from the patched copy of revision 1 and laid
out on a floorplan of its own (registers of the lane columns on every
other row), SIGNOFF PASS with every own check at 73.2% utilization after
routing, handed off under its own name and checked in the four-copy trial
(`runs/compact.rst`; `doc/floorplan.rst`, section Compact derivative). The
six released levels are unchanged: their final DEFs, rebuilt with the
shared scripts of release 1.8, equal release 1.7's.
Release 1.7 added revision 1 of `dfe`, `dfe_1200` and `dfe6`: the sticky
status bit `CORE_STATUS.clipped` and the revision number in `ID` bits 7:4
(0xDF14 and 0xDF16), made on the released layouts with spare cells and
metal alone (`runs/revision1.rst`). Revision 0 is release 1.6 as built, with
final DEFs equal byte for byte to release 1.4's. Each revision 1 level
(`dfe_eco1`, `dfe_1200_eco1`, `dfe6_eco1`) gave SIGNOFF PASS with its
`[frozen]` table (no cell added, removed, resized or moved but the seven
renamed spare flops) and every own check, and its views were handed off,
read back and checked in the four-copy trial (`runs/release.rst`, section
Release 1.7; `doc/release.rst`). Figures below are revision 0's unless the
table of revision 1 or that of `dfe_c` gives them. The layouts of revision 0 are those of
commit 6968651, with the hold buffers of release 1.4 (`runs/hold_scan.rst`).
Release 1.7 stays buildable from commit e512e42, release 1.6 from commit 3f66bea, release 1.5 from commit
7712e44, release 1.4 from commit 7efab47, release 1.3 from commit 717f9e5
and release 1.2 from commit 710ce44.

## Targets and results

Figures are from the runs of release 1.6 (`runs/release.rst`), which
rebuilt the layouts of release 1.4: layout 18
(`dfe`), layout 1200-9 (`dfe_1200`) and layout dfe6-13 (`dfe6`), with the
flow of commit 6968651, the RTL of commit 74504c3 and the derivative's
region count set by its design description. Each macro is one flat level, so each sign-off run is also the
flat timing of the whole design. Figures that rest on the SRAM's
typical-only timing view or on its stated 3 mW are estimates.

| Target | Limit | `dfe`, layout 18 | `dfe_1200`, layout 1200-9 | `dfe6`, layout dfe6-13 | Checked by |
|---|---|---|---|---|---|
| Setup at the core clock, SS 0.63 V 100 C, 5% OCV | no negative slack at 941 / 833 / 941 ps | +38.5 ps (func), +240.8 ps (shift) | +29.1 ps, +214.8 ps | +38.7 ps, +175.7 ps | sign-off `slack` |
| Hold, FF, both modes | no negative slack | +5.6 ps | +7.0 ps | +6.7 ps | sign-off `slack` |
| Hold buffers in the final DEF (release 1.3) | at most release 1.2's: 1,749 / 1,855 / 3,092 | 1,330 (4,003) | 1,410 (4,046) | 2,011 (6,396) | `make hold-report` |
| Ring clock 100 MHz, scan shift 100 MHz | both modes timed | met | met | met | sign-off `slack` |
| Uncertainty 28 ps setup, 8 ps hold; port budgets west 375 ps, east 425 ps, north 5 ns | as specified | held | held | held | sign-off `sdc`, `slack`, `clocks` |
| Decisions delivered (15 of 17 valid cycles) | at least 5,625 per us | 5,626.1 | 6,355.5 | 5,626.1 | sign-off `goals`, bench run `test=workload` |
| Full-load power, standard cells at TT (release 1.3; release 1.2) | at or under release 1.3: 23.948 / 28.437 / 34.438 mW, and 15% under release 1.2 | 23.656 mW (23.948; 29.909, -20.9%) | 28.093 mW (28.437; 34.722, -19.1%) | 33.958 mW (34.438; 42.094, -19.3%) | `make check-idle-power` |
| Workload average of sign-off, with SRAMs (release 1.3) | | 26.83 mW (26.95) | 28.93 mW (29.05) | 39.49 mW (39.67) | sign-off `power` |
| Scan-path power at full load, TT (release 1.3) | | 0.027 mW (0.307) | 0.038 mW (0.323) | 0.035 mW (0.526) | `make power-breakdown` |
| Cells | about 50,000 (ceiling 100,000; 132,000 for `dfe6`) | 43,129 synthesized, 50,280 placed with 396 spare cells | 44,990, 53,720 with 396 | 63,430, 73,942 with 492 | sign-off `size`, `placement` |
| Outline | 1.5:1 at 54% starting utilization, fixed at RTL freeze; die at most 15,735 um2 (23,150 for `dfe6`), aspect 1.45 to 1.55 | 153.36 x 102.6 um (15,734.7 um2, aspect 1.495), 53.95% at the freeze | the same | 185.328 x 123.66 um (22,917.7 um2, aspect 1.499), 53.98% at the freeze | sign-off `goals`, `make check-floorplan` |
| Utilization after routing (release 1.3) | | 62.1% (63.5%) | 65.2% (66.5%) | 62.0% (63.7%) | `make check-utilization` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply pins on M8, M9 left to the top's straps | the same | the same | sign-off `routing` |
| Global route | no overflow | 0 tracks with 25% of M2 and 20% of M3 kept for pin access | 0, same reserve | 0, same reserve, split and spaced slice columns | routing stage |
| Static IR drop, 3 mW per SRAM | 2% per rail in all; macro share 1.0% | 0.57% VDD, 0.64% VSS (estimate) | 0.59%, 0.66% (estimate) | 0.57%, 0.65% (estimate) | sign-off `ir` |
| Four-copy top drop, 50 um bumps | top share 1.0% | 0.42% VDD, 0.58% VSS | 0.52%, 0.68% | 0.62%, 0.75% | `make phy-trial` |
| SLVT share | at most 28% of cells | 0.0% | 0.0% | 0.0% | `make check-vt-share` |
| Low-power idle against full load, TT | at most 15% | 2.73% | 2.56% | 1.95% | `make check-idle-power` |
| Bit slices | every lane register within 2 um of its slot | worst 0.000 um of 918 | worst 0.000 um of 918 | worst 0.000 um of 1,122 | `make check-slices-routed` |
| Scan | nine chains, every flop, every clock gate open in shift | 9 chains shift, 7,923 flops (66 spare flops tied off), chain rules held on the final DEF | the same | 9 chains shift, 11,273 flops (82 spare flops tied off), the same | `make check-scan`, `make check-floorplan-routed` |
| Scan description in the views | each chain's clock, pins, inversion and cells in shift order with their polarity, equal to the delivered netlist | `dfe.stil`: 7,923 cells on 9 chains read back cell by cell, no spare flop on a chain | the same | `dfe6.stil`: 11,273 cells, the same | `make check-handoff-stil` |
| Pattern test against the RTL | no mismatch, every compared position unloaded at 0 and 1 | 256 patterns, 7,203 positions compared, 720 masked (SRAM read data), 0 mismatches | the same | 256 patterns, 10,193 compared, 1,080 masked, 0 mismatches | `make check-patterns` |
| `scan_en` settling in the scan protocol, SS | latest arrival within 18 ns at every SE pin | 1,032.1 ps (7,923 flops), 975.7 ps (124 clock gates) | 1,335.7 ps, 1,333.9 ps | 1,784.4 ps (11,273), 1,556.1 ps (182) | `make timing-record` |
| Reset from unknown state | no unknown control output | none | none | none | `make check-reset-x` |
| Clock skew and insertion (mean) | | 22.9 and 243.3 ps at SS, 13.8 and 140.2 ps at FF | 19.2 and 241.4 ps, 14.5 and 138.6 ps | 29.0 and 249.0 ps, 15.4 and 145.1 ps | `make clock-report` |
| Root clock gate enables | close at full rate before the tree branches | +566.5 ps or more | +451.3 ps or more | +564.2 ps or more | `make timing-record` |
| Leaf clock gate enables | close at full rate at SS | +40.8 ps or more (118 gates) | +28.3 ps or more (118) | +46.7 ps or more (174) | `make timing-record` |
| Coverage | 90% of lines and branches | 99.5%, 99.4% | 99.5%, 99.4% | 99.5%, 99.4% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90% | 93.3%, 90% | 96.7%, 95% | sign-off `mutants` |
| DRC, LVS | no marker beyond a stock block's | clean | clean | clean, and clean on the delivered GDS named `dfe6` | sign-off `drc`, `lvs`; `make signoff-delivered MACRO=dfe6` |
| Four copies in the PHY top | place, connect, route and time | placed R0 in a row, 0 overflow, 0 router violations, every class met at SS and FF, worst hold +5.8 ps at `scan_in` in func; in shift the tester's `scan_in` holds by +1,784.9 ps under the scan protocol | the same, top clock 833 ps, +8.9 ps, +1,787.8 ps | the same, from views named `dfe6`, +3.9 ps, +1,764.7 ps | `make phy-trial` |
| Four-copy top, streamed with fill, in sign-off's layout and deck checks | placement, macros, grid, routing, drc and lvs pass; antenna N/A | all six pass, antenna N/A; SIGNOFF PARTIAL by design (checked, not signed off) | the same | the same, with the copy's drc and lvs from `make signoff-delivered` | `make phy-signoff` |

Revision 1 of each macro, from the runs of release 1.7 (`runs/revision1.rst`,
`runs/release.rst`); every target of the table above that is not listed
here was checked again and holds with the figure of revision 0 or within
0.1 of it:

| Target of the change | `dfe_eco1` | `dfe_1200_eco1` | `dfe6_eco1` | Checked by |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, 29 checks | SIGNOFF PASS | SIGNOFF PASS | `make signoff` |
| Metal-only: cells added, removed, resized, moved | 7, 7, 0, 0 (the seven renamed spare flops) | the same | the same | sign-off `frozen` |
| Spare cells used | 28 of 396 | 27 of 396 | 28 of 492 | `make check-spares` |
| Nets rerouted, layers touched | 78, M1 to M5 (M6 to M9 held) | 77, M1 to M5 | 76, M1 to M6 (M7 to M9 held) | sign-off `frozen`, `make eco1-record` |
| Setup at SS, hold at FF, both modes | +38.3 ps, +5.6 ps | +29.1 ps, +7.1 ps | +39.3 ps, +5.5 ps | sign-off `slack` |
| Full-load standard cells at TT, idle against full load | 23.693 mW, 2.74% | 28.134 mW, 2.56% | 34.007 mW, 1.96% | `make check-idle-power` |
| Scan | 9 chains, 7,930 flops, SCAN PASS | the same | 9 chains, 11,280 flops | `make check-scan` |
| STIL read-back, pattern test | 7,930 cells; 256 patterns, 0 mismatches | the same | 11,280 cells; 256 patterns, 0 mismatches | `make release-eco1` |
| `ID`, `clipped` | 0xDF14; bench `+test=range +clipped` | 0xDF14 | 0xDF16, wrapper test 0xDF16 | sign-off `bench`, `make check-handoff-wrapper` |

The compact derivative `dfe_c`, layout c-2, from the runs of release 1.8
(`runs/compact.rst`, `runs/release.rst`), against the same limits but the
die area; its function is revision 1's, so it compares with `dfe_eco1`:

| Target | Limit | `dfe_c`, layout c-2 | `dfe_eco1` | Checked by |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS | `make signoff MACRO=dfe_c` |
| Outline | 85% of `dfe`'s die at 1.5:1, fixed before the first layout; die at most 13,450 um2, aspect 1.45 to 1.55 | 141.696 x 94.5 um (13,390.3 um2, aspect 1.499), 62.7% at the start | 153.36 x 102.6 um, 54% at the freeze | sign-off `goals`, `make check-floorplan MACRO=dfe_c` |
| Setup at SS, func and shift | no negative slack at 941 ps | +42.1 ps, +221.6 ps | +38.3 ps, +240.8 ps | sign-off `slack` |
| Hold at FF, both modes | no negative slack | +6.0 ps | +5.6 ps | sign-off `slack` |
| Utilization after routing | about 73% (estimate) | 73.2% | 62.1% | `make check-utilization` |
| Global route, detailed route | no overflow | 0 overflow, 0 markers, columns on every other row | 0, 0 | routing stage |
| Static IR drop, 3 mW per SRAM | macro share 1.0% | 0.57% VDD, 0.62% VSS (estimate) | 0.57%, 0.64% | sign-off `ir` |
| SLVT share | at most 28% | 0.0% | 0.0% | `make check-vt-share` |
| Full-load standard cells at TT, idle against full load | idle at most 15% | 23.609 mW, 2.74% | 23.693 mW, 2.74% | `make check-idle-power` |
| Workload average with SRAMs | | 26.82 mW (estimate) | 26.84 mW | sign-off `power` |
| Bit slices | within 2 um | worst 0.000 um of 918 | the same | `make check-slices-routed` |
| Scan | nine chains, every flop | 9 chains, 7,930 flops, SCAN PASS | the same | `make check-scan` |
| Reset from unknown state | no unknown control output | none | none | `make check-reset-x` |
| Clock skew and mean insertion, SS and FF | | 21.4 and 259.2 ps, 13.5 and 149.1 ps | 22.9 and 243.3 ps, 13.8 and 140.2 ps | `make clock-report` |
| Hold buffers | | 1,504 | 1,330 | `make hold-report` |
| Spare cells | 396 | 396, all free | 396, 28 used | `make check-spares` |
| Root and leaf clock gate enables at SS | close at full rate | +563.9 ps, +44.5 ps or more | +564.8 ps, +38.4 ps | `make timing-record` |
| `scan_en` settling, SS | within 18 ns | 1,358.0 ps (flops), 1,306.6 ps (gates) | | `make timing-record` |
| STIL read-back, pattern test | equal to the netlist; no mismatch | 7,930 cells; 256 patterns, 7,210 compared, 720 masked, 0 mismatches | the same | `make release MACRO=dfe_c` |
| Coverage, mutants (control) | 90%; 85% and 70% | 99.5%, 99.4%; 100%, 90% | the same | sign-off `coverage`, `mutants` |
| Decisions delivered | at least 5,625 per us | 5,626.1; bench `+test=range +clipped` | the same | sign-off `bench`, `goals` |
| DRC, LVS | no marker beyond a stock block's | clean, and clean on the delivered GDS named `dfe_c` | clean | sign-off `drc`, `lvs`; `make signoff-delivered MACRO=dfe_c` |
| Views named `dfe_c`, wrapper | every view renamed and read back | all read back; wrapper test reads `ID` 0xDF14 | | `make release MACRO=dfe_c` |
| Four copies in the PHY top | place, route, time; sign-off's layout and deck checks | die 761.184 x 120.42 um (91,661 um2, 11.7% less), 0 overflow, 0 markers, every hop met, worst hold +2.0 ps at `scan_in` in func; top drop 0.74% VDD, 0.62% VSS | 807.84 x 128.52 um (103,824 um2), +4.5 ps; 0.42%, 0.58% | `make phy-trial`, `make phy-signoff` |

The RTL was frozen at commit 34c8cd7 with `NUM_REGIONS` = 4, and the outline
with it (`doc/spec.rst`, section RTL freeze); the derivative sets 6 through
the define that only `design_dfe6.json` gives, and its outline was frozen
from its own trial synthesis. The leaf clock gates of release 1.3 changed the
RTL after the freeze for power, with every change named in the power record;
the outlines stayed frozen, and the 54% rule holds the netlists of the
freezes. Release 1.4 changed the flow after placement only, and releases
1.5 and 1.6 change no macro layout. The runs are tabled in `runs/runs.rst`, the worst paths are in
`runs/timing_record.rst`, `runs/timing_record_1200.rst` and
`runs/timing_record_dfe6.rst`, the closure of the 1.2 GHz grade in
`runs/grade_1200.rst`, that of the derivative in `runs/dfe6.rst`, the power
work in `runs/power.rst` and `runs/lockstep.rst`, the hold and scan work in
`runs/hold_scan.rst`, the test hand-off in `runs/test_handoff.rst`, and
the hand-off views and their checks in `doc/integration.rst`.

## Closed and open

Closed in release 1.8: the compact derivative `dfe_c` on 85% of the die of
`dfe`, built from revision 1's patched copy and its description, with its
band budgeted before placement, the slice script refusing a slot in the
ring patch or a macro halo, a second floorplan (registers on every other
row) after the first overflowed beside the columns, SIGNOFF PASS and every
own check at 73.2% after routing, views named `dfe_c` read back with its
wrapper, and the four-copy trial and its checks; the landing check holds
its placed layout to the patched copy's synthesized netlist and refuses
revision 0's; design review cases C1 to C4 (`runs/compact.rst`).
Closed in release 1.7: revision 1 of all three macros, made on the
released layouts by spare cells and metal alone with the change's nets
found in each netlist by simulation, routed with every other net held and
spliced back, signed off with a `[frozen]` table, handed off and checked
in the four-copy trial; its patch of the RTL, model and testbench with the
`clipped` tests and two checks for earlier mutant survivors; the own
checks on each revision's layout; and design review cases E1 to E5
(`runs/revision1.rst`, `runs/revision1_bench.rst`). The lvs runs behind the
'tool:' item below were repeated with no sign-off run of the copy's GDS in
the build folder, and still passed (`runs/phy_trial.rst`). Closed in
release 1.6: the four-copy trial top of each macro with fill in
its route stage, streamed to GDS with the delivered GDS of the copy, and
passing sign-off's placement, macros, grid, routing, drc and lvs (antenna
N/A), with the copy's own drc and lvs taken from its macro's earlier run
and held to the copy's GDS by `make check-copy-report`; the
trial's timing and drop equal on the filled layout; the specification's
scan section no longer claims stuck-at coverage; and design review cases
I1 to I5 (`runs/phy_trial.rst`). Closed in release 1.5: a STIL description of the scan chains and the test
protocol in every macro's views, read back through the delivered netlist;
the protocol in the specification, with the four-copy trial's tester and
the shift test following it and `scan_en`'s settling in the timing record;
a pattern test of each delivered netlist against the RTL; and design
review cases T1 to T5 (`runs/test_handoff.rst`). Closed in release 1.4: hold buffers under the release 1.2 count in all
three macros, by the chains restitched after the tree and hold repair at
the ends that miss its margin, with the input ports held 10 ps over it for
the four-copy trial (`runs/hold_scan.rst`); the timing exceptions traced
endpoint by endpoint, with the reasons of the reset bound reworded
(`runs/timing_record.rst`, section Timing exceptions); a unit test that
counts the tap-copy gates' edges; sign-off's DRC and LVS on the delivered
GDS of `dfe6`; and design review cases H1 to H5. Closed in release 1.3: full-load power 18 to 20% lower in all three
macros by leaf clock gates, each macro re-closed and signed off on its
frozen outline (`runs/power.rst`), the lockstep run of the gated RTL against
release 1.2 (`runs/lockstep.rst`), and design review cases P1 to P4. Closed
in release 1.2: the six-region derivative `dfe6`, closed at 941 ps
by the flow's own repair without SLVT cells or ECO, signed off and handed
off with every view renamed `dfe6` (`runs/dfe6.rst`); its slice columns
(`runs/route_congestion_dfe6.rst`), its bench time and the bench tests that
killed the surviving mutants of `dfe_1200` and `dfe6` (`runs/bench_dfe6.rst`),
and the loop sweep at six regions (`runs/loop_sweep.rst`). Closed in
release 1.1: the 1.2 GHz grade (`runs/grade_1200.rst`). Closed in release
1.0, each with its run: the reproduced sign-off from a fresh clone and the
release bars (`runs/release.rst`), the routing reserve at the lane slice
columns (`runs/route_congestion.rst`), the loop margin at every delay from
72 to 1,500 (`runs/loop_sweep.rst`), the timing record
(`runs/timing_record.rst`), the spare cells (`doc/floorplan.rst`), the
hand-off views read back (`doc/integration.rst`), the four-copy trial and the
shared IR budget (`runs/phy_trial.rst`).

Open, and stated where they apply:

- Tracker moves to D - 1 at full rate leave the window buffer one read
  behind until a bubble, so the equalizer must leave `eq_valid` low at least
  once in every 128 cycles (`doc/interface.rst`, design review R15). The
  measured tolerance is 268 cycles at four regions and 396 at six. Beyond
  that rule the region test and the bench keep failing cases as listed
  misses.
- Timing through the SRAMs, their power and the IR drop rest on the SRAM's
  typical-only view and on 3 mW per SRAM, so they are estimates.
- The reset pins pass the crossing check on their written reason; their
  synchronizers are tested by the reset runs and the four-state reset check.
- Equivalence is proved with `scan_en` at 0. The chains are covered by the
  scan shift simulation and by the pattern test, which loads, captures and
  unloads random patterns with slow capture.
- The DRC deck samples some of the windows of the die (36 of 176 for `dfe`,
  50 of 247 for `dfe6`).
- The timing models' clock-to-output arcs carry no derate; the top applies
  the 5% cell derates.
- With a core clock slower than about 1.7 ns a ring access can find the
  handshake busy and is dropped; above 2.5 ring periods a ring reset can
  spoil the next read (seen in the ring's unit test at 60 ns).
- The PHY trial tops pass sign-off's layout and deck checks but are not
  signed off: their timing and drop are the trial's own, their drc samples
  211 of 1,053 windows (282 of 1,410 for `dfe6`), and the stand-ins of the
  equalizer and decoder are blockages, not layouts. The top drop meets its
  share only with bumps at a 50 um pitch or less; the `dfe6` trial leaves
  the least margin (0.75% of 1.0% on VSS).
- tool: on ASAP7 sign-off's lvs passes the trial top's copies without the
  copy's earlier drc and lvs run, and with the report of another GDS, so
  it does not show that the copy's own decks passed. `make
  check-copy-report` stands in (the report names the copy's GDS by
  SHA-256, with drc and lvs passed), and `make phy-signoff` runs it first.
  There is no pending row, since nothing fails under the check and the
  top is not a level of the design.
- The renamed views of `dfe6` pass sign-off's DRC and LVS through a design
  description of their own (`design_dfe6_views.json`, top `dfe6`, no
  bench); every other check of sign-off judges the derivative under its
  build name `dfe`.
- `dfe_c`'s four-copy trial holds at `scan_in` in func by +2.0 ps, the
  smallest margin of any trial (+4.5 ps with `dfe` revision 1), traced
  only as far as the copy's earliest register, which the trial clocks the
  tester with, lying 7.7 ps ahead of its mean arrival at FF. Its top drop on VDD rises to 0.74% of the 1.0% share.
  It has 1,504 hold buffers against 1,330 in `dfe`. A run of the
  equivalence checker on revision 0's netlist against `dfe_c`'s RTL gave
  no answer in 8.5 minutes, so the refused case of a `dfe_c` of revision 0
  rests on sign-off's equivalence check against the copy's synthesized
  netlist (`runs/compact.rst`).
- The testbench's own misses are listed in `tb/README.rst`, and those of
  revision 1's bench in `runs/revision1_bench.rst` (`clipped` is checked
  only while the core is quiet, and not where a bubble leaves the group of
  a clear open).
- Revision 1 routes each touched net again whole, clock leaves included,
  since joining a new sink by a branch from an old sink left router
  markers. In `dfe6` six clock leaves and four scan nets of the chain links
  reached M6, which they lose, and the worst hold at FF fell from +6.73 to
  +5.52 ps on a lane whose leaf was routed again; in the four-copy trials
  on revision 1's views the hold at `scan_in` fell from +5.8 to +4.5 ps
  (`dfe`), +8.9 to +8.1 ps and +3.9 to +2.7 ps (`dfe6`). One spare AO221 of `dfe`
  (`spare_ring_0_6`) is left free because its pins could not all be
  reached past the held wiring (`eco/spares_avoid.tsv`).
- At a clock 5% faster than either grade of `dfe` the LMS accumulators,
  region sums and SRAM addresses fail by up to 19.1 ps (1.0625 GHz) and
  17.0 ps (1.2 GHz) in the timing records, with no SLVT cell yet in use.
- Of the power work, power recovery on the global routes changed no cell
  and a clock tree with larger clusters overflowed at global route
  (`runs/power.rst`); neither was kept. Of the hold work, taking a late leaf
  gate's clock one level higher overshot and was not kept, no other tree
  option was tried, and the skew of the tree is that of release 1.3
  (`runs/hold_scan.rst`). The derivative pads its eq inputs for 15 ps more
  hold than the other input ports.
- Sign-off's mutants run the locked bench only, so four survivors of its
  draws are caught by tests beside the bench and still count there: the
  write group's reset value (`tests/unit/dfe_core_tests.sh`, the ring node's test), the
  tracker's inverted reset term (the tracker's test), the stuck bit of a
  tap magnitude (the region's test), and the region's reset term of the
  tap-copy gates stuck at 1, which changes no output and fails the region's
  test by its count of gated edges (`make region-gate-case` shows it).
- Stuck-at coverage has no figure, since no test pattern generator is
  installed, and at-speed capture from the functional clock is out of
  scope. The pattern test masks the window buffer flops, which capture SRAM
  read data, so the logic between the SRAMs and those flops is not seen,
  and it finds that masked set in the netlist under test. The order of the
  flops along each chain follows the clock tree, so a test program must
  take the STIL file of the release it tests.

## Building and testing

The test command, which the landing check runs, is:

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants, then revision 1's testbench on the patched
RTL with every run of its design description but `history` (`make
eco1-bench`; `make eco1-bench-case` shows it failing on a copy whose RTL
clears `clipped` on any write), the flow from synthesis through placement,
the equivalence check of the placed netlist against the RTL, the early
sign-off on the placed layout, and the floorplan and slice rules with their
bad cases; then it synthesizes and places the 1.2 GHz grade and runs its
early sign-off, and does the same for the six-region derivative with its
floorplan and slice rules, and it runs the early sign-off of each revision
1 level on its patched RTL's synthesized netlist. After the bad floorplan cases it writes the scan
description of the placed `dfe` layout, reads it back through the placed
netlist and runs the pattern test there with 128 patterns and its bad case
(`make check-patterns-placed`). `make signoff` builds the layout to GDS from a clean checkout,
runs the whole sign-off and then the own checks (`make checks`). `make
release` writes the GDS, LEF, Liberty at SS and FF, netlist, SPEF per corner,
SDC per mode, the STIL description of the scan chains and test protocol, the
slice script with its slots, the spare cell report and the
idle and full-load power reports to `build/handoff/` and reads each back
(`make check-handoff`, the STIL file traced through the delivered netlist
cell by cell). It then runs the pattern test in full on the delivered
netlist (`make check-patterns`, 256 random patterns loaded, captured and
unloaded with the protocol's timing, each response compared with that of the
RTL loaded by the STIL file's register names) and its bad case. Last it
runs `make phy-trial`, which places four copies in a trial PHY top from
those views, routes it with fill, times it by hop, analyses its drop and
streams it to GDS, and `make phy-signoff`, which runs sign-off's
placement, macros, grid, routing, antenna, drc and lvs on that top with
`signoff/phy_trial.toml` (for `dfe6` after `make signoff-delivered`, whose
report holds the copy's own drc and lvs). `make signoff` keeps its report
apart for the top's checks (`make signoff-keep`). Outside the landing check, `make lockstep` runs the
bench on the RTL and on the RTL of release 1.2 side by side and compares
every output, and `make power-breakdown` splits the full-load power of the
last `make check-idle-power` by unit, register group and clock gate. `make
hold-report` sorts the hold buffers of the routed layout by the pin they
protect and the clock branches they join, `make exception-table` lists the
endpoints of every timing exception, `make signoff-delivered MACRO=dfe6`
runs sign-off's DRC and LVS on the delivered views named `dfe6`, and `make
region-gate-case` shows the region's unit test failing on a tap-copy gate
held open. Each of these targets takes `GRADE=1200` for the
1.2 GHz grade, which builds in `build/dfe_1200/` and signs off with
`signoff/dfe_1200.toml`, or `MACRO=dfe6` for the derivative, which builds
in `build/dfe6/`, signs off with `signoff/dfe6.toml` and writes its views
named `dfe6` with the RTL wrapper `phy/dfe6.sv`, or `MACRO=dfe_c` for the
compact derivative, which first makes revision 1's patched copy, builds
from it in `build/dfe_c/`, signs off with `signoff/dfe_c.toml` and writes
its views named `dfe_c` with the wrapper `phy/dfe_c.sv`; `SIGNOFF_JOBS`
sets the cores of a sign-off run so that configurations can run side by
side.

Revision 1 (specification, section Revision 1) is built in `eco1/` of each
build folder from revision 0's final database. `make eco1` makes its layout,
`make signoff-eco1` signs it off, keeps its report and runs the own checks
(`make signoff` runs it after revision 0's sign-off), `make eco1-record`
compares its wiring with revision 0's and draws the changed nets,
and `make release-eco1` does what `make release` does on revision 1's own
files: its final layout, the patched copy's RTL, model, testbench and
wrapper, and its kept report (for `dfe6`, the drc and lvs of its delivered
views). The views go to `eco1/handoff/`, and the release then holds the
revision 1 LEF to revision 0's pin by pin, with its outline and
obstructions, since the change moves no pin or obstruction. Only the
writer's comment line and the order of the pins may differ.

The project needs the machine's `signoff` command (the sign-off; only its
SIGNOFF PASS counts), the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, and the open tools Verilator,
Yosys, OpenROAD and KLayout. The flow uses only the ASAP7 kit. `build/` is
best made a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, floorplan and integration notes |
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural model of the SRAM macro |
| `tb/` | the top-level testbench and its reference model |
| `tests/` | unit tests, scan test, and the bad cases of the own checks |
| `constraints/` | SDC by mode |
| `tools/` | synthesis script and the tool-specific make rules |
| `flow/` | the layout stages, one Tcl script each, and the GDS stream |
| `scripts/` | own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration and locked limits, and the unlocked configuration of the trial top `phy_trial` |
| `phy/` | the four-copy PHY placement trial built from the hand-off views, its GDS stream and picture, and the RTL wrappers `dfe6` and `dfe_c` delivered with the derivatives' views |
| `runs/` | table of the runs, records of those that decided something, the sign-off record |
