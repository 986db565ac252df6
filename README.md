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

![standard cells by unit, ECO layout of the Release 1.1 run](runs/img/release-1.1-units.png)

Release 1.1 is commit 8beca17. Its release run was one
`make signoff MRB_SIGNOFF_RECORD=1` from a clean checkout of that commit
with an empty build folder, run through without a stop from 2026-12-27 at
20:10 to 2026-12-28 at 01:07 (4 h 57 min), with `make handoff` and
`signoff run signoff/trowel_mrb.toml -D layout=eco --release` on the same
layout beside its sign-off (run record "Release 1.1 run"). Every figure
below comes from that run unless its row names another.

The design is not signed off. Sign-off of the release run gave
SIGNOFF OPEN: 26 checks pass, and mutants is open on the one row of
`signoff/pending`: 22 of 30 mutants are caught against 26, and the survivors
sit in logic that no input reaches or change only data that no port defines
(run record "Bench tests for the surviving mutants"). The release verdict
(`--release`, where nothing may stay open) is SIGNOFF FAIL on mutants
alone (27 checks pass there, record among them). Setup and hold are met in both modes at SS, TT and FF; the
clocks check (port registers and register clock-pin slew), the data slew,
static drop, routing, DRC, LVS, equivalence, gate-level simulation,
crossings and the staggered shift simulation pass.

## Next release, in progress

The next release changes the RTL in two ways and the constraints in two, and
is laid out in one new run from synthesis:

- A snoop copy's beat carries zero data on every egress port (interface
  manual, sections Ports and Egress framing; specification, section Snoop
  data), where it carried the stale flit 0 of the line that the snoop took.
- A read has its bank before the ingress write, which waits (the bank hold
  of the interface manual's section Holds; specification, section Pipeline,
  rule 1). Before, the write after each cycle without one took the bank that
  a lagging read stream wanted next, so full rate did not return after a
  credit stall while ingress stayed busy.
- The scan ports are timed from the test_clk edge at the port, as the
  interface manual's section Test gives them, where they were timed from the
  shift clocks' mean register arrival, and the 32 scan inputs now get hold
  buffers.
- The SRAMs' setup and hold times take the 10% derate, which reached only
  their clock-to-output arcs.

The release run of that layout, one `make signoff` from a clean clone of
commit 3e8be5c started on 2026-12-29 at 02:53 (run record "Release 1.2
run"), is not signed off: sign-off's slack check fails on func setup at SS,
-4.971 ps on 11 of 21,102 endpoints (the ing_valid port into the load
enables of u_ingress.skid_hdr and skid_data), and mutants stays open on its
pending row, as do the scan ports' sdc items (SIGNOFF FAIL). Hold is met in both modes (+7.1 ps at FF), the staggered shift
simulation passes on 32 of 32 chains of its final netlist, and the
project's clock-path slew check finds one shift-clock pin at 63.4 ps against
60 ps at SS. So Release 1.1 stays the hand-off, and every figure below is
Release 1.1's unless its row says otherwise. Trials of the flow with these changes found three more, which
are in: eight hold delay cells on each scan input, a west port band of three
registers a row, and write data clock gates that open on the ingress beat's
request (run record "Trials for the next release"). With the scan ports
timed from the port, sign-off's sdc check fails their input and output
delays, because the locked limits leave it to judge the scan ports' entries
against the mean register arrival, and only the locked file may change that.
Those two items stand in `signoff/pending` beside the mutant score.

The snoop-zero change was first tried as an ECO on Release 1.1's layout
(run record "Release 1.2 ECO trial"). That ECO's make files, scripts,
patches and sign-off configuration stay in `eco/` and `eco/snoop_zero/`,
outside the build and CI, and run at commit f5293fb (`make snoop-zero`,
`make release-1.1`).

## Acceptance

The statement of work accepts the block when both modes meet setup and hold
at both corners, the static drop stays within the limit in functional and
shift operation, and the staggered shift simulation passes on the final
netlist.

| acceptance item | result | figure (release run) |
|---|---|---|
| func and shift setup at SS and FF | met | func +15.0 ps at SS (output setup +30.7 ps), +178.8 ps at FF; shift +797.0 ps at SS, +857.9 ps at FF |
| func and shift hold at SS and FF | met | +7.2 ps at FF and +11.7 ps at SS, in both modes |
| static drop, broadcast workload | met | VDD 1.31%, VSS 1.68% against 2.4%, at 92.1 mW |
| static drop, shift | met | VDD 0.59%, VSS 0.58% against 2.4%, at 38.3 mW |
| staggered shift simulation on the final netlist | met | 32 of 32 chains |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| broadcast throughput | 1,000 beats per 1,000 cycles | 1,000 | sign-off bench |
| uncontended latency | at most 8 cycles | 6 | sign-off bench |
| full rate after staggered credit stalls | 1,000 beats per 1,000 cycles, on ingress and every port | 1,000 in the Release 1.1 run, whose stagger run had only the short staggered stalls; in the long-stall cases of the stagger run, 912 in case A on Release 1.1's RTL (cases B and C give 1,000 there too, so only A shows the fault) and 1,000 in cases A to C on the next release's RTL (bench of commit e0f4159, case C in `make stagger-deep`) | sign-off bench |
| synthesized cells | about 50,000 planned (the locked size setting is a ceiling of 100,000) | 57,959, 16% over the plan (sign-off size, synth_cells); the synthesis report gives 57,969 because it counts the ten macros, and 53,512 without buffers and ties | sign-off size; synthesis report |
| outline | aspect ratio at most 1.2 at 53%; die at most 41,343 um2 | 220 x 187.92 um die (41,342 um2), core 1.17 | floorplan |
| utilization of the core less the keep-out, final | 53% (window 50% to 60%) | 54.7% | `make check-final` |
| setup WNS at SS, func / shift | 0 | +15.0 ps (output setup +30.7 ps) / +797.0 ps | sign-off slack |
| hold WNS, func / shift | 0 | +7.2 ps at FF, +9.8 ps at TT, +11.7 ps at SS / the same | sign-off slack |
| core group latencies matched | within 20 ps at SS and FF | 9.7 ps at SS, 8.6 ps at FF | integration manual, clock tables |
| core_clk insertion, mean and spread | specification's budget: mean at most 490 ps at SS and 290 at FF, spread at most 60 and 40 | 457.1 ps, 429.7 to 512.7 (83.0, missed; 4 lockup latches set it) at SS; 277.8 ps, 265.7 to 298.8 (33.1) at FF | integration manual, clock tables |
| port registers against the mean | within 47.1 ps | 22.1 ps at SS, 15.5 at TT, 12.2 at FF; none of 2,104 over | sign-off clocks |
| clock-pin slew | at most 60 ps at TT (sign-off); the SDC's 60 ps at every clock pin, every corner (own check) | 45.6 ps at TT, none of 9,703 register clock pins over; 54.5 ps at SS, none of 13,253 pins over | sign-off clocks, `make check-clock-slew` |
| data slew and capacitance | at most 320 ps and the SDC's load | 0 pins over, worst 305.4 ps at SS | sign-off electrical |
| port registers at their pins | in the band along their own edge, at most 50 um from their pins (specification, section Port registers) | 2,136 in their bands, farthest 46.8 um | `make check-final` |
| scan chains | 32, lengths within 1%, lockup latches | 32 of 302 to 303 flops (0.33%), 4 lockup latches | `make check-final` |
| staggered shift simulation | passes on the final netlist | 32 of 32 chains | `make scan-sim` |
| SLVT share | at most 28% of cells | 5.0% of 65,929 | `make check-final` |
| hold-buffer area | under 8% of cell area | 3.82% (4,259 buffers) | `make check-final` |
| static drop, broadcast workload | at most 2.4% | VDD 1.31%, VSS 1.68%, at 92.1 mW | sign-off ir |
| static drop, shift | at most 2.4% | VDD 0.59%, VSS 0.58% at 38.3 mW | shift variant |
| routing and DRC | no marker | 0 router markers; sign-off routing, drc and lvs pass | router log, sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 22 of 30 (open), 16 of 20 | sign-off mutants |
| line and branch coverage | 90% | 99.7% and 99.1%, no exclusions | sign-off coverage |

The run records in `runs/` give the reports behind each figure.

## What is closed and what is open

Closed: the specification, interface manual, review table and integration
manual (`doc/`), the Murphi protocol models (`make model`), the RTL (`rtl/`,
frozen at commit 37c334d for Release 1.1 and at 7ab39ed for the next
release), the self-checking testbench with its reference
model and occupancy assertion (`tb/`), the four-state reset simulation
(`make xcheck`), the constraints of both modes with a clock-path slew limit
(`constraints/`), the flow from synthesis to GDS with the clock tree from
taps, the port registers in bands and the ECO stage (`flow/`, `mk/`), and
the hand-off views with their read-back tests (`make handoff`). In the
release run every sign-off check but mutants passes, and so do the
project's checks of the final layout: staggered shift simulation, Vt mix,
hold-buffer area, floorplan, port bands and scan, and clock-path slew.

Open: the mutant score, the one row of `signoff/pending` (22 of 30 against
26). Three figures of the specification's own clock budget (section Clock
tree, Budget) are missed without failing any limit: the spread of core_clk
arrivals at SS (83.0 ps against 60, set by the four scan lockup latches;
about 50 ps over flip-flops alone), the worst tree-pin slew (54.5 ps
against 45) and the worst register clock-pin slew at SS (46.1 ps against
45), both under the SDC's 60 ps. The ring subtree's delay chain ends about
30 ps after core group 0's mean at SS, where the specification asks for its
core group's mean.

## From Release 1.0 to Release 1.1

Release 1.0 (commit 78a91f5, run record "Release 1.0 run") gave SIGNOFF OPEN
with slack, clocks and mutants open: output setup and scan-in hold at
-2.0 ps, 199 of 2,104 port registers up to 104.0 ps from the mean, register
clock-pin slew 65.9 ps at TT, and 51 clock pins over 60 ps in the project's
own check. Release 1.1 keeps the RTL and every constraint, and changes the
flow: the port registers sit in bands along their own edges (specification,
section Port registers), the clock tree is built from taps to a budget
written before the run (section Clock tree), and the ECO stage repairs one
corner a session, routes the touched nets and their neighbours, and runs a
second pass when the first leaves a miss.

| figure | Release 1.0 | Release 1.1 |
|---|---|---|
| mean core_clk insertion at SS / FF | 535.4 / 318.8 ps | 457.1 / 277.8 ps |
| core_clk arrivals, latest less earliest, SS / FF | 201.2 / 138.5 ps | 83.0 / 33.1 ps |
| core group means apart, SS / FF | 28.0 / 21.7 ps | 9.7 / 8.6 ps |
| port registers outside 47.1 ps at SS, worst | 199, 104.0 ps | 0, 22.1 ps |
| register clock-pin slew at TT (sign-off) | 65.9 ps, 12 over 60 | 45.6 ps, none over |
| clock pins over 60 ps at SS (own check) | 51, worst 170.8 ps | 0, worst 54.5 ps |
| hold buffers | 6,464 (5.47% of the cell area) | 4,259 (3.82%) |
| setup WNS / TNS at SS, func | -2.0 / -2.0 ps | +15.0 / 0 ps |
| hold WNS / TNS at FF | -2.0 / -2.0 ps | +7.2 / 0 ps |
| sign-off; release verdict | OPEN (slack, clocks, mutants); FAIL | OPEN (mutants); FAIL on mutants |

Two attempts came before the release run: at 7e7c660 (run record "Release
1.1 attempt at 7e7c660"; SIGNOFF FAIL on setup -14.9 ps after the ECO
stage's route of every net, data slew, and a crossing at scan_out[1]) and at
c0fbea9 (run record "Release 1.1 attempt at c0fbea9"; stopped in detailed
routing, its ECO stage tried on the first attempt's routed layout). Their
causes were mended in the commits before 8beca17, and the release run's
stages up to the routed base layout gave the first attempt's databases.

![clock trees by group, ECO layout of the Release 1.1 run](runs/img/release-1.1-clock.png)

RTL freeze: the RTL of Release 1.1 is frozen at commit 37c334d, and that of
the next release at commit 7ab39ed. A later RTL change needs a reason from a
report, a review finding or a failing test, and is listed in the
specification's section RTL freeze.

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
| `make check-scan-ports`, `make check-scan-ports-bad` | the scan ports' delays in the shift constraints as the timer reads them on the final layout, against the test_clk edge at the port and the locked budgets (it stands in for sign-off's two scan-port sdc items; see "What is closed and what is open"), and the ports timed from the shift clocks' mean arrival and a scan_in minimum of 0.3 ns caught |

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
