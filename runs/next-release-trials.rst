Trials for the next release
===========================

The next release changes the RTL in two ways (the snoop copy's zero data,
decision D8, and the bank rule, decision D2 and section Pipeline, rule 1)
and the constraints in two (the scan ports timed from the test_clk edge at
the port, and the 10% SRAM derate on the macros' setup and hold times). It is
laid out in a new run from synthesis. This record gives the bench, model and
review results of the changes and the trial runs of the flow that found three
more changes, and it says what has not been run yet. No layout of the next
release has been routed or signed off, so Release 1.1 stays the hand-off.

Bench
-----

The stagger run gained three long-stall cases of a defect report
(specification, section Verification). Each starts from full rate with
adapters of depth 64, holds one port's credits for 126 to 250 cycles and
measures ingress and every port 2,000 to 3,000 cycles after the stall. Case C
runs at a queue depth of 64 in ``make stagger-deep``, since the bench may not
override the depth and the netlist has none.

.. list-table::
   :header-rows: 1

   * - case
     - RTL before the bank rule (a8ae5f6)
     - RTL with the bank rule (135b02e and later)
   * - A, writes and snoops 3 to 1, 126 cycles on port 2, depth 32
     - 912 (every port 915, 33 copies queued on every port)
     - 1,000 (4 copies queued on every port)
   * - B, writes, acknowledgments 57 cycles after the last beat, 210 cycles on port 1, depth 32
     - 1,000
     - 1,000 (port 1 stays 34 copies behind, 64 messages open)
   * - C, writes, 250 cycles on port 0, depth 64
     - 1,000
     - 1,000 (port 0 stays 62 copies behind, 64 messages open)

The depth-64 build of ``make stagger-deep`` told a depth of 32
(``+queue_depth=32``) fails, as it should: cases A and B report backlogs of
41 and 65 copies that do not fit a depth of 32, and the run ends with BENCH
FAIL. Only case A shows the fault on the earlier RTL. The defect report gives 986
for B and 923 for C there. In the bench's set-up the lagging port gains a
little in each of the first holds after the stall and the holds then stop,
so the rate returns at a fixed lag. Tag reuse exactly 2 cycles after the
completion, acknowledgment delays of 0 to 3 and 55 to 61 cycles, each stalled
port, 64 stall offsets per port and other readings of the credit return were
tried without reproducing the report's figures. This is a weakness of the
cases, and it stays listed here.

The twelve sign-off runs pass on every RTL of this record from 135b02e on,
with uncontended latency 6 cycles, broadcast, mixed and stagger at 1,000,
``make xcheck`` passes, and the CI rehearsal at f9b0ac6 gave coverage 3 of 3
and mutants 22 of 30 (open, the same eight survivors as Release 1.1) with
15 of 20 in the control draw (16 in Release 1.1's run), so the control draw
moved by one mutant. The CI rehearsal at 7daa5bd, with an empty HOME, passed
in 32.1 min: bench, coverage and the depth-64 stagger run pass, mutants 22 of
30 (one mutant set aside by sign-off's rule and redrawn, the eight survivors
of the same kinds as before) and 15 of 20 in control, and the flow half
(placement, floorplan check at 48.5 um farthest from a pin, early sign-off)
passes. The rehearsal at 4c6a89e, after the bench builds outside sign-off
were merged into one make macro, passed in 29.1 min with the same figures.

Model and review
----------------

The pipeline model follows the bank rule and the snoop zero (Protocol
models, section Pipeline model). ``make model`` at 4 threads:

.. list-table::
   :header-rows: 1

   * - model
     - before (states, time)
     - with the bank rule
   * - mrb_pipeline
     - 3,826,529, 181 s
     - 2,769,575, 128 s
   * - mrb_pipeline_wrap
     - 2,468,131, 135 s
     - 1,864,691, 91 s
   * - mrb_messages
     - 22,826,276, 208 s
     - unchanged, 195 s

No run of ``make model`` reaches a cycle in which flit 1 waits on the bank
hold. A directed start with writes (``WRAP_WRITES``) does, in 1,314 of
3,450,587 states without error, and runs only through ``make model-trace``.

The review of the bank rule is rows P1 to P9 of the design review. It found
no fault in the RTL, and found the model and one sentence of the
specification out of date. Its starvation case held the ingress write for 32
cycles at depth 32 and 56 at depth 64.

Constraints on Release 1.1's layout
-----------------------------------

The scan port and SRAM derate constraints were timed on Release 1.1's final
database (committed copy) with its SPEF, one corner a session.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before / after (ps)
     - hold before / after (ps)
   * - func, FF
     - +178.8 / +178.8
     - +7.2 / +3.2
   * - func, SS
     - +15.0 / +15.0
     - +11.7 / +11.7
   * - shift, FF
     - +857.9 / +857.9
     - +7.2 / -210.2
   * - shift, SS
     - +797.0 / +797.0
     - +11.7 / -461.5

All 32 scan inputs miss hold from the port (20.0 to 210.2 ps at FF, 187.6 to
461.5 ps at SS, worst scan_in[0] into u_ingress.wr_data[133]/SI). No SRAM
input goes under zero hold slack with the derate (worst ce_in, 8.2 to
3.2 ps at FF). A sign-off run of only its sdc check on that layout with the
new SDC failed the scan ports' input_delay/shift and output_delay/shift
items: sign-off measures the scan ports' entries against the mean register
arrival, and only the locked limits can set them against the pin (a setting
in another file fails the lock, which cannot stay open). Those two items
stand in ``signoff/pending``.

Trial at aba51f3
----------------

One ``make signoff`` from a clean clone of aba51f3 (bank rule, snoop zero,
both constraint changes), stopped in the clock tree stage.

* Placement, ideal clocks: func setup +26.2 ps, hold -0.3 ps; shift setup
  +749.3 ps, hold +9.7 ps. Synthesis 4.0 min, placement about 30 min with two
  other jobs on the machine.
* Clock tree, setup repair: 298 endpoints, worst -56.8 ps at
  u_descriptor_store.g_macro[0].u_write_gate.u_cell_leaf6/ENA, then the
  payload buffer's write gates; repaired to +1.3 ps with 17 buffers and 14
  resized cells in 1,129 s. These are the paths from the queue heads through
  slot_wanted and the write command to the write data registers' clock gates.
* Clock tree, hold repair: 1,954 endpoints. After 1,330 rounds and 2,262
  buffers the worst stayed at -379.8 ps (SS) on scan_in[2] into
  u_payload_buffer.g_bank[0].read_data[163]/SI, and the total no longer
  fell, so the run was stopped.

A CI rehearsal at f9b0ac6 failed the floorplan check on its placement: 12
completion registers (u_completion.above) sat 50.1 to 51.9 um from cpl_ready.
115 registers of the completion table fell within three cells of cpl_ready
in this netlist, and the west band, two registers a row, was full from 50 to
158 um up the edge.

Three changes followed, each in its own commit: the scan stitch puts eight
HB4xp67 on each scan input (7e7c088), the west band holds three registers a
row (7e7c088), and the write data registers' clock gates open on the
ingress beat's request rather than on the write, so the bank hold stays off
their enables (7ab39ed).

Trial at 7daa5bd
----------------

``make place``, ``make check-floorplan``, ``make cts`` and ``make route``
from a clean clone of 7daa5bd (RTL of 7ab39ed), with CI rehearsals beside
the placement and the clock tree.

* Placement, ideal clocks: func setup +27.0 ps, hold -0.3 ps; shift setup
  +727.7 ps, hold +1.8 ps. The floorplan check passes: utilization 53.0%,
  2,137 port registers in their bands (7.2, 8.64, 5.4 and 10.8 um deep),
  farthest 48.5 um from its pins (g_egress[3].u_egress.eg_data[26]), 32
  chains of 302 to 303 flops.
* Clock tree (44.9 min at 12 threads with a CI run beside it, 5.9 GB): core
  group means 529.7 to 535.0 ps at SS and 331.3 to 336.6 ps at FF before
  routing. Setup repair: 856 endpoints, worst -58.8 ps at
  u_refcount.g_line[6].count[1]/D (the commit's count set, now the worst
  path of the bank hold), repaired to +3.3 ps with 11 buffers and 7 resized
  cells. Hold repair: 2,244 endpoints, worst -47.7 ps at
  u_ring_node.rx_count[0]/D, repaired to +10.0 ps (the margin) with 1,573
  buffers; the scan inputs no longer show among the misses. After both, the
  stage's report gives setup -11.2 ps (TNS -136.5 ps) and hold +3.0 ps.
* Global route (29.9 min, 6.9 GB): no overflow, 848,776 um of wire. Setup
  repair: 101 endpoints, worst -22.7 ps at u_ingress.wr_data[255]/D, then
  skid data registers, whose load enables come from the write's issue and
  so from the bank hold; repaired to +0.3 ps with 11 buffers and 12 resized
  cells. Hold repair: 286 endpoints, repaired with 299 buffers. The stage
  ends at setup +0.25 ps and hold +6.7 ps, with 1,872 hold buffers from the
  tree and global route (Release 1.1: 3,029).
* Detailed route (38.3 min at 12 threads, 30.6 GB): 0 violations after the
  last iteration (37, then 11 before it), 731,435 um of wire, no antenna
  violation.
* Final report and timing of the routed base layout, before the ECO stage
  (extracted, one corner a session): func setup -18.3 ps at SS (TNS
  -121.1 ps), worst from the ing_valid port into the load enables of
  u_ingress.skid_data and skid_hdr (the port's 376 ps input delay and a
  320-bit fanout, not a path of the bank hold); func hold +3.0 ps at SS and
  -0.5 ps at FF (TNS -1.1 ps, ing_data ports into skid_data); shift setup
  +724.4 ps at SS, hold +3.0 ps at SS and +0.2 ps at FF. These are the
  misses that the ECO stage repairs, which was not run. The shift-mode
  timing session first stopped on a missing SDC helper (mended in
  e544325); run again with the mend, ``make final`` passed through.

.. figure:: img/next-release-trial-units.png

   Standard cells by unit, routed base layout of the trial at 7daa5bd
   (66,069 cells; ``flow/image_dump.tcl`` and ``flow/image_units.py``, as
   ``make images`` runs them).

Sign-off slack and ECO stage on the trial's layout
--------------------------------------------------

``signoff run signoff/trowel_mrb.toml -D layout=base --only slack -j 2`` on
the trial's routed base layout (with the shift-mode SDC mend of e544325)
ended with SIGNOFF FAIL on slack and agrees with the flow's figures: func
setup -18.477 ps at SS (ing_valid into u_ingress.skid_data[174]/D, 17 of
21,102 endpoints, TNS -123.3 ps), func hold -0.412 ps at FF (ing_data[232]
into skid_data[232], 3 endpoints, TNS -0.888 ps); every shift-mode item
passes (worst hold +0.6 ps at FF, u_csr counters into skid_data scan
inputs). These are the misses that the ECO stage is there to repair.

``make signoff MRB_LATE_CORES=4`` then ran the ECO stage on that layout at
four threads, beside the first start of the Release 1.2 run (run record
"Release 1.2 run"):

* timing of the routed base layout (four sessions): func setup -18.5 ps at
  SS (TNS -123.3 ps), output setup +11.5 ps; func hold -0.4 ps at FF; shift
  setup +724.4 ps at SS and +795.9 ps at FF, hold +3.0 ps at SS and +0.6 ps
  at FF; 48 data pins over the slew limit at SS and 37 at FF;
* setup session at SS (6.1 min, 4.8 GB): -19.4 ps in its own reading to
  +17.7 ps, 77 cells added and 8 resized, one pin left over the slew limit;
* hold session at FF (3.1 min, 4.0 GB): -5.1 ps in the flow SDC's reading
  to -0.8 ps with 164 cells added, where it stopped with RSZ-0064 on the
  scan input u_descriptor_store.g_macro[0].read_data[36]/SI (a path that
  func mode does not time);
* route, try 1: 10,495 nets (487 touched, 10,008 neighbours), stopped on
  DRT-1231 (no access point) on net15376 after 19 min at 25 GB; try 2 was
  ended by the kernel's out-of-memory killer when the Release 1.2 run's
  detailed route started beside it. The trial's ECO stage was not run again.

What was not run
----------------

No layout of the trial went through the ECO stage to its end, sign-off's
other checks, the project's checks of the final layout, the staggered
shift simulation or gate-level runs on a final netlist, or ``make
handoff``.
