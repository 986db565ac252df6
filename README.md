# Trowel-MRB

Trowel-MRB is the multicast replication bridge of one compute die of a
five-die accelerator. It takes writes and snoops from the local
network-on-chip, stores each payload once in a banked SRAM buffer (four banks
of two 256x128 macros, two 256x64 descriptor macros), and sends a copy to every
die in the message's destination mask through four credit-based egress ports.
The four acknowledgment channels are merged into one completion per
transaction, and configuration and counters sit on an 8-bit register ring.
The block is implemented flat as `trowel_mrb` in ASAP7 at 1.0625 GHz with
OpenROAD-flow-scripts and the project's own Tcl hooks, with four staggered
scan shift groups.

![placed trial run](runs/img/trial-placed.png)

The design is not signed off. The layout has been taken through placement and
timing repair, and two trials have gone on through the clock tree, one of them
through global route with no overflow (runs/). Hold at the fast corner still
misses at the tree, and detailed routing, GDS and the full sign-off run are
open.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| broadcast throughput | 1,000 beats per 1,000 cycles | 1,000 | bench `+test=broadcast`, ab84903 |
| uncontended latency | at most 8 cycles | 6 | bench `+test=broadcast`, ab84903 |
| full rate after staggered credit stalls | 1,000 | 1,000 | bench `+test=stagger`, ab84903 |
| synthesized cells | about 50,000 | 57,969 at queue depth 32 | synth-64 and trial-place, 37c334d |
| placed setup WNS at SS, func | no worse than -47 ps | +4.5 ps | trial-place, 37c334d |
| placed setup WNS at SS, shift | no worse than -47 ps | +814.7 ps | trial-place, 37c334d |
| placed hold WNS | 0 | +0.6 ps | trial-place, 37c334d |
| utilization of the core less the keep-out | 53% | 54.2% at 220 x 184 um | trial-place, 37c334d |
| scan chains | 32, lengths within 1% | 32 of 302 to 303 flops (0.33%) | trial-place, 37c334d |
| SLVT share | at most 28% of cells | about 11% at synthesis | trial-place, 37c334d |
| mutants caught | 26 of 30, 14 of 20 in control | 20 of 30 (open), 15 of 20 | signoff mutants check, ab84903 |
| line and branch coverage | 90% | 99.7% and 99.1%, no exclusions | signoff coverage check, ab84903 |
| setup and hold at the clock tree, func | 0 | setup -17.1 ps at SS, hold -88.5 ps at FF | trial-cts-hold, b00eb14 |
| setup and hold after routing, IR drop, DRC, LVS | specification | not run | |

The run records in `runs/` give the reports behind each figure.

## What is closed and what is open

Closed: the specification, interface manual and review table (`doc/`), the
Murphi protocol models (`make model`), the full RTL (`rtl/`), the
self-checking testbench with its reference model (`tb/`), the four-state
reset simulation (`make xcheck`), the constraints of both modes
(`constraints/`), and the flow through synthesis, floorplan, power grid, scan
insertion, placement and timing repair (`flow/`, `make place`), held to the
floorplan and scan targets by `make check-floorplan`.

Open: every item in `signoff/pending` with its figure, the clock tree,
routing, GDS and hand-off views, the scan shift simulation on the final
netlist, power and IR drop in both modes, and the RTL freeze with the die
outline derived from the measured cell area.

## Tests

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/trowel_mrb.toml --only lock,design,bench,coverage,mutants`,
the four-state reset simulation, the flow through placement (which fails on an
unconstrained endpoint, an unmatched constraint, an illegal macro or a floating
supply), the floorplan and scan check with its bad-input counterpart, and
`signoff run --early` on the placed database. Other targets: `make bench`,
`make model` (outside CI), `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make final`, `make gds`.

`make signoff` rebuilds everything from synthesis to GDS and then runs, each
whatever the one before gave:

| step | what it judges |
|---|---|
| `signoff run signoff/trowel_mrb.toml` | every sign-off check, both modes, SS and FF |
| `signoff run signoff/trowel_mrb_shift.toml --only power,ir` | power and static drop on the shift run's activity |
| `make scan-sim`, `make scan-sim-bad` | staggered shift through all 32 chains of the final netlist (Icarus), and three planted faults caught |
| `make check-final`, `make check-final-bad` | utilization, keep-out, pins, macros, routing layers and chains on the final layout, SLVT share and hold-buffer area, and two planted faults caught |

The SDC sets no slew limit on clock paths, so the clock-pin slew has no own
script and is judged by the sign-off clock check alone. The flow writes the
chain description for hand-off to
`build/flow/results/asap7/trowel_mrb/base/scan_chains.txt`.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. It also needs OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, jq, and rumur (the Murphi model
checker, for `make model` only). `.ci/run` installs the Debian packages that
are missing.
