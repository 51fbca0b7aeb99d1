# Plasencia-DFE

Plasencia-DFE is the decision-feedback reflection canceller of one port of a
four-port 10GBASE-T1 automotive PHY. Each cycle of a 1.0625 GHz clock it
takes six soft samples from the equalizer, subtracts the echoes of earlier
decisions in four reflection regions (eight taps each, at delays of 72 to
1,500 symbols, with the history in one 128x64 SRAM per region), slices the
corrected samples to PAM4 decisions, adapts its taps by sign-sign LMS and
moves each region's window with a time-shared tracker. It is built as one
flat ASAP7 macro of 153.36 x 102.6 um. Configuration and tap read-back
travel on a daisy-chained register ring at 100 MHz.

![Layout](doc/layout.png)

**Status: signed off.** The whole sign-off run gave SIGNOFF PASS on layout 8 with the testbench of commit 8a0008b (`runs/signoff_pass.rst`), and every own check passed on the same layout (`runs/checks.rst`).

## Targets and results

Figures are from the whole sign-off runs recorded in
`runs/signoff_second.rst` and `runs/signoff_pass.rst` (layout 8, RTL frozen
at commit 34c8cd7) and from
the own checks in `runs/checks.rst` on the same layout. `dfe` is one flat
level, so that run is also the flat timing of the whole design. Figures
that rest on the SRAM's typical-only timing view or on its stated 3 mW are
estimates.

| Target | Limit | Measured | Checked by |
|---|---|---|---|
| Setup, core clock 941 ps, SS 0.63 V 100 C, 5% OCV | no negative slack | +41.5 ps (func), +218.2 ps (shift) | sign-off `slack` |
| Hold, FF, both modes | no negative slack | +8.4 ps | sign-off `slack` |
| Ring clock 100 MHz, scan shift 100 MHz | both modes timed | met | sign-off `slack` |
| Uncertainty 28 ps setup, 8 ps hold; port budgets west 375 ps, east 425 ps, north 5 ns | as specified | held | sign-off `sdc` |
| Decisions delivered (15 of 17 valid cycles) | at least 5,625 per us | 5,626.1 | sign-off `goals`, bench run `test=workload` |
| Cells | about 50,000 (ceiling 100,000) | 44,874 synthesized, 50,999 placed | sign-off `size`, `placement` |
| Outline | 1.5:1 at 54% starting utilization, fixed at RTL freeze; die at most 15,735 um2, aspect 1.45 to 1.55 | 153.36 x 102.6 um (15,734.7 um2, aspect 1.495), 54.0% | sign-off `goals`, `make check-floorplan` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply pins on M8, M9 left to the top's straps | sign-off `routing` |
| Static IR drop, 3 mW per SRAM | 2% per rail | 0.66% (estimate) | sign-off `ir` |
| SLVT share | at most 28% of cells | 0.0% | `make check-vt-share` |
| Low-power idle against full load, TT | at most 15% | 2.31% | `make check-idle-power` |
| Bit slices | every lane register within 2 um of its slot | worst 0.000 um of 918 | `make check-slices-routed` |
| Scan | nine chains, every flop | 9 chains shift, 7,917 flops | `make check-scan` |
| Reset from unknown state | no unknown control output | none | `make check-reset-x` |
| Clock skew and insertion at SS | | 11.0 ps, 207.5 ps | `make clock-report` |
| Coverage | 90% of lines and branches | 99.5%, 99.4% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | sign-off `mutants` |
| DRC, LVS | no marker beyond a stock block's | clean | sign-off `drc`, `lvs` |

The RTL was frozen at commit 34c8cd7 with `NUM_REGIONS` = 4, and the outline
with it (`doc/spec.rst`, section RTL freeze). The runs are tabled in
`runs/runs.rst`.

## Known limits

- Signals route on M2 to M7; M1 is left to the cell pins.
- The global route reads zero overflow only with the router's capacity
  adjustment at 0. At 0.25 it showed 112 tracks over beside the lane slice
  columns, and detailed routing closed either way
  (`runs/route_congestion.rst`).
- Timing through the SRAMs, their power and the IR drop rest on the SRAM's
  typical-only view and on 3 mW per SRAM, so they are estimates.
- The reset pins pass the crossing check on their written reason; their
  synchronizers are tested by the reset runs and the four-state reset check.
- Equivalence is proved with `scan_en` at 0; shift mode is covered by the
  scan shift simulation, which shifts and does not capture.
- The DRC deck samples windows: three draws of 36 of the 176 windows found
  nothing beyond the rules that stock blocks break.
- With a core clock slower than about 1.7 ns a ring access can find the
  handshake busy and is dropped; above 2.5 ring periods a ring reset can
  spoil the next read (seen in the ring's unit test at 60 ns).
- For some delays the window buffer receives a row on the edge at which it
  is used, with no spare edge (the region's unit test asserts it in time).
- The testbench's own misses are listed in `tb/README.rst`.

## Building and testing

The test command, which the landing check runs, is:

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants, the flow from synthesis through placement,
the equivalence check of the placed netlist against the RTL, the early
sign-off on the placed layout, and the floorplan and slice rules with their
bad cases. `make signoff` builds the layout to GDS from a clean checkout,
runs the whole sign-off and then the own checks (`make checks`). `make
release` writes the GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC,
the slice script with its slots, and the idle and full-load power reports
to `build/handoff/`.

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
| `runs/` | table of the runs, records of those that decided something, the sign-off record |
