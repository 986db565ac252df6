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

![standard cells by unit, layout of Release 1.2](runs/img/release-1.2-third-pass-units.png)

Release 1.2 is commit e660504. Its layout is that of the release run of
commit 3e8be5c, one `make signoff MRB_SIGNOFF_RECORD=1` from a clean
checkout with an empty build folder (2026-12-29, 02:53 to 08:31, run record
"Release 1.2 run"), whose ECO stage got a third pass at commit 7250420 in
the same build folder (15:02 to 16:20). Sign-off of both modes with the
project's checks, `make handoff`, the pictures, the integration tables and
the release verdict then ran on that layout at commit e660504 (run record
"Release 1.2 run, third ECO pass"). `make signoff` at e660504 runs the same
stages and then the third pass, since the first two passes keep their
settings; that rebuild from an empty build folder has not been run. Every
figure below comes from that layout unless its row names another.

The design is not signed off. Sign-off gave SIGNOFF OPEN: 25 checks pass,
and two are open on the rows of `signoff/pending`. Mutants: 22 of 30
mutants are caught against 26, and the survivors sit in logic that no input
reaches or change only data that no port defines (run record "Bench tests
for the surviving mutants"). Sdc: the scan ports' input and output delays,
which the locked limits judge against the pin; sign-off counts them from the
shift clocks' origins at their clock gates inside the block, 0.184 to 0.187
ns after the test_clk edge at the port where the SDC and the interface
manual time them, so scan_in's 0.2 ns minimum reads as 0.013 to 0.016 ns.
That row says 'tool:', and `make check-scan-ports` stands in for it: it
passes 66 of 66 scan ports against the test_clk edge at the port and the
locked budgets. The release verdict (`--release`, where nothing may stay
open) is SIGNOFF FAIL on mutants and sdc alone (26 checks pass there, record
among them). Setup and hold are met in both modes at SS,
TT and FF; the clocks check, the data slew, static drop, routing, DRC, LVS,
equivalence, gate-level simulation, crossings and the staggered shift
simulation pass, and so does the project's clock-path slew check.

## Acceptance

The statement of work accepts the block when both modes meet setup and hold
at both corners, the static drop stays within the limit in functional and
shift operation, and the staggered shift simulation passes on the final
netlist.

| acceptance item | result | figure |
|---|---|---|
| func and shift setup at SS and FF | met | func +11.2 ps at SS (output setup +38.9 ps), +166.6 ps at FF; shift +713.5 ps at SS, +787.7 ps at FF |
| func and shift hold at SS and FF | met | +7.0 ps at FF and +11.1 ps at SS, in both modes |
| static drop, broadcast workload | met | VDD 1.32%, VSS 1.72% against 2.4%, at 92.4 mW |
| static drop, shift | met | VDD 0.70%, VSS 0.59% against 2.4%, at 38.4 mW |
| staggered shift simulation on the final netlist | met | 32 of 32 chains |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| broadcast throughput | 1,000 beats per 1,000 cycles | 1,000 | sign-off bench |
| uncontended latency | at most 8 cycles | 6 | sign-off bench |
| full rate after staggered credit stalls | 1,000 beats per 1,000 cycles, on ingress and every port | 1,000, the worst of the stagger run with its long-stall cases A and B (case C, at a replica queue depth of 64, in `make stagger-deep`: 1,000 on the bench of commit e0f4159); 912 in case A on Release 1.1's RTL, where cases B and C give 1,000 too, so only A shows the fault | sign-off bench |
| synthesized cells | about 50,000 planned (the locked size setting is a ceiling of 100,000) | 57,526, 15% over the plan (sign-off size, synth_cells); the synthesis report gives 57,536 because it counts the ten macros, and 53,344 without buffers and ties | sign-off size; synthesis report |
| outline | aspect ratio at most 1.2 at 53%; die at most 41,343 um2 | 220 x 187.92 um die (41,342 um2), core 1.17 | floorplan |
| utilization of the core less the keep-out, final | 53% (window 50% to 60%) | 54.7% | `make check-final` |
| setup WNS at SS, func / shift | 0 | +11.2 ps (output setup +38.9 ps) / +713.5 ps | sign-off slack |
| hold WNS, func / shift | 0 | +7.0 ps at FF, +12.7 ps at TT, +11.1 ps at SS / the same | sign-off slack |
| core group latencies matched | within 20 ps at SS and FF | 9.0 ps at SS, 8.3 ps at FF | integration manual, clock tables |
| core_clk insertion, mean and spread | specification's budget: mean at most 490 ps at SS and 290 at FF, spread at most 60 and 40 | 569.9 ps (missed), 533.7 to 658.5 (124.8, missed) at SS; 359.2 ps (missed), 335.9 to 406.3 (70.4, missed) at FF | integration manual, clock tables |
| port registers against the mean | within 47.1 ps | 36.2 ps at SS, 28.0 at TT, 23.3 at FF; none of 2,104 over | sign-off clocks |
| clock-pin slew | at most 60 ps at TT (sign-off); the SDC's 60 ps at every clock pin, every corner (own check) | 47.1 ps at TT, none of 9,702 register clock pins over; 53.0 ps at SS, none of 13,168 pins over | sign-off clocks, `make check-clock-slew` |
| data slew and capacitance | at most 320 ps and the SDC's load | 0 pins over, worst 319.5 ps at SS (scan_out_buffer_8/Y) | sign-off electrical |
| scan port delays against the test_clk edge at the port | the locked budgets: scan_in 0.2 to 2.0 ns, scan_out 0 to 2.0 ns, scan_phase 0 to 1.0 ns | 66 of 66 ports within them (own check); sign-off's sdc reads them from inside the block (open, 'tool:') | `make check-scan-ports`, sign-off sdc |
| port registers at their pins | in the band along their own edge, at most 50 um from their pins (specification, section Port registers) | 2,137 in their bands, farthest 48.5 um | `make check-final` |
| scan chains | 32, lengths within 1%, lockup latches | 32 of 302 to 303 flops (0.33%), 4 lockup latches | `make check-final` |
| staggered shift simulation | passes on the final netlist | 32 of 32 chains | `make scan-sim` |
| SLVT share | at most 28% of cells | 4.6% of 66,311 | `make check-final` |
| hold-buffer area | under 8% of cell area | 4.60% (5,120 buffers) | `make check-final` |
| static drop, broadcast workload | at most 2.4% | VDD 1.32%, VSS 1.72%, at 92.4 mW | sign-off ir |
| static drop, shift | at most 2.4% | VDD 0.70%, VSS 0.59% at 38.4 mW | shift variant |
| routing and DRC | no marker | 0 router markers; sign-off routing, drc and lvs pass | router log, sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 22 of 30 (open), 15 of 20 | sign-off mutants |
| line and branch coverage | 90% | 99.7% and 99.2%, no exclusions | sign-off coverage |

The run records in `runs/` give the reports behind each figure.

## What is closed and what is open

Closed: the specification, interface manual, review table and integration
manual (`doc/`), the Murphi protocol models (`make model`), the RTL (`rtl/`,
frozen at commit 37c334d for Release 1.1 and at 7ab39ed for Release 1.2),
the self-checking testbench with its reference model and occupancy
assertion (`tb/`), the four-state reset simulation (`make xcheck`), the
constraints of both modes with a clock-path slew limit (`constraints/`), the
flow from synthesis to GDS with the clock tree from taps, the port
registers in bands and the ECO stage (`flow/`, `mk/`), and the hand-off
views with their read-back tests (`make handoff`). On the Release 1.2
layout every sign-off check but mutants and sdc passes, and so do the
project's checks of the final layout: staggered shift simulation, Vt mix,
hold-buffer area, floorplan, port bands and scan, clock-path slew and the
scan port delays.

Open:

- The mutant score, on its row of `signoff/pending` (22 of 30 against 26).
- Sign-off's sdc items of the scan ports (`input_delay/shift`,
  `output_delay/shift`), on rows of `signoff/pending` that start with
  'tool:'. The locked limits time the scan ports against the pin, that is,
  from the test_clk edge at the port, as the interface manual (section Test)
  does and as the shift SDC sets them, on virtual clocks with test_clk's
  edges and no latency. Sign-off reads each scan port from the origin of the
  shift clock that its register takes, the output of that group's clock
  gate inside the block, 0.184 to 0.187 ns after the test_clk edge at the
  port at SS: scan_in reads 0.013 to 0.016 ns against its 0.2 ns minimum and
  scan_out 2.184 to 2.187 ns against its 2.0 ns maximum. Moving the delays
  to that gate output would ease the scan inputs' hold check by the same
  amount, so the constraints stay as the manual states them, and `make
  check-scan-ports` (with `make check-scan-ports-bad`) stands in.
- Figures of the specification's own clock budget (section Clock tree,
  Budget), missed without failing any limit: the mean core_clk insertion
  (569.9 ps at SS and 359.2 ps at FF against 490 and 290) and the spread of
  core_clk arrivals (124.8 ps at SS and 70.4 ps at FF against 60 and 40;
  the latest register is in group 0, 658.5 ps at SS), 112.8 ps and 41.8 ps
  over Release 1.1's (457.1 ps and 83.0 ps at SS). They were the same after
  the second ECO pass of the Release 1.2 run, whose clock tree stage took
  44.6 min against Release 1.1's 26; the cause was not analysed. The worst register
  clock-pin slew at SS is 51.0 ps against the budget's 45 (under the SDC's
  60 ps). The port registers stay within sign-off's 47.1 ps of the mean
  (36.2 ps at SS), and the core group means within 9.0 ps of each other.
- The data slew's worst pin, scan_out_buffer_8/Y, is 319.5 ps at SS
  against 320 ps.
- The ring run's case of frames that start while the ring node is busy came
  after the Release 1.2 sign-off, so that sign-off's bench and gate-level
  runs did not have it. It passes in `make bench` on the RTL, and sign-off's
  gatesim (`--only gatesim`) passed it with every other run, 24 of 24, on
  the synthesized and placed netlists of a CI run of commit ec378bc, with the
  placed database standing in for the final one. On the Release 1.2 final
  netlist it has not been run.

## From Release 1.1 to Release 1.2

Release 1.2 changes the RTL in three ways and the constraints in two, and
is laid out in one new run from synthesis, since the bank rule changes logic
between the queue heads and the write commands and the constraints add hold
delay on every scan input:

- A snoop copy's beat carries zero data on every egress port (interface
  manual, sections Ports and Egress framing; specification, section Snoop
  data), where it carried the stale flit 0 of the line that the snoop took.
- A read has its bank before the ingress write, which waits (the bank hold
  of the interface manual's section Holds; specification, section Pipeline,
  rule 1). Before, the write after each cycle without one took the bank that
  a lagging read stream wanted next, so full rate did not return after a
  credit stall while ingress stayed busy.
- The write data registers' clock gates open on the ingress beat's request
  for the bank, so that the bank hold stays off their enables.
- The scan ports are timed from the test_clk edge at the port, as the
  interface manual's section Test gives them, where they were timed from the
  shift clocks' mean register arrival; the scan stitch puts eight hold delay
  cells on each of the 32 scan inputs.
- The SRAMs' setup and hold checks take the 10% derate, which reached only
  their clock-to-output arcs.

The west port band holds three registers a row, where it held two (run
record "Trials for the next release"), and the ECO stage runs a third pass
when the second pass's route leaves a miss, with 20 ps of setup margin and
clock-path slew sizing through every buffer size (run record "Release 1.2
run, third ECO pass"). The locked limits now carry the scan ports' budgets
against the pin, and the common sign-off configuration no longer repeats
them.

| figure | Release 1.1 | Release 1.2 |
|---|---|---|
| synthesized cells / final cells | 57,959 / 65,929 | 57,526 / 66,311 |
| setup WNS at SS, func (output setup) | +15.0 ps (+30.7) | +11.2 ps (+38.9) |
| hold WNS at FF / SS | +7.2 / +11.7 ps | +7.0 / +11.1 ps |
| mean core_clk insertion at SS / FF | 457.1 / 277.8 ps | 569.9 / 359.2 ps |
| core_clk arrivals, latest less earliest, SS / FF | 83.0 / 33.1 ps | 124.8 / 70.4 ps |
| port registers from the mean at SS, worst | 22.1 ps | 36.2 ps |
| clock pins over 60 ps at SS (own check), worst | 0, 54.5 ps | 0, 53.0 ps |
| hold buffers | 4,259 (3.82% of the cell area) | 5,120 (4.60%) |
| static drop VDD / VSS, broadcast | 1.31% / 1.68% at 92.1 mW | 1.32% / 1.72% at 92.4 mW |
| sign-off; release verdict | OPEN (mutants); FAIL on mutants | OPEN (mutants, sdc); FAIL on mutants and sdc |

The first layout of the Release 1.2 run, after its second ECO pass, was not
signed off: func setup at SS was -4.971 ps on the ing_valid port's paths
into the load enables of u_ingress.skid_hdr and skid_data, and one
shift-clock pin read 63.4 ps at SS (run record "Release 1.2 run"). The third
pass mended both.

The snoop-zero change was first tried as an ECO on Release 1.1's layout
(run record "Release 1.2 ECO trial"). That ECO's make files, scripts,
patches and sign-off configuration stay in `eco/` and `eco/snoop_zero/`,
outside the build and CI, and run at commit f5293fb (`make snoop-zero`,
`make release-1.1`).

![clock trees by group, layout of Release 1.2](runs/img/release-1.2-third-pass-clock.png)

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
Release 1.2 at commit 7ab39ed. A later RTL change needs a reason from a
report, a review finding or a failing test, and is listed in the
specification's section RTL freeze.

## Tests

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/trowel_mrb.toml --only lock,design,bench,coverage,mutants`,
the four-state reset simulation, the stagger run at a replica queue depth of
64 (`make stagger-deep`), the ring run on copies of the RTL with one-line
faults, each of which the run must fail (`make rtl-faults`), the flow through
placement (which fails on an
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
