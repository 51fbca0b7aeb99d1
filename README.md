# Plasencia-DFE

Plasencia-DFE is the decision-feedback reflection canceller of one port of a four-port 10GBASE-T1
automotive PHY. Each core clock cycle it takes six soft samples from the equalizer, subtracts the
echoes of earlier decisions that fall in its reflection regions (eight taps each, at delays of 72 to
1,500 symbols, with the history in one 128x64 SRAM per region), slices the corrected samples to PAM4
decisions, adapts its taps by sign-sign LMS and moves each window with a time-shared tracker.
Configuration and tap read-back travel on a daisy-chained register ring at 100 MHz.

It is built from one RTL as four flat ASAP7 macros: `dfe` (four regions, 1.0625 GHz), its 1.2 GHz
grade `dfe_1200`, the six-region derivative `dfe6`, and the compact derivative `dfe_c` (four
regions, 1.0625 GHz, revision 1 only, on 85% of the die of `dfe`).

![Layout of dfe, 153.36 x 102.6 um: four SRAMs in the corners, six lanes of register columns across the middle band, the ring node above the die centre](doc/layout.png)

*Layout 19 of `dfe` (`make layout-picture`): regions blue, teal, violet and green, lanes orange,
input stage red, output stage pink, tracker yellow, ring node cyan, clock tree white, routing left
out. The other macros are in `doc/layout_1200.png`, `doc/layout_dfe6.png`, `doc/layout_dfe_c.png`.*

## Status

Release 1.9 is in progress. The ring reset and tracker read-back mend (`runs/ring_reset.rst`) is in
the RTL of every level, and all seven levels were laid out again from commit a6ebc53 on their frozen
outlines, floorplans and flows, `dfe6` and `dfe_c` with more hold at their input ports for the PHY
trial. Each level gives SIGNOFF PASS with every own check passed: `dfe` and `dfe_1200` in both
revisions, `dfe6` and `dfe_c` under `--release`, and `dfe6_eco1` in the run that renewed its sign-off
record (`--record`, where the record check does not apply). No item is pending, so there is
no `signoff/pending`. The stuck-at grade and pattern files of release 1.9 were made on release 1.8's
netlists and are not yet repeated on these layouts. Release 1.8 stays buildable from 4af9155.

| Level | Macro and revision | Layout | Checks passed (`runs/release.rst`) |
|---|---|---|---|
| `dfe`, `dfe_1200`, `dfe6` | revision 0 | 19, 1200-10, dfe6-15 | 29 each |
| `dfe_eco1`, `dfe_1200_eco1`, `dfe6_eco1` | revision 1, metal-only change on revision 0 | 19-r1, 1200-10-r1, dfe6-15-r1 | 30, 30, 29 (`frozen` among them; record renewed for `dfe6_eco1`) |
| `dfe_c` | revision 1 in the RTL | c-4 | 29 |

## Targets and results

Figures of `dfe`, `dfe_1200` and `dfe6` are revision 0's, and those of `dfe_c` are layout c-4's, all
from the sign-off runs and own checks of `runs/release.rst` (section Release 1.9). Figures that rest on
the SRAM's typical-only view or its stated 3 mW are estimates. Later goals (hold buffers, full-load
power, scan description, pattern test, clock skew and insertion, `scan_en` settling, clock gate
enables) are tabled in `doc/release.rst` on the layouts that set them.

| Target | Limit | `dfe` | `dfe_1200` | `dfe6` | `dfe_c` | Checked by |
|---|---|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV), func | no negative slack at 941 ps (833 ps for `dfe_1200`) | +32.3 ps | +27.8 ps | +30.4 ps | +34.7 ps | sign-off `slack` |
| Setup at SS, shift (scan at 100 MHz) | no negative slack | +220.2 ps | +183.3 ps | +274.1 ps | +213.7 ps | sign-off `slack` |
| Hold at FF, func and shift | no negative slack | +7.3 ps | +7.5 ps | +6.9 ps | +7.5 ps | sign-off `slack` |
| Ring clock | 100 MHz, asynchronous to the core | met, crossings passed | the same | the same | the same | sign-off `slack`, `crossings` |
| Uncertainty, port budgets | 28 ps setup, 8 ps hold; west 375 ps, east 425 ps, north 5 ns | held in both modes | the same | the same | the same | sign-off `sdc`, `clocks`, `slack` |
| Cells, synthesized and placed | about 50,000 (ceiling 100,000; 132,000 for `dfe6`) | 43,223; 49,737 | 45,225; 53,003 | 63,664; 72,635 | 43,146; 49,361 | sign-off `size`, `placement` |
| SRAMs | one 128x64 per region | 4 | 4 | 6 | 4 | sign-off `macros` |
| Outline | 1.5:1 at 54%, fixed at RTL freeze (`dfe_c`: 85% of `dfe`'s die) | 153.36 x 102.6 um, 53.95% | the same die | 185.328 x 123.66 um, 53.98% | 141.696 x 94.5 um, 62.7% | sign-off `goals`, `make check-floorplan` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply pins on M8, M9 left to the top's straps | the same | the same | the same | sign-off `routing` |
| Static IR drop, VDD and VSS (estimate) | 2% per rail, 1.0% for the macro | 0.57%, 0.64% | 0.59%, 0.66% | 0.57%, 0.65% | 0.57%, 0.62% | sign-off `ir` |
| SLVT share | at most 28% of cells | 0.0% | 0.0% | 0.0% | 0.0% | `make check-vt-share` |
| Low-power idle, TT | at most 15% of full load | 2.70% | 2.50% | 2.02% | 2.68% | `make check-idle-power` |
| Bit slices | within 2 um of the slot | 0.000 um (918) | 0.000 um (918) | 0.000 um (1,122) | 0.000 um (918) | `make check-slices-routed` |
| Throughput, 15 of 17 valid cycles | at least 5,625 decisions per us | 5,626.1 | 6,355.5 | 5,626.1 | 5,626.1 | sign-off `bench` (run `test=workload`), `goals` |
| Loop latency | decision to decision in 12 cycles, delays 72 to 1,500 | 11 cycles by design; every fixed delay in time | the same | the same, swept at six regions | the same region RTL, not swept again | `make loop-sweep` |
| Full scan, synchronous reset | nine chains with every flop; no unknown control output after reset | 7,924 flops, SCAN PASS; RESET PASS | the same | 11,274 flops, SCAN PASS; the same | 7,931 flops, SCAN PASS; the same | `make check-scan`, `make check-reset-x` |
| Four copies in the PHY top | placed, routed and timed; worst hold, top drop VDD and VSS | met; +4.1 ps at `scan_in`; 0.41%, 0.58% | +5.0 ps at `ring_in`; 0.51%, 0.68% | +6.0 ps at `scan_in`; 0.62%, 0.75% | +6.7 ps at `scan_in`; 0.74%, 0.62% | `make phy-trial` |
| Sign-off | SIGNOFF PASS | 29 passed | 29 passed | 29 passed | 29 passed | `make signoff` |
| Stuck-at coverage, flush and 1,024 weighted patterns, revision 1 | none set | not graded on these layouts; 85.65% (84.05 to 87.12) on release 1.8's | the same; 85.95% (84.36 to 87.40) | the same; 84.90% (83.26 to 86.40) | the same; 85.55% (83.94 to 87.02) | `make fault-grade`, 2,000 sampled faults, 95% interval |

Revision 1 of the three released macros changes these figures by more than rounding
(`runs/release.rst`). The other rows hold with revision 0's figures.

| Figure | `dfe_eco1` | `dfe_1200_eco1` | `dfe6_eco1` |
|---|---|---|---|
| Setup at SS, func and shift | +32.3 ps, +216.5 ps | +27.8 ps, +183.2 ps | +30.6 ps, +273.5 ps |
| Hold at FF; idle against full load | +7.2 ps; 2.71% | +7.4 ps; 2.51% | +7.2 ps; 2.02% |
| Cells synthesized; flops on the chains | 43,146; 7,931 | 45,336; 7,931 | 63,414; 11,281 |
| Spare cells used, nets rerouted | 28 of 396, 80 | 28 of 396, 79 | 26 of 492, 74 |

## Closed

| Release | Closed | Buildable from | Record |
|---|---|---|---|
| 1.8 | compact derivative `dfe_c` on 85% of the die of `dfe`; review cases C1 to C4 | 4af9155 | `runs/compact.rst` |
| 1.7 | revision 1 (`CORE_STATUS.clipped`, revision in `ID`) by spare cells and metal alone; E1 to E5 | e512e42 | `runs/revision1.rst` |
| 1.6 | four-copy trial top with fill, streamed to GDS, in sign-off's layout and deck checks; I1 to I5 | 3f66bea | `runs/phy_trial.rst` |
| 1.5 | STIL scan description and test protocol in the views, pattern test against the RTL; T1 to T5 | 7712e44 | `runs/test_handoff.rst` |
| 1.4 | hold buffers under release 1.2's count, timing exceptions traced by endpoint; H1 to H5 | 7efab47 | `runs/hold_scan.rst` |
| 1.3 | full-load power 18 to 20% lower by leaf clock gates, lockstep run against 1.2; P1 to P4 | 717f9e5 | `runs/power.rst` |
| 1.2 | six-region derivative `dfe6`, its slice columns and bench time; D1 to D3 | 710ce44 | `runs/dfe6.rst` |
| 1.1 | 1.2 GHz grade `dfe_1200` | f2530a4 | `runs/grade_1200.rst` |
| 1.0 | `dfe` signed off: routing reserve, loop margin, timing record, views, four-copy trial | 5871eda | `runs/release.rst` |

## Open

- `eq_valid` must be low at least once in every 128 cycles, since tracker moves to D - 1 at full
  rate need a bubble (`doc/interface.rst`, review R15). Cases beyond the rule stay as listed misses.
- Figures through the SRAMs (timing, power, IR drop) rest on a typical-only view, so they are estimates.
- Equivalence is proved with `scan_en` at 0, and the chains are covered by the shift and pattern tests.
- The reset pins pass the crossing check on their written reason. The DRC deck samples windows, 36
  of 176 for `dfe` and 50 of 247 for `dfe6` (`runs/release.rst`).
- The timing models' clock-to-output arcs carry no derate, so the top applies 5% (`doc/integration.rst`).
- With a core clock slower than about 1.7 ns a ring access can be dropped (`doc/interface.rst`). A ring
  reset is covered at any core period, since the core side finishes the handshake in flight and the
  ring side waits for it; the ring's unit test runs it up to a 1 us core clock (`runs/ring_reset.rst`).
- The PHY trial tops are checked, not signed off. Their timing and drop are the trial's own, drc
  samples windows, the stand-ins are blockages, and the drop needs bumps at 50 um or less.
- tool: on ASAP7 sign-off's lvs passes the trial top's copies without the copy's earlier drc and lvs
  run, and with the report of another GDS, so it does not show that the copy's own decks passed.
  `make check-copy-report` stands in (the report must name the copy's GDS by SHA-256, with drc and
  lvs passed), and `make phy-signoff` runs it first (`runs/phy_trial.rst`).
- The renamed views of `dfe6` and `dfe_c` pass sign-off's DRC and LVS through a design description
  of their own. Every other check judges them under the build name `dfe` (`doc/integration.rst`).
- `dfe_c` and `dfe6` hold their input ports 15 and 10 ps more than `dfe` at FF, since the four-copy
  trials of their first mended layouts missed hold at `scan_in` by 10.8 and 2.4 ps (`runs/runs.rst`).
- The refused case of a `dfe_c` of revision 0 rests on sign-off's equivalence check, since the
  equivalence checker gave no answer in 8.5 minutes (`runs/compact.rst`).
- Revision 1 reroutes each touched net whole, clock leaves included (`runs/revision1.rst`). One spare
  AO221 of `dfe` stays free through `eco/spares_avoid.tsv`, a pin access of release 1.7's layout.
- The testbench's misses are listed in `tb/README.rst` and `runs/revision1_bench.rst`. Four mutant
  survivors of the locked bench are caught only by the unit tests beside it: the write group's reset
  value, the tracker's gate reset term inverted, the ring reset term of the request's initialization
  and `cfg_valid` held after an access (`runs/ring_reset.rst`).
- No SLVT cell is used. On release 1.8's layouts, at a clock 5% faster, the two grades of `dfe` failed
  by up to 19.1 and 16.9 ps (`runs/timing_record.rst`, `runs/timing_record_1200.rst`).
- Power recovery on global routes, a tree with larger clusters and a higher leaf gate clock were
  tried and not kept. The tree's skew is release 1.3's (`runs/power.rst`, `runs/hold_scan.rst`).
- Stuck-at coverage, graded on release 1.8's netlists and not yet on these, is under 95%. Region
  accumulators, product selects, coefficient copy gates and faults behind the window buffer and SRAMs
  stay undetected, and more weights or an SRAM bypass in a later revision would raise it. Delay
  faults are not graded (`runs/fault_grade.rst`).

## Building and testing

The test command, which the landing check (`.ci/run`) runs, is `make ci`. It runs sign-off's lock,
design, bench, coverage and mutants, revision 1's bench, the flow through placement with equivalence
and early sign-off for every macro and revision, the floorplan, slice and scan rules, the pattern file
and a short fault grade of the placed netlist, with their bad cases (`doc/release.rst`, Make targets).

- `make signoff` builds a macro from a clean checkout to GDS, runs the whole sign-off and the own
  checks (`make checks`), then does the same for revision 1.
- `make release` writes and reads back the hand-off views in `build/handoff/`, runs the pattern
  test, writes and reads back the pattern file, the four-copy trial and the trial top's checks.
  `make release-eco1` does so for revision 1, and grades the patterns as `dfe_c`'s release does.
- `GRADE=1200` selects `dfe_1200`, and `MACRO=dfe6` or `MACRO=dfe_c` a derivative, each in its own
  folder under `build/`, which is best a link to a cache folder. `SIGNOFF_JOBS` sets a run's cores.

The project needs the machine's `signoff` command, which is the sign-off, and only its SIGNOFF PASS
signs a level off. It also needs the synthesis, place-and-route, simulation and equivalence tools of
`tools/README.rst`, and Verilator, Yosys, OpenROAD and KLayout. The flow uses only the ASAP7 kit.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, floorplan, integration notes and release notes |
| `rtl/`, `models/` | the RTL, one module per file, and the behavioural model of the SRAM macro |
| `tb/` | the top-level testbench and its reference model |
| `tests/` | unit tests, scan test, and the bad cases of the own checks |
| `constraints/` | SDC by mode |
| `eco/` | revision 1's patch of the RTL, model and testbench, and the spare cells left free |
| `tools/` | synthesis script and the tool-specific make rules |
| `flow/` | the layout stages, one Tcl script each, the revision 1 stage and the GDS stream |
| `scripts/` | own checks that the sign-off command does not make |
| `signoff/` | sign-off configurations and locked limits, and the unlocked configuration of the trial top |
| `phy/` | the four-copy PHY trial built from the hand-off views, and the RTL wrappers `dfe6` and `dfe_c` |
| `runs/` | table of the runs, records of those that decided something, the sign-off record |
