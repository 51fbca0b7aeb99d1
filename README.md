# Plasencia-DFE

Plasencia-DFE is the decision-feedback reflection canceller of one port of a
four-port 10GBASE-T1 automotive PHY. Each cycle of a 1.0625 GHz clock it
takes six soft samples from the equalizer, subtracts the echoes of earlier
decisions in four reflection regions (eight taps each, at delays of 72 to
1,500 symbols, with the history in one 128x64 SRAM per region), slices the
corrected samples to PAM4 decisions, adapts its taps by sign-sign LMS and
moves each region's window with a time-shared tracker. It is built as one
flat ASAP7 macro. Configuration and tap read-back travel on a daisy-chained
register ring at 100 MHz.

![Layout](doc/layout.png)

**Status: not signed off.** The design is placed, routed and streamed; the
whole sign-off run and the RTL freeze are still open, and every miss is
listed in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 941 ps | placement WNS +39.2 ps | `make place`, CI run of commit 45da2ed |
| Decisions delivered (15 of 17 valid cycles) | at least 5,625 per us | 5,626.1 | `signoff run --only bench`, run `test=workload` |
| Cells | about 50,000 (ceiling 100,000) | 44,878 synthesized, 48,287 placed | `make synth`, `make place` |
| Regions | 4 to 8 | 4, nearest to 50,000 cells | `runs/synth_trial.rst` |
| Starting utilization | 54% | 54.0% | `make floorplan` |
| SLVT share | at most 28% of cells | 0% | `make place` |
| Static IR drop | 2% per rail | open | |
| Idle power against full load at TT | at most 15% | open | |
| Bit slices | every lane register within 2 um of its slot | 0 of 1,122 off, placed | `make check-slices` |
| Hold at FF, setup at SS, both modes | no negative slack | open | |

## Building and testing

The test command, which the landing check runs, is:

    make ci

It runs the sign-off command on the lock, the design description and the
testbench, the flow from synthesis through placement, the equivalence check
of the placed netlist against the RTL, the early sign-off on the placed
layout and the floorplan rules. `make signoff` runs the whole sign-off.

The project needs the machine's `signoff` command (the sign-off; only its
SIGNOFF PASS counts), the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, and the open tools Verilator,
Yosys, OpenROAD and KLayout. The flow uses only the ASAP7 kit.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, floorplan and integration notes |
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural model of the SRAM macro |
| `tb/` | the top-level testbench and its reference model |
| `tests/` | unit tests, scan and reset tests, and the check cases |
| `constraints/` | SDC by mode |
| `tools/` | synthesis script and the tool-specific make rules |
| `flow/` | the layout stages, one Tcl script each |
| `scripts/` | own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of the runs and records of those that decided something |
