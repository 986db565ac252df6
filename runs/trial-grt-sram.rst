Global route with SRAM clocks on their launching registers' tree
================================================================

This trial took the placement at the derived outline (220 x 187.92 um,
commit 1a1a045) through the clock tree with the SRAM clock buffers fed a gate
ahead of the registers that launch the macros' inputs (commit 7e46f7e), and
then through global route without repair (four threads). Timing at global
route was read with each mode's constraints in a session of its own, with
global-route parasitics and clock wires estimated on M5.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (placement parasitics)
     - at global route
   * - func setup WNS / TNS, SS
     - +2.2 ps / 0
     - -61.5 ps / -11,050 ps
   * - func hold WNS / TNS, FF
     - +9.7 ps / 0
     - -70.3 ps / -4,628 ps
   * - shift setup / hold WNS
     - not read
     - +815.3 ps / +0.3 ps (FF)
   * - core group 2 skew, FF
     - 36.9 ps
     - 119.1 ps
   * - core group means, SS
     - 538.6 to 551.2 ps
     - 551.6 to 598.2 ps
   * - port registers outside the 47.1 ps window
     - 0
     - 6
   * - hold buffers
     - 2,241
     - 2,241
   * - overflow, wire length
     - not routed
     - 0, 918,508 um

Lines from the global-route timing::

    GRT func slow setup worst slack -61.5 tns -11050.3
    GRT func fast hold worst slack -70.3 tns -4627.8
    Startpoint: u_ingress.wr_data[109]$_DFFE_PP_
    Endpoint: u_payload_buffer.g_bank[3].command_data[109]$_DFF_P_
     295.37  295.37   clock network delay (propagated)
     433.22  433.22   clock network delay (propagated)
             -70.27   slack (VIOLATED)

Diagnosis. The SRAM hold misses of the earlier trial are gone, but core group
2 grew by about 100 ps at bank 3's command registers. Both bank 3 SRAM clock
buffers stood at their macro pins, about 70 um from the leaf buffer that
feeds them, and that leaf also clocks the bank's write gate. The two stubs
hung about 140 um of wire on the leaf net, which the placement estimate did
not show. The setup misses are the same skew seen from the other side
(launch at 648 ps, capture at 506 ps).

Fix, in commit 57e0272: the SRAM clock buffers stand beside the feed net's
driver and drive the long wire to the macro themselves, and the global-route
stage repairs setup and hold on its own parasitics
(SKIP_INCREMENTAL_REPAIR = 0). Detailed routing was not run on this tree.
