ECO on the first full pass
==========================

The ECO stage (``make eco``) was run on a copy of the first full pass's
routed database (run record "First full pass to GDS and sign-off"), with the
scripts and constraints of commit 2fbe222 and four threads
(``MRB_LATE_CORES=4``). The stage repairs slew, setup and hold on the
extracted parasitics of ``base/6_1_fill.odb``, legalises only the new and
resized cells, routes every signal net again from its global-route guides and
writes ``eco/6_1_fill.odb``, from which the stock final report and GDS of the
``eco`` variant are made. Timing is read before and after in one session for
each mode and corner.

The run was ``make -o final eco MRB_FLOW_WORK=build/h-eco/flow
MRB_LATE_CORES=4``, since the copy's own final read-back had already been
made. Its detailed route was stopped by hand ten minutes in, to leave memory
to another job's detailed route, and the recipe's remaining commands (as
printed by ``make -n``) were run by hand once that job had ended.

Cause and fix
-------------

The first pass's misses came from a clock tree that grew late after routing
and from slew repair that last saw global-route parasitics. The stage reads
the final SPEF at both corners and the flow's constraints, in which the test
pins are free. repair_design then buffered the long command fan-outs, and
repair_timing sized the ingress and egress paths (setup margin 10 ps) and
added hold buffers (margin 10 ps, at most 1% of the cells). Nets that the
repair changes get incremental global routes as parasitics, and all other
nets keep the extracted ones.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - func setup WNS / TNS at SS
     - -16.6 / -155.2 ps
     - -2.9 / -2.9 ps
   * - func output setup WNS at SS
     - -16.6 ps
     - -2.9 ps
   * - func hold WNS / TNS at SS
     - -1.3 / -1.5 ps
     - +3.6 / 0 ps
   * - func hold WNS / TNS at FF
     - -8.1 / -112.9 ps
     - +2.0 / 0 ps
   * - shift setup WNS at SS
     - +820.3 ps
     - +819.9 ps
   * - shift hold WNS at SS / FF
     - +28.3 / +3.5 ps
     - +28.9 / +9.4 ps
   * - flow constraints, hold WNS / TNS at FF
     - -9.6 / -229.5 ps
     - +2.0 / 0 ps
   * - data pins over the slew limit at SS / FF
     - 118 / 18
     - 14 / 0

Shift mode's own reading leaves out the registers behind the functional clock
gates, because OpenSTA passes no rising edge through an ICG whose test enable
is held at 1. The flow's constraints time them, and at FF they show the
first pass's shift miss at descriptor macro 0 (-5.65 ps at wd_in[28], against
-5.7 ps at sign-off). The before figures equal sign-off's for func output
setup (-16.6 ps), setup TNS, hold at SS and FF and the slew misses at SS and
FF.

ECO figures
-----------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - repair
     - 81 buffers in 62 nets for slew, 1 buffer and 9 resized cells for setup (6 Vt swaps), 508 hold buffers for 565 endpoints under the 10 ps margin; 590 cells added, 11 resized
   * - legalisation
     - 601 cells moved, at most 17.6 um, every other cell locked
   * - detailed route
     - 67,323 nets from their guides, 64 iterations in 2 h 15 min, 1 marker (the first pass's M4 spacing where descriptor macro 1's sram_rdata[0] pin meets descriptor macro 0)
   * - repair session
     - 748 s, 6.1 GB peak
   * - route session
     - 8,427 s, 27.2 GB peak (router 26.6 GB)
   * - final report and GDS
     - 265 s, 4.9 GB; GDS merge 11 s

Lines from the stage's summary (``reports/asap7/trowel_mrb/eco/mrb_eco.summary``)::

    func slow setup wns                       -16.6       -2.9
    func slow slew misses                       118         14
    func fast hold wns                         -8.1        2.0
    func fast hold tns                       -112.9        0.0
    flow fast hold wns                         -9.6        2.0
    FLW-0843] 590 cells added, 11 resized, wires of 67323 nets destroyed
    FLW-0846] 1 router markers after the ECO route

Hold is met at both corners in both modes, and the shift miss at descriptor
macro 0 is gone. Two misses remain. Output setup at SS is -2.9 ps on
eg2_data[159] (-4.7 ps and a second endpoint, eg1_data[165], with the
flow's constraints), an endpoint that was not among the first pass's misses:
routed again, its path's INVx1 drives 16.9 fF at 240 ps of slew. Fourteen data pins at SS are still
over 320 ps, by at most 13.7 ps, on the command fan-outs that repair_design
buffered on global-route estimates (worst
u_payload_buffer.g_bank[2] and [3].command_data[188] at 333.7 ps). A slew
margin in repair_design, and a setup margin on the port paths, would be the
next changes; neither was run.

Failed and not checked
----------------------

A first attempt destroyed only the wires of the 1,175 nets whose cells or
connections had changed. Its router stopped at the start of the third
iteration, 57 minutes in, with DRT-1231 (no access point) at
``u_csr.beat_count[0][15]$_SDFFCE_PN0P_/SI``, on a net that the repair had
not touched, 4.7 um from a new cell. The stage therefore routes every signal
net again. Before that, a route inside the repair session was stopped by the
kernel at 28.3 GB (6.6 GB of it the timing state) while other jobs held
about 19 GB, so the route now runs in a session of its own that waits for
28 GB of free memory.

Not run: sign-off on the ECO's result, the typical corner, clock-pin slew
and port-register skew (which the ECO leaves as they were), and the scan
shift simulation and the final-layout checks on ``eco/6_final.v`` and
``eco/6_final.odb``.
