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

![final layout, first full pass](runs/img/first-pass.png)

The design is not signed off. The first whole `make signoff` run (run record
"First full pass to GDS and sign-off", layout from commit 57e0272, sign-off
step at 546b451) took a clean checkout to GDS at the derived outline and ran
every sign-off check and the project's own scripts. Sign-off gave SIGNOFF
FAIL with 22 checks passing. The misses (setup and hold by up to 16.6 ps,
clock-pin and data slew, port-register skew, one router marker, the VSS drop
at the broadcast workload) all stand in `signoff/pending` with their figures,
and the run record gives their causes, most of them long clock leaf nets after
routing.

RTL freeze: the RTL is frozen at commit 37c334d. A later RTL change needs a
reason from a report, a review finding or a failing test, and is listed in
the specification's section RTL freeze.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| broadcast throughput | 1,000 beats per 1,000 cycles | 1,000 | first-pass, 546b451 |
| uncontended latency | at most 8 cycles | 6 | first-pass, 546b451 |
| full rate after staggered credit stalls | 1,000 | 1,000 | first-pass, 546b451 |
| synthesized cells | about 50,000 | 57,959 | first-pass, 546b451 |
| outline | aspect ratio at most 1.2 at 53% | 220 x 187.92 um die, core 1.17, 53.0% at placement | first-pass, 57e0272 |
| utilization of the core less the keep-out, final | 53% (window 50% to 60%) | 54.9% | first-pass, `make check-final` |
| setup WNS at SS, func / shift | 0 | -16.6 ps (open) / +820.3 ps | first-pass, sign-off slack |
| hold WNS, func / shift | 0 | -8.1 ps at FF (open) / -5.7 ps at FF (open) | first-pass, sign-off slack |
| core group latencies matched | within 20 ps at SS and FF | 13.9 / 3.5 ps after the tree, 51.5 / 33.2 ps after routing (open) | first-pass |
| port registers against the mean | within 47.1 ps | 78.7 ps at SS, 18 of 2,104 over (open) | first-pass, sign-off clocks |
| clock-pin slew at TT | at most 60 ps | 241.8 ps, 196 pins over (open) | first-pass, sign-off clocks |
| scan chains | 32, lengths within 1%, lockup latches | 32 of 302 to 303 flops (0.33%), 2 lockup latches | first-pass, `make check-final` |
| staggered shift simulation | passes on the final netlist | 32 of 32 chains, first edge on group 0 only, no edge on two groups | first-pass, `make scan-sim` |
| SLVT share | at most 28% of cells | 5.1% of 67,274 | first-pass, `make check-final` |
| hold-buffer area | under 8% of cell area | 4.24% (4,886 buffers) | first-pass, `make check-final` |
| static drop, broadcast workload | at most 2.4% | VDD 2.29%, VSS 3.146% (open), at 94.5 mW | first-pass, sign-off ir |
| static drop, shift | at most 2.4% | 1.37% at 38.7 mW | first-pass, shift variant |
| routing and DRC | no marker | 1 router marker (open), DRC no marker beyond the stock ones, LVS clean | first-pass, sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 20 of 30 (open), 16 of 20 | first-pass, sign-off mutants |
| line and branch coverage | 90% | 99.7% and 99.1%, no exclusions | first-pass, sign-off coverage |

The run records in `runs/` give the reports behind each figure.

## What is closed and what is open

Closed: the specification, interface manual and review table (`doc/`), the
Murphi protocol models (`make model`), the RTL (`rtl/`, frozen at commit
37c334d), the self-checking testbench with its reference model (`tb/`), the
four-state reset simulation (`make xcheck`), the constraints of both modes
(`constraints/`), and the flow from synthesis to GDS (`flow/`, `mk/flow.mk`)
with the die outline derived from the measured cell area. The staggered scan
shift simulation, the shift-mode drop, the Vt mix, the hold-buffer area and
the floorplan and scan targets pass on the final layout.

Open: every item in `signoff/pending` with its figure, which are the timing,
slew and clock misses after routing, one router marker between the
descriptor macros, the VSS drop at the broadcast workload, the mutant score,
and the locked cell count. The next steps are in the run record. No ECO stage
exists yet, and hand-off views other than the GDS, netlist, constraints and
chain description (an abstract) are not built.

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
| `make check-clock-slew`, `make check-clock-slew-bad` | slew at every pin that a clock reaches on the final layout, each mode at SS, TT and FF in a session of its own, against the SDC's clock-path limit of 60 ps, and a 20 ps limit and a missing limit caught |

Other targets: `make handoff` builds the hand-off views (GDS, netlist, LEF
abstract, Liberty of func at SS and FF, SPEF, SDC of both modes, chain
description, manifest) into `build/handoff` and reads each one back
(`make handoff-check`, and `make handoff-check-bad` on damaged copies);
`make images` draws the unit-coloured layout, the clock tree and the drop map
of a routed database; `make line-check-bad` shows the bench's occupancy
assertion failing on two injected faults; `python3 flow/drop_estimate.py`
is the supply mesh's drop estimate. The flow writes the chain description to
`build/flow/results/asap7/trowel_mrb/base/scan_chains.txt`.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. It also needs OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, jq, rumur (the Murphi model
checker, for `make model` only), and Python 3 with matplotlib (`make images`)
and scipy (the drop estimate). `.ci/run` installs the Debian packages that
are missing.
