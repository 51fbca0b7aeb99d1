# Plasencia-DFE

Plasencia-DFE is the decision-feedback reflection canceller of one port of a
four-port 10GBASE-T1 automotive PHY. Each cycle of a 1.0625 GHz clock (1.2 GHz in the faster grade) it
takes six soft samples from the equalizer, subtracts the echoes of earlier
decisions in four reflection regions (eight taps each, at delays of 72 to
1,500 symbols, with the history in one 128x64 SRAM per region), slices the
corrected samples to PAM4 decisions, adapts its taps by sign-sign LMS and
moves each region's window with a time-shared tracker. It is built as one
flat ASAP7 macro of 153.36 x 102.6 um. Configuration and tap read-back
travel on a daisy-chained register ring at 100 MHz.

![Layout of the dfe macro, 153.36 x 102.6 um: standard cells coloured by unit, four SRAMs in the corners, six lanes of register columns across the middle, the ring node patch above the die centre and the root clock gate cluster at the centre](doc/layout.png)

*Layout 9, drawn by `make layout-picture` from the final DEF. Regions 0 to 3
in blue, teal, violet and green, lanes in orange, input stage red, output
stage pink, tracker yellow, ring node cyan, clock tree white; SRAMs outlined,
routing left out (`doc/floorplan.rst`).*

**Status: release 1.1, both speed grades signed off.** The macro comes in a
1.0625 GHz grade (`dfe`, core clock 941 ps) and a 1.2 GHz grade (`dfe_1200`,
833 ps) of the same RTL, outline and pins (`doc/spec.rst`, section Speed
grades). In a fresh clone of commit f2530a4, `make signoff` and `make signoff
GRADE=1200` each rebuilt their layout to GDS, gave SIGNOFF PASS and passed
every own check; `signoff run --release` on both configurations gave SIGNOFF
PASS with nothing open, and `make release` and `make phy-trial` passed for
both (`runs/release.rst`, `doc/release.rst`). The picture of the 1.2 GHz
layout is `doc/layout_1200.png`.

## Targets and results

Figures are from the runs of release 1.1 (`runs/release.rst`): layout 9 for
1.0625 GHz and layout 1200-2 for 1.2 GHz, with the RTL frozen at commit
34c8cd7. `dfe` is one flat level, so each sign-off run is also the flat
timing of the whole design. Figures that rest on the SRAM's typical-only
timing view or on its stated 3 mW are estimates.

| Target | Limit | 1.0625 GHz, layout 9 | 1.2 GHz, layout 1200-2 | Checked by |
|---|---|---|---|---|
| Setup at the grade's core clock, SS 0.63 V 100 C, 5% OCV | no negative slack at 941 / 833 ps | +57.4 ps (func), +192.3 ps (shift) | +31.9 ps (func), +196.8 ps (shift) | sign-off `slack` |
| Hold, FF, both modes | no negative slack | +8.9 ps | +8.9 ps | sign-off `slack` |
| Ring clock 100 MHz, scan shift 100 MHz | both modes timed | met | met | sign-off `slack` |
| Uncertainty 28 ps setup, 8 ps hold; port budgets west 375 ps, east 425 ps, north 5 ns | as specified | held | held | sign-off `sdc`, `slack` |
| Decisions delivered (15 of 17 valid cycles) | at least 5,625 per us | 5,626.1 | 6,355.5 | sign-off `goals`, bench run `test=workload` |
| Cells | about 50,000 (ceiling 100,000) | 44,874 synthesized, 52,276 placed with 396 spare cells | 48,051 synthesized, 56,131 placed with 396 spare cells | sign-off `size`, `placement` |
| Outline | 1.5:1 at 54% starting utilization, fixed at RTL freeze; die at most 15,735 um2, aspect 1.45 to 1.55 | 153.36 x 102.6 um (15,734.7 um2, aspect 1.495), 54.0% | the same | sign-off `goals`, `make check-floorplan` |
| Utilization after routing | | 63.7% | 66.0% | `make check-utilization` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply pins on M8, M9 left to the top's straps | the same | sign-off `routing` |
| Global route | no overflow | 0 tracks with 25% of M2 and 20% of M3 kept for pin access | 0 tracks, same reserve | routing stage |
| Static IR drop, 3 mW per SRAM | 2% per rail in all; macro share 1.0% | 0.57% VDD, 0.64% VSS (estimate) | 0.59% VDD, 0.66% VSS (estimate) | sign-off `ir` |
| Four-copy top drop, 50 um bumps | top share 1.0% | 0.49% VDD, 0.68% VSS | 0.56% VDD, 0.79% VSS | `make phy-trial` |
| SLVT share | at most 28% of cells | 0.0% | 0.0% | `make check-vt-share` |
| Low-power idle against full load, TT | at most 15% | 2.3% | 2.2% | `make check-idle-power` |
| Bit slices | every lane register within 2 um of its slot | worst 0.000 um of 918 | worst 0.000 um of 918 | `make check-slices-routed` |
| Scan | nine chains, every flop | 9 chains shift, 7,917 flops (66 spare flops tied off) | the same | `make check-scan` |
| Reset from unknown state | no unknown control output | none | none | `make check-reset-x` |
| Clock skew and insertion (mean) | | 10.4 ps and 209.5 ps at SS, 7.1 ps and 122.8 ps at FF | 12.0 ps and 207.2 ps at SS, 14.4 ps and 121.9 ps at FF | `make clock-report` |
| Root clock gate enables | close at full rate before the tree branches | +603.0 ps or more | +494.5 ps or more | `make timing-record` |
| Coverage | 90% of lines and branches | 99.5%, 99.4% | 99.5%, 99.4% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | 96.7% (one survivor, `tb/README.rst`), 100% | sign-off `mutants` |
| DRC, LVS | no marker beyond a stock block's | clean | clean | sign-off `drc`, `lvs` |
| Four copies in the PHY top | place, connect, route and time | placed R0 in a row, 0 overflow, 0 router violations, every class met at SS and FF | the same, top clock 833 ps | `make phy-trial` |

The RTL was frozen at commit 34c8cd7 with `NUM_REGIONS` = 4, and the outline
with it (`doc/spec.rst`, section RTL freeze). The runs are tabled in
`runs/runs.rst`, the worst paths are in `runs/timing_record.rst` and
`runs/timing_record_1200.rst`, the closure of the 1.2 GHz grade in
`runs/grade_1200.rst`, and the hand-off views and their checks in
`doc/integration.rst`.

## Closed and open

Closed in release 1.1: the 1.2 GHz grade, closed at 833 ps with
synthesis for its clock and the flow's own repair, without SLVT cells,
signed off and handed off beside the 1.0625 GHz grade
(`runs/grade_1200.rst`). Closed in release 1.0, each with its run: the
reproduced sign-off from a fresh clone and the release bars (`runs/release.rst`), the routing reserve at
the lane slice columns (`runs/route_congestion.rst`), the loop margin at
every delay from 72 to 1,500 (`runs/loop_sweep.rst`), the timing record
(`runs/timing_record.rst`), the spare cells (`doc/floorplan.rst`), the
hand-off views read back (`doc/integration.rst`), the four-copy trial and the
shared IR budget (`runs/phy_trial.rst`).

Open, and stated where they apply:

- Tracker moves to D - 1 at full rate leave the window buffer one read
  behind until a bubble, so the equalizer must leave `eq_valid` low at least
  once in every 128 cycles (`doc/interface.rst`, design review R15). Beyond
  that rule the region test and the bench keep failing cases as listed
  misses.
- Timing through the SRAMs, their power and the IR drop rest on the SRAM's
  typical-only view and on 3 mW per SRAM, so they are estimates.
- The reset pins pass the crossing check on their written reason; their
  synchronizers are tested by the reset runs and the four-state reset check.
- Equivalence is proved with `scan_en` at 0; shift mode is covered by the
  scan shift simulation, which shifts and does not capture.
- The DRC deck samples 36 of the 176 windows of the die.
- The timing models' clock-to-output arcs carry no derate; the top applies
  the 5% cell derates.
- With a core clock slower than about 1.7 ns a ring access can find the
  handshake busy and is dropped; above 2.5 ring periods a ring reset can
  spoil the next read (seen in the ring's unit test at 60 ns).
- The PHY trial ran no DRC or LVS on its top, and its top drop meets its
  share only with bumps at a 50 um pitch or less.
- The testbench's own misses are listed in `tb/README.rst`, among them the
  one mutant of the 1.2 GHz grade's draw that the bench, kept as released,
  does not catch.
- At a clock 5% faster than either grade the region sums, LMS accumulators
  and SRAM addresses fail by up to 16 ps (1.2 GHz) and 2 ps (1.0625 GHz)
  in the timing records, with no SLVT cell yet in use.

## Building and testing

The test command, which the landing check runs, is:

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants, the flow from synthesis through placement,
the equivalence check of the placed netlist against the RTL, the early
sign-off on the placed layout, and the floorplan and slice rules with their
bad cases, and then synthesizes and places the 1.2 GHz grade and runs its
early sign-off. `make signoff` builds the layout to GDS from a clean checkout,
runs the whole sign-off and then the own checks (`make checks`). `make
release` writes the GDS, LEF, Liberty at SS and FF, netlist, SPEF per corner,
SDC per mode, the slice script with its slots, the spare cell report and the
idle and full-load power reports to `build/handoff/` and reads each back
(`make check-handoff`). `make phy-trial` places four copies in a trial PHY
top from those views. Each of these targets takes `GRADE=1200` for the
1.2 GHz grade, which builds in `build/dfe_1200/` and signs off with
`signoff/dfe_1200.toml`; `SIGNOFF_JOBS` sets the cores of a sign-off run so
that both grades can run side by side.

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
| `signoff/` | sign-off configuration and locked limits |
| `phy/` | the four-copy PHY placement trial built from the hand-off views |
| `runs/` | table of the runs, records of those that decided something, the sign-off record |
