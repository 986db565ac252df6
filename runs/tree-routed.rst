Clock tree for the routed result
================================

The first full pass (run record "First full pass to GDS and sign-off") lost
its timing after routing: the worst register clock pin reached 241.8 ps of
slew at TT against sign-off's 60 ps, and core group 2's skew grew from 53.8
to 150.7 ps at SS. This record follows the tree from that diagnosis to the
trials of this round, each judged at the tree or at global route.

Cause
-----

The routed clock wire of the first pass, read from ``6_final.odb`` layer by
layer (1,476 clock nets, 31.6 mm in all):

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - clock wire (mm)
     - 8.3
     - 9.0
     - 5.6
     - 6.3
     - 2.1
     - 0.2

54% of the clock wire lay on M2 and M3, at 46 and 36 ohm/um against the
19 ohm/um of M5 that the tree was estimated on. On its global-route
parasitics the first pass already showed the longest leaf net, a leaf of
egress 1's gated data clock, with 6 registers over 101.8 um of half
perimeter and 269.0 ps at its worst register clock pin (SS). Three more
causes showed once the tree was read pin by pin:

- Every clock gate stood where the placer had left it, beside its enable
  logic. Descriptor macro 1's write gate sat at (123.4, 78.6) um, 65 to 85 um
  from its 64 registers, and its tree carried that distance on long upper
  nets.
- The core_clk port on the south edge fed the tree's root buffer, 110 um
  away among the group muxes, through the port's own driver: 149 ps at the
  root buffer's input (SS, placement estimate).
- Each SRAM clock buffer (BUFx4) drove up to 76 um of wire to its macro:
  up to 181 ps at the macro's clock pin.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - cts-exp1, first pass's placement
     - leaves of at most 12 registers within 20 um
     - core group means within 14.7 ps at SS after the tree, but group 2's skew 86.6 ps (first pass 53.8); 2,711 hold buffers
   * - cts-exp1, global route A
     - clock nets on M4 to M7
     - 0 overflow, 912,446 um (first pass 923,570); setup before repair -37.5 ps on 248 endpoints (first pass -64.9 ps on 384); 226 hold buffers at global route (first pass 1,247); but group means 559.4 to 590.6 ps at SS (31.2 ps apart), group 2's skew 222.5 ps, worst register clock pin 241.7 ps
   * - cts-exp1, global route B
     - A with a rule of double width and spacing on every clock net
     - the router dropped the rule on 143 nets to relieve congestion and the wire grew to 977,467 um (+7%); stopped after global routing
   * - fp-exp, new floorplan
     - the descriptor macro gap and the new supply mesh; the tree as in cts-exp1
     - placement 53.0% of the core less the keep-out; core group means within 7.1 ps at SS; 452 clock pins over 60 ps at SS (placement estimate); 3,144 hold buffers
   * - fp2, new floorplan
     - clock gates at the centre of their registers, BUFx12 clock port buffers, BUFx12 SRAM clock buffers, tree cells sized up over 60 ps (commit 2fbe222)
     - core group means 521.7 to 531.1 ps at SS (9.4 ps apart) and 312.8 to 315.2 ps at FF; 185 clock pins over 60 ps at SS, worst 144 ps at the inputs of bank 3's read-clock leaf buffers; 2,823 hold buffers
   * - fp2, global route
     - clock nets on M4 to M7, repair as before
     - 0 overflow, 921,623 um; setup +0.2 ps and hold +10.0 ps with the flow's constraints after 592 hold buffers (first pass 1,247); read again with the func constraints (one session, both corners): setup -31.2 ps at SS (eg1_data outputs), hold -10.3 ps at FF; core group means 534.8 to 546.3 ps at SS (11.5 ps apart) and 321.5 to 329.7 ps at FF; worst register clock pin 208.9 ps at SS (bank 2 read register); longest leaf 167.2 um, descriptor macro 1's write-gate leaf with one register placed 150 um from the other six
   * - fp2 tree, clock-path slew repair
     - sizing, then a BUFx12 halfway along each wire that no size can drive (``flow/clock_slew.tcl``), run once in a session on fp2's tree
     - 30 nets with pins over 60 ps fell to 2 (63.7 and 65.1 ps) with 35 buffers

The clock layers halved the setup repair and cut the hold buffers at global
route by a factor of five, so they stay. The rule of double width and
spacing cost more wire than the clock nets gained and is not used. The
smaller leaves do not by themselves shorten the wires that set the slew,
because the tree's upper nets and the leaf buffers' placement carry the
distance from a far clock gate or port; the clock gate placement, the port
buffers and the slew repair address that.

Port budgets at global route
----------------------------

The flow's global-route repair met setup on fp2, but the same database read
with the func constraints missed by 31.2 ps on the eg1_data outputs. The
port delays count from the register clock pin nearest the mean arrival
(``-reference_pin``), and the global-route stage reads the constraints that
the tree stage wrote, with the pin chosen on placement estimates (egress 0's
eg_data[207]); on global-route parasitics sign-off's choice is egress 2's
eg_data[172], 1.5 ps later than the mean, where the frozen pin had become
later still and loosened every output budget. The first pass's output setup
miss at sign-off (-16.6 ps on eg1_data) has the same cause. The fix is to
read the constraints again after global routing and before the repair, as
the tree stage does after the tree; the ECO stage reads them again on the
extracted parasitics. Trial fp2g repeated fp2's global route with the
constraints read again after routing and the repair in the stage's own hook
(``flow/grt_repair.tcl``): before the repair the flow's constraints showed
-76.1 ps of setup where the frozen ones had shown -41.6 ps, and after it the
func constraints read -5.4 ps of setup at SS (TNS -10.1 ps) and -9.5 ps of
hold at FF on one endpoint (TNS -9.5 ps), against -31.2 ps (TNS -77.6 ps)
and -10.3 ps (TNS -1,732.1 ps) for fp2. It took 855 hold buffers at global
route (fp2: 592). The flow's settings take the hook from here on; fp2 itself
was routed from its own global route.

Hold repair with both corners loaded
------------------------------------

On the first pass's tree, hold was read at FF in two sessions of the flow's
constraints, one with both corners loaded and one with FF alone. Both found
the same shift-clock endpoints with the same slack, so the slow corner's
latency up to the shift clock gates did not change any shift-mode hold
figure at the tree. The functional input ports differed: with both corners
loaded the worst FF hold was -6.3 ps (TNS -700.5 ps), with FF alone -8.5 ps
(TNS -1,365.9 ps), at ing_data into the ingress skid registers and at
eg3_ack_tag. The two-corner session hides about 2 ps of hold at the ports,
because the port delays' reference pin is the one nearest the mean over the
loaded corners, so the pin and its FF arrival differ from those that
sign-off, one corner at a time, takes; sign-off found -8.1 ps at
eg2_ack_tag. The stages keep both corners, and the last hold repair belongs in
a session with FF alone.

fp2 to GDS
----------

fp2 was routed from its own global route (the frozen constraints) with
commit 2fbe222's tree: detailed routing took 1 h 51 min at eight threads
(30.6 GB peak, beside other runs) and left one marker, an M2 spacing between
VDD and the ring clock's first delay net at (84.68, 104.45) um; the M4
marker between the descriptor macros is gone. The flow's final timing, both
corners in one session on the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - fp2
   * - func setup at SS
     - -18.9 ps, TNS -162.2 ps
     - -48.9 ps, TNS -174.8 ps (eg1_data and eg0_data outputs)
   * - func hold at FF
     - -6.7 ps, TNS -58.6 ps
     - -14.2 ps, TNS -1,265.9 ps (ing_data into the ingress skid registers)
   * - shift setup at SS, hold at FF
     - +820.3 ps, +3.5 ps
     - +789.4 ps, +5.1 ps
   * - core group means at SS
     - 501.4 to 552.9 ps
     - 509.7 to 531.6 ps (21.9 ps apart)
   * - port registers from the mean at SS
     - up to 78.7 ps (sign-off)
     - -33.3 to +49.2 ps, 13 outside 47.1 ps
   * - worst register clock pin at SS
     - 252.6 ps
     - 225.3 ps (descriptor macro 1's command_data[59], placed 150 um from its six siblings)
   * - clock pins over 60 ps at TT (``make check-clock-slew``)
     - not run with this limit
     - 319 of 12,609 pins, 234 of them register clock pins, worst 221.9 ps
   * - routed wire
     - 782,890 um
     - 782,514 um
   * - hold buffers (``make check-final``)
     - 4,886, 4.24% of the cell area
     - 4,641, 4.12%

The port paths dominate both timing misses, which is the frozen reference
pin of the global-route repair described above; fp2g and the flow's settings
from commit efc894b address it. The clock-pin slew is still set by a few
long wires: bank 3's read-clock upper net (216 ps at the leaf buffers'
inputs), bank 2's read-register leaves and the outlying command register;
the slew repair of ``flow/clock_slew.tcl``, which fp2 did not have, took
those nets below the limit on placement estimates.

fp2 sign-off
------------

``signoff run signoff/trowel_mrb.toml -D flow=build/fp2`` on fp2's layout
(configuration of commit 03a407e less its last crossing entry): SIGNOFF FAIL
with 21 checks passing, failed crossings, routing, ir, slack and record, and
mutants, clocks and electrical open under their pending rows. Routing and ir
failed only because their pending rows from the first pass no longer had a
miss under them, and crossings because fp2's chain 7 ends on the ring reset
synchronizer's output register, which the scan_out entry did not name; with
that entry, ``--only crossings`` passed (8 of 8).

.. list-table::
   :header-rows: 1

   * - check
     - first pass
     - fp2
   * - slack, func setup at SS
     - -14.8 ps, 24 endpoints
     - -1.7 ps, 1 endpoint
   * - slack, output setup at SS
     - -16.6 ps, 3 endpoints
     - -52.3 ps, 10 endpoints (eg1_data, eg0_data)
   * - slack, func hold at FF / TT / SS
     - -8.1 ps (64) / pass / -1.3 ps
     - -13.4 ps (212) / -0.8 ps (1) / pass
   * - slack, shift hold at FF
     - -5.7 ps
     - pass
   * - clocks, register clock-pin slew at TT
     - 241.8 ps, 196 of 9,699 over 60 ps
     - 221.9 ps, 234 of 9,699 over
   * - clocks, port registers from the mean at SS
     - 78.7 ps, 18 over 47.1 ps
     - 49.2 ps, 13 over
   * - electrical, data pins over 320 ps at SS
     - 118, worst 456.7 ps
     - 166, worst 593.8 ps (bank 3 command_data[88])
   * - routing
     - 1 M4 spacing marker between the descriptor macros
     - pass
   * - ir, VDD / VSS at the broadcast workload
     - 2.29% / 3.146%
     - 1.31% (9.18 mV) / 1.49% (10.4 mV)
   * - power, broadcast workload at TT
     - 94.5 mW
     - 91.7 mW
   * - drc, lvs, gatesim, equiv, goals (die area 41,342 um2)
     - pass
     - pass
   * - mutants
     - 20 of 30
     - 22 of 30

The drop estimate of ``flow/drop_estimate.py`` had given VDD 7.4 mV and VSS
11.0 mV for this mesh. The shift variant (``signoff run
signoff/trowel_mrb_shift.toml --only power,ir -D flow=build/fp2``) passed:
38.5 mW on the shift run, VDD 0.64% and VSS 0.56% (first pass 1.37%). The own scripts on the same layout:
``make scan-sim`` passed (32 of 32 chains), ``make check-final`` passed
(54.5% of the core less the keep-out, SLVT 5.1% of 65,993 cells, 4,641 hold
buffers, 4.12% of the cell area), and ``make check-clock-slew`` failed as
listed above.

.. image:: img/fp2-drop.png

fp2's static drop from sign-off's ir output.

.. image:: img/fp2-units.png

Standard cells of fp2 by unit. The egress registers sit partly along the
east edge and partly in the crossbar band above the macro row, up to about
100 um from their output pins, which is where the output budgets are lost.

.. image:: img/fp2-clock.png

fp2's clock tree by group. Core group 2's registers lie in the band above
the macro row and in the channels between the macros from x = 35 to 210 um,
so its tree carries the longest trunks and the largest skew (126.7 ps at SS).

Clock wire by layer on fp2
--------------------------

The first pass's diagnosis counted 54% of the clock wire on M2 and M3, and
fp2, routed with the clock nets given M4 to M7, still has 57% there (8.5 and
9.6 mm of 31.9 mm, ``make integration-figures`` on fp2). The platform
already gives clock nets M4 as their lowest layer, so the first pass had the
same setting. Read from fp2's ``6_final.def`` segment by segment, the M2 and
M3 clock wire lies in 25,809 segments with a median length of 0.47 and
0.27 um and a 99th percentile of 4.5 and 6.2 um; only 1.15 mm of it is in
segments over 10 um. It is the access to about 9,700 register clock pins on
M1 and the hops between them, not trunk wire. The setting is kept, and the
record's earlier reading of the 54% as routing on the wrong layers is
withdrawn.

ECO on fp2
----------

The ECO stage of commit 0322eee (clock-path drivers sized on the extracted
parasitics, then repair with a 10% slew margin, a 15 ps setup margin and a
10 ps hold margin) was run on a copy of fp2's routed database in
``build/eco-fp2``. Sizing clock-path drivers in a session whose parasitics
came from a SPEF needed two changes before it ran: a buffer inserted after a
swap stopped with EST-0104 (inconsistent parasitics state), and so did the
next repair when the swaps came after the incremental global route had
started, so the stage only sizes, and does so before that route starts.

.. list-table::
   :header-rows: 1

   * - figure (flow constraints, both corners in the repair session)
     - before
     - after clock sizing
     - after repair
   * - nets with clock pins over 60 ps at SS
     - 59
     - 45
     - not read
   * - setup WNS / TNS at SS
     - -49.8 / -183.9 ps
     - -59.3 / -287.9 ps
     - +9.5 / 0 ps
   * - hold WNS at FF
     - -14.9 ps
     - -12.1 ps
     - +10.0 ps
   * - data pins over the slew limit
     - 192
     - 192
     - 0

The repair inserted 211 buffers in 145 nets for slew, 7 buffers and 24
resized cells for setup (20 of them Vt swaps) and 57 hold buffers for 604
endpoints under the margin. The stage's own count of new cells says 800,
against 275 in the repair's messages; the difference was not traced. The
sizing of 35 clock-path drivers made setup 9.5 ps worse before the repair,
because the sized leaves moved their registers' arrivals against the port
budgets' reference pin. The detailed route of every signal net reached its
ninth iteration with one marker left, 1 h 12 min in at eight threads, and
was then stopped to leave memory to the release run's detailed route, so no
routed database and no sign-off of it exist.

Next
----

A clean ``make signoff`` of the flow as it now stands: the global-route
repair on reread constraints and the clock-path slew repair after the tree,
both tried here only at global route or in a session. Still to write: group
rebalancing on routed parasitics, the ECO stage's first complete run (data
slew on the bank command registers, the last hold misses in a session with
FF alone), and placement of the egress output registers near their pins.
