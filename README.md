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

![standard cells by unit, ECO layout of the release run (drawn from the attempt at 17969a4, whose database is equal by checksum)](runs/img/release-1.0-units.png)

Release 1.0 is commit 78a91f5. Its release run was one
`make signoff MRB_SIGNOFF_RECORD=1` and one `make handoff` from a clean
checkout of that commit with an empty build folder, run through without a
stop, on 2026-12-26 from 09:16 to 15:15, and
`signoff run signoff/trowel_mrb.toml -D layout=eco --release` on the same
layout (run record "Release 1.0 run"). Every figure below comes
from that run unless its row names another.

The design is not signed off. Sign-off of the release run gave
SIGNOFF OPEN: 25 checks pass, and slack, clocks and mutants are open on
items that each stood in that commit's `signoff/pending` with their figure,
cause and attempts. One output
setup endpoint misses by 2.0 ps at SS (eg1_data[143]), one scan-in hold
endpoint misses by 2.0 ps at FF in both modes, 199 of the 2,104 core_clk
port registers lie up to 104.0 ps from the mean against 47.1 ps, 12 register
clock pins reach 65.9 ps at TT against 60 ps, and 22 of 30 mutants are
caught against 26. The release verdict (`--release`, where nothing may stay
open) is SIGNOFF FAIL on the same items. Static drop, routing, DRC, LVS,
equivalence, gate-level simulation, the data slew and the staggered shift
simulation pass. The project's own clock-path slew check, which holds every
pin that a clock reaches to the SDC's 60 ps, is not met (51 pins at SS, worst
170.8 ps at the input of a slew buffer).

## Acceptance

The statement of work accepts the block when both modes meet setup and hold
at both corners, the static drop stays within the limit in functional and
shift operation, and the staggered shift simulation passes on the final
netlist.

| acceptance item | result | figure (release run) |
|---|---|---|
| func and shift setup at SS and FF | not met | func output setup -2.0 ps at SS (1 of 1,306 endpoints); register setup +1.1 ps at SS; func at FF +163.0 ps; shift +791.7 ps at SS |
| func and shift hold at SS and FF | not met | -2.0 ps at FF in both modes (1 endpoint, a scan-in hop); +11.3 ps at SS in both modes |
| static drop, broadcast workload | met | VDD 1.31%, VSS 1.38% against 2.4%, at 93.0 mW |
| static drop, shift | met | VDD 0.59%, VSS 0.57% against 2.4%, at 38.7 mW |
| staggered shift simulation on the final netlist | met | 32 of 32 chains |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| broadcast throughput | 1,000 beats per 1,000 cycles | 1,000 | sign-off bench |
| uncontended latency | at most 8 cycles | 6 | sign-off bench |
| full rate after staggered credit stalls | 1,000 | 1,000 | sign-off bench |
| synthesized cells | about 50,000 planned (the locked size setting is a ceiling of 100,000) | 57,959, 16% over the plan (sign-off size, synth_cells); the synthesis report gives 57,969 because it counts the ten macros, and 53,512 without buffers and ties | sign-off size; synthesis report |
| outline | aspect ratio at most 1.2 at 53%; die at most 41,343 um2 | 220 x 187.92 um die (41,342 um2), core 1.17 | floorplan |
| utilization of the core less the keep-out, final | 53% (window 50% to 60%) | 55.0% | `make check-final` |
| setup WNS at SS, func / shift | 0 | +1.1 ps register to register, -2.0 ps at the outputs (open) / +791.7 ps | sign-off slack |
| hold WNS, func / shift | 0 | -2.0 ps at FF (open), +8.0 ps at TT, +11.3 ps at SS / the same | sign-off slack |
| core group latencies matched | within 20 ps at SS and FF | 13.6 ps at SS after the tree, 37.6 ps after routing (open) | tree and final reports of the base layout |
| port registers against the mean | within 47.1 ps | 104.0 ps at SS, 199 of 2,104 over; 66.4 ps at FF (open) | sign-off clocks |
| clock-pin slew | at most 60 ps at TT (sign-off); the SDC's 60 ps at every clock pin, every corner (own check) | 65.9 ps at TT, 12 of 9,699 register clock pins over (open); 51 of 12,813 pins over at SS, worst 170.8 ps (open) | sign-off clocks, `make check-clock-slew` |
| data slew and capacitance | at most 320 ps and the SDC's load | 0 pins over, worst 316.6 ps at SS | sign-off electrical |
| scan chains | 32, lengths within 1%, lockup latches | 32 of 302 to 303 flops (0.33%), 2 lockup latches | `make check-final` |
| staggered shift simulation | passes on the final netlist | 32 of 32 chains | `make scan-sim` |
| SLVT share | at most 28% of cells | 5.0% of 68,185 | `make check-final` |
| hold-buffer area | under 8% of cell area | 5.47% (6,464 buffers) | `make check-final` |
| static drop, broadcast workload | at most 2.4% | VDD 1.31%, VSS 1.38%, at 93.0 mW | sign-off ir |
| static drop, shift | at most 2.4% | VDD 0.59%, VSS 0.57% at 38.7 mW | shift variant |
| routing and DRC | no marker | 0 router markers; sign-off routing, drc and lvs pass | router log, sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 22 of 30 (open), 16 of 20 | sign-off mutants |
| line and branch coverage | 90% | 99.7% and 99.1%, no exclusions | sign-off coverage |

The run records in `runs/` give the reports behind each figure.

## What is closed and what is open

Closed: the specification, interface manual, review table and integration
manual (`doc/`), the Murphi protocol models (`make model`), the RTL (`rtl/`,
frozen at commit 37c334d), the self-checking testbench with its reference
model and occupancy assertion (`tb/`), the four-state reset simulation
(`make xcheck`), the constraints of both modes with a clock-path slew limit
(`constraints/`), the flow from synthesis to GDS with the ECO stage
(`flow/`, `mk/`), and the hand-off views with their read-back tests
(`make handoff`). In the release run the static drop, routing, DRC, LVS,
equivalence to the RTL, the gate-level simulations, the data slew, the
staggered shift simulation, the Vt mix, the hold-buffer area and the
floorplan and scan targets pass.

Open in Release 1.0, each in that commit's `signoff/pending` with its
figure, cause and attempts: the output setup endpoint and the scan-in hold
endpoint at -2.0 ps, the port-register spread, the register clock-pin slew at
TT, the mutant score, and two rows of the project's own checks (core group
latencies after routing, and clock-path slew at every clock pin). The
clock-tree rows share one cause. The slew repair after the tree chains up to
three buffers on a net whose pins stay over the limit, which makes the bank 3
read clock and descriptor macro 1's outlying register late, and the group
delays follow them.

## Since Release 1.0

The flow on main differs from Release 1.0's in the placement of the port
registers (bands along their own edges, specification section Port
registers), in the clock tree (built from taps to the budget of section
Clock tree) and in the ECO stage (repair one corner a session, the route of
the touched nets and their neighbours only, and a second pass when the
first leaves a miss). Two attempts at Release 1.1 have not made one; the
tables above remain those of Release 1.0.

The first, at 7e7c660 (run record "Release 1.1 attempt at 7e7c660"), was one
`make signoff MRB_SIGNOFF_RECORD=1` from a clean checkout on 2026-12-27
(08:31 to 13:42). Sign-off gave SIGNOFF FAIL: setup -14.9 ps at SS after the
ECO stage's route of every net, 11 data pins at SS and 25 at FF up to 9.7 ps
over 320 ps, and scan_out[1] taking a ring_clk register under the qualified
crossing entry; mutants stayed open on its row. On that layout the clocks
check passes in full (no port register outside the 47.1 ps window, worst
21.8 ps at SS, against 199 in Release 1.0; register clock-pin slew 45.6 ps
at TT against 65.9), hold is met at every corner in both modes (+7.3 ps at
FF), the project's clock-path slew check passes (worst 54.2 ps against 60),
and the hold buffers fall from 6,464 to 4,259 (3.82% of the cell area).

The second, at c0fbea9 (run record "Release 1.1 attempt at c0fbea9"), moved
the crossing entry for chains that end on ring registers ahead of the
qualified ones and routed only the touched nets and their neighbours in one
ECO pass. Its release run was stopped in detailed routing on the strength of
a trial: its stages had given the first attempt's databases (equal by
checksum through the clock tree), and the same ECO stage, run beside it on
the first attempt's routed base layout, left two data pins over the slew
limit. Its own verdict is therefore not known. Sign-off of the trial's
layout failed electrical, on the two pins of one rerouted neighbour net
at 328.6 and 323.2 ps against 320 ps, and record, which compares a run that
does not write its figures with Release 1.0's; slack (setup +15.3 ps at SS, hold
+7.2 ps at FF), clocks and crossings passed, and so did every project check
of the final layout, the scan simulation included (32 of 32 chains).
The commit after c0fbea9 adds the ECO stage's conditional second pass
(`MRB_ECO_PASSES=auto`). On that layout it added one buffer and routed 41
nets in 24 min, and sign-off of the result passes every check but mutants
(open on its pending row) and record (Release 1.0's figures, which a
recording run writes over): setup +15.0 ps at SS, hold +7.2 ps at FF, no data
pin over 320 ps, DRC and LVS clean. That is a trial on a copy, not a release
run; the release run of the flow with the second pass is still to be made.
The release's last steps were tried on the same layout: `make handoff`
passes, the release verdict fails on mutants (no open item is allowed) and
on record, and `make integration-figures` needed two mends to the new
layout (run record, section "Release steps tried on the second-pass
layout"). A recording sign-off run of that layout gave SIGNOFF OPEN (26
checks pass, mutants open on its pending row), and `runs/signoff.csv` now
holds its figures in place of Release 1.0's.

`signoff/pending` holds only the mutant score.

RTL freeze: the RTL is frozen at commit 37c334d. A later RTL change needs a
reason from a report, a review finding or a failing test, and is listed in
the specification's section RTL freeze.

## Tests

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/trowel_mrb.toml --only lock,design,bench,coverage,mutants`,
the four-state reset simulation, the flow through placement (which fails on an
unconstrained endpoint in any mode, an unmatched constraint, an illegal macro
or a floating supply), the floorplan, port-band and scan check with its
bad-input counterpart, the constraint check's bad-input counterpart
(`make check-constraints-bad`), and `signoff run --early` on the placed
database. Other targets: `make bench`,
`make model` (outside CI), `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make final`, `make gds`.

`make signoff` rebuilds everything from synthesis to GDS and then runs the
steps below, each made on its own whatever the one before gave (a check that
fails does not stop its bad-input target), and fails when any of them fails.
`make signoff-checks` runs the project's checks of the final layout alone,
the list in `MRB_SIGNOFF_CHECKS`:

| step | what it judges |
|---|---|
| `signoff run signoff/trowel_mrb.toml` | every sign-off check, both modes, SS and FF |
| `signoff run signoff/trowel_mrb_shift.toml --only power,ir` | power and static drop on the shift run's activity |
| `make scan-sim`, `make scan-sim-bad` | staggered shift through all 32 chains of the final netlist (Icarus), and three planted faults caught |
| `make check-final`, `make check-final-bad` | utilization, keep-out, pins, macros, routing layers and chains on the final layout, SLVT share and hold-buffer area, and two planted faults caught |
| `make eco-bad` | the ECO stage's timing session refuses two corners loaded at once and a before-figure that its own report does not give; its repair session refuses two corners loaded at once and a SPEF that ends inside a net it drops |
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
