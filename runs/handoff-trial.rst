Hand-off views on the first pass's layout
=========================================

``make handoff MRB_HANDOFF_RESULTS=<copy of the first pass's results>``
built every hand-off view from the first full pass's routed database
(run record "First full pass to GDS and sign-off", layout of 57e0272) and
read each one back (``make handoff-check``). It took 23 min 38 s at four
threads, with the views deleted first. No ECO database existed, so the path
that takes the ECO stage's layout was not run. These figures describe the
views, not a signed layout.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - how it is written
   * - GDS, netlist with scan, chain description
     - copies of the flow's ``6_final.gds``, ``6_final.v`` and ``scan_chains.txt``
   * - SPEF at SS and FF
     - extracted with the platform's RCX rules, one session a corner; ASAP7 has one set of rules, so both equal the flow's ``6_final.spef`` but for the date line
   * - SDC of func and shift
     - ``write_sdc`` from a session set up as the final timing, every value resolved and nothing sourced; port delays keep ``-reference_pin`` on register clock pins
   * - Liberty of func at SS and at FF
     - ``write_timing_model``, one corner loaded a session, no driving cell on any input, the block's derates carried into the setup and hold arcs, the earliest clock-to-output in the FF view
   * - LEF abstract
     - signal pins from ``write_abstract_lef``; VDD and VSS pins are the M9 straps under the 16 VDD and 12 VSS pads; M1 to M7 obstructed over the die less the keep-out; the keep-out named in a property
   * - manifest
     - each file with its size, sha256 and command, the database with its sha256 and the commit

Read-back
---------

Every view was read with the tool the top uses. The LEF read without
warnings, and its 1,743 signal pins match the layout's layers and boxes and
the netlist's ports. The netlist with each corner's SPEF and each mode's SDC
read in OpenSTA without a warning, every loaded net annotated (915 drivers
without parasitics have no load: 912 tree dummy loads and 3 ring-clock
muxes), and the worst slacks equal the flow's own final timing.

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - -18.9 ps
     - -2.6 ps
     - +159.9 ps
     - -6.7 ps
   * - shift
     - +820.3 ps
     - +28.3 ps
     - +876.5 ps
     - +3.5 ps

Port arcs of the Liberty against the block's own timing at the same corner
(model side read as a top would, with propagated clocks, BUFx2 drivers, a
10 fF load and 5% derates), in ps:

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - FF
   * - setup, ing_valid and ing_data[0]
     - +0.1
     - +0.1
   * - hold, ing_valid and ing_data[0]
     - -0.9 to -1.4
     - -0.4 to -0.7
   * - setup and hold, eg2_credit
     - +4.9 to +6.4 and -4.7 to -6.0
     - +3.5 to +4.3 and -3.2 to -4.0
   * - setup and hold, ring_rx_valid
     - +8.3 to +11.7 and -7.8 to -10.7
     - +7.2 to +8.9 and -6.6 to -8.1
   * - clock-to-output, four outputs
     - -0.5 to -1.4
     - -0.5 to -1.2

The input differences on eg2_credit and ring_rx_valid come from the top
taking a pin's capacitance as one lump where the block times its RC (the
ring_rx_valid port net is 20 fF), so the check allows 2 ps at outputs and
15 ps at inputs. The tool's raw models miss those bars: with the clock port's
driver in every arc, SS setup was off by -74 to -94 ps and outputs by +72 to
+81 ps; without the derates carried in, SS setup was off by -26 to -49 ps;
with the latest clock-to-output in the FF view, outputs were off by +285 to
+306 ps.

``make handoff-check-bad`` damaged a copy of each view and saw each
read-back fail: a changed chain file against the manifest, a truncated LEF
(ODB-0292), a Liberty without ing_valid, a SPEF without the ing_valid net
(read_spef gave no warning, the annotation count caught it) and an SDC that
names a missing port.

Not covered
-----------

Shift mode has no Liberty view: ``write_timing_model`` gives the scan ports
no arc, because their clocks are generated from test_clk on gates inside the
block, and the manifest says so. The reset arcs stay as the tool wrote them,
plain setup arcs without derate, since the block bounds the resets with
set_max_delay, which the model ignores. Each output arc has one table, so
the SS view is about 19 ps optimistic for hold at the top on the compared
outputs. The SDC's reference pins lie inside the block, so a top can use the
SDC only when it reads the block flat. The LEF macro is a rectangle, so a
top's placer still sees the keep-out as occupied and must read the property.
