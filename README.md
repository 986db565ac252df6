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

![standard cells by unit, ECO layout of the run of commit 17969a4](runs/img/release-1.0-units.png)

This commit is Release 1.0. Its release run is one `make signoff` and one
`make handoff` from a clean checkout of it with an empty build folder, and
the verdict of `signoff run signoff/trowel_mrb.toml --release` on that run's
layout (run record "Release 1.0 run"). Its flow is that of commit 17969a4,
whose run of the same stages gave, on the ECO stage's layout, one output
setup endpoint at -2.0 ps at SS, one hold endpoint at -2.0 ps at FF in both
modes, port-register skew of 104.0 ps against 47.1 ps and clock-pin slew of
65.9 ps at TT on 12 pins; `signoff/pending` lists these with their causes
and attempts. The clock-path slew repair of commit 52fec3c, tried only to
global route, is not part of this release (run record "Clock-path slew
repair without chains"). The table below still gives run fp2 until the
release run's figures are recorded.

The design is not signed off. The latest layout, run fp2 (run record "Clock
tree for the routed result"), was built to GDS from the floorplan and supply
mesh of commit dd8db58 and the clock tree of commit 2fbe222, in stages in a
work folder rather than by one `make signoff` from a clean checkout, and
signed with `signoff run signoff/trowel_mrb.toml -D flow=build/fp2`. It gave
SIGNOFF FAIL with 21 checks passing. Against the first full pass (run
record "First full pass to GDS and sign-off"), the static drop now meets the
limit (VSS 1.49% from 3.146%), the router marker between the descriptor
macros is gone, register-to-register setup misses by 1.7 ps on one endpoint
(from 14.8 ps on 24) and SS and shift hold are met. Still open: the port
paths (output setup -52.3 ps, FF hold -13.4 ps), which came from a port-budget
reference pin that the global-route repair took from the tree stage and
which the flow now reads again after global routing (trial fp2g); the
clock-pin slew (221.9 ps at TT against 60 ps) on a few long clock wires,
for which a slew repair was added to the tree stage after fp2; 166 data pins over the
320 ps slew limit, for the ECO stage, which is not finished; group
latencies 21.9 ps apart against 20 ps; and the mutant score (22 of 30). Each
stands in `signoff/pending` with its figure and cause. The flow's settings
after fp2 (commits 178d0b6 and efc894b) have not yet been run to GDS.

RTL freeze: the RTL is frozen at commit 37c334d. A later RTL change needs a
reason from a report, a review finding or a failing test, and is listed in
the specification's section RTL freeze.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| broadcast throughput | 1,000 beats per 1,000 cycles | 1,000 | fp2 sign-off, bench |
| uncontended latency | at most 8 cycles | 6 | fp2 sign-off, bench |
| full rate after staggered credit stalls | 1,000 | 1,000 | fp2 sign-off, bench |
| synthesized cells | about 50,000 planned (the locked size setting is a ceiling of 100,000) | 57,959, 16% over the plan | fp2 sign-off, size |
| outline | aspect ratio at most 1.2 at 53%; die at most 41,343 um2 | 220 x 187.92 um die (41,342 um2), core 1.17, 53.0% at placement | fp2, dd8db58 |
| utilization of the core less the keep-out, final | 53% (window 50% to 60%) | 54.5% | fp2, `make check-final` |
| setup WNS at SS, func / shift | 0 | -1.7 ps register to register and -52.3 ps at the outputs (open) / +789.4 ps | fp2, sign-off slack |
| hold WNS, func / shift | 0 | -13.4 ps at FF, -0.8 ps at TT (open), met at SS / met | fp2, sign-off slack |
| core group latencies matched | within 20 ps at SS and FF | 9.4 / 2.4 ps after the tree, 21.9 / 15.3 ps after routing (open) | fp2 |
| port registers against the mean | within 47.1 ps | 49.2 ps at SS, 13 of 2,104 over (open) | fp2, sign-off clocks |
| clock-pin slew | at most 60 ps at TT (sign-off); the SDC's 60 ps at every clock pin, every corner (own check) | 221.9 ps at TT, 234 register clock pins over (open); 319 of 12,609 pins over at TT | fp2, sign-off clocks and `make check-clock-slew` |
| data slew | at most 320 ps | 166 pins over at SS, worst 593.8 ps (open) | fp2, sign-off electrical |
| scan chains | 32, lengths within 1%, lockup latches | 32 of 302 to 303 flops (0.33%), 2 lockup latches | fp2, `make check-final` |
| staggered shift simulation | passes on the final netlist | 32 of 32 chains | fp2, `make scan-sim` |
| SLVT share | at most 28% of cells | 5.1% of 65,993 | fp2, `make check-final` |
| hold-buffer area | under 8% of cell area | 4.12% (4,641 buffers) | fp2, `make check-final` |
| static drop, broadcast workload | at most 2.4% | VDD 1.31%, VSS 1.49%, at 91.7 mW | fp2, sign-off ir |
| static drop, shift | at most 2.4% | VDD 0.64%, VSS 0.56% at 38.5 mW | fp2, shift variant |
| routing and DRC | no marker | sign-off routing, drc and lvs pass (the router's own log kept one M2 marker) | fp2, sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 22 of 30 (open), 17 of 20 | fp2, sign-off mutants |
| line and branch coverage | 90% | 99.7% and 99.1%, no exclusions | fp2, sign-off coverage |

The run records in `runs/` give the reports behind each figure.

## What is closed and what is open

Closed: the specification, interface manual, review table and integration
notes (`doc/`), the Murphi protocol models (`make model`), the RTL (`rtl/`,
frozen at commit 37c334d), the self-checking testbench with its reference
model and occupancy assertion (`tb/`), the four-state reset simulation
(`make xcheck`), the constraints of both modes with a clock-path slew limit
(`constraints/`), the flow from synthesis to GDS (`flow/`, `mk/flow.mk`) with
the die outline derived from the measured cell area and a supply mesh sized
by a drop estimate, and the hand-off views with their read-back tests
(`make handoff`, tried on the first pass's layout). On fp2 the drop, the
routing, DRC, LVS, the staggered shift simulation, the Vt mix, the
hold-buffer area and the floorplan and scan targets pass.

Open: every item in `signoff/pending` with its figure: the port-path setup
and hold, the clock-pin and data slew, the port-register spread, the group
latencies after routing, the mutant score and the recorded figures. The
rows still give fp2's figures, since no later layout has been signed. The ECO
stage is part of `make signoff` from commit 0322eee and has repaired the
release run's layout in its own session, but its route has not completed in
a whole run. No clean-checkout `make signoff` has completed since the first
pass, and release 1.0 has not been made.

After the release commit, the clock-path slew repair after the tree no longer
builds chains of buffers, and the core groups are balanced again on
global-route parasitics (run record "Clock-path slew repair without chains").
On the release run's placement this took the port registers outside the
window at SS from 189 to 23 and let hold repair finish with 2,824 buffers
instead of stopping at 4,091, but it was tried only to global route, where
it left a flow hold miss of -27.0 ps that is not yet traced.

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
of a routed database; `make integration-figures` writes the integration
manual's tables from the signed layout and the sign-off and hand-off reports,
and `make integration-doc` copies them to `doc/integration/`;
`make line-check-bad` shows the bench's occupancy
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
