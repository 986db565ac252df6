Run records
===========

One row per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates, 10% on the SRAMs, 28 ps setup and 8 ps hold
uncertainty, and ideal clocks before the clock tree. Utilization is taken
against the core less the keep-out. Figures that rest on the typical-only SRAM
views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS func / shift (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - area (um2)
     - record
   * - synth-64
     - 7b42a06 plus units
     - synthesis
     - not timed
     -
     -
     -
     -
     - 21,550
     - First synthesis and the replica queue depth
   * - trial-place
     - 37c334d
     - placement and timing repair
     - +4.5 / +814.7
     - 0
     - +0.6
     - not routed
     - not routed
     - 21,139
     - Trial placement
   * - trial-cts-grt
     - 8402cfa
     - clock tree and global route
     - -99.3 / +810.0
     - -8,070 (func)
     - -111.0 (func FF), -195.1 (shift SS)
     - 0
     - not routed
     - not measured
     - Trial clock tree and global route
   * - trial-cts-hold
     - b00eb14
     - clock tree
     - -17.1 / +818.5
     - -31.7 (func)
     - -88.5 (func FF), -29.8 (shift FF)
     - not routed
     - not routed
     - not measured
     - Clock tree: ring balance and hold repair
   * - trial-grt-sram
     - 7e46f7e
     - global route, no repair there
     - -61.5 / +815.3
     - -11,050 (func)
     - -70.3 (func FF)
     - 0
     - not routed
     - not measured
     - Global route with SRAM clocks on their launching registers' tree
   * - first-pass
     - 57e0272 (layout), 546b451 (sign-off)
     - GDS and the whole sign-off run
     - -16.6 / +820.3 (sign-off)
     - -122 and -33 (func setup and output setup)
     - -8.1 (func FF), -5.7 (shift FF)
     - 0 at global route
     - 1 router marker, no DRC marker beyond the stock ones
     - 9,075 cells, 21,715 with macros
     - First full pass to GDS and sign-off
   * - mutants-tests
     - 19fe65c
     - bench and mutants
     - not timed
     -
     -
     -
     -
     -
     - Bench tests for the surviving mutants
   * - cts-exp1
     - 2fbe222 settings on the first pass's placement
     - clock tree and global route
     - +0.8 after repair at global route (flow constraints)
     - 0
     - +10.0 (flow constraints)
     - 0
     - not routed
     - not measured
     - Clock tree for the routed result
   * - fp2
     - 2fbe222 (tree), dd8db58 (floorplan and mesh)
     - GDS and the sign-off run
     - -52.3 (output setup, sign-off) / +789.4 (flow)
     - -174.8 (func)
     - -14.2 (func FF), +5.1 (shift FF)
     - 0 at global route
     - 1 router marker
     - 8,913 um2 of cells
     - Clock tree for the routed result
   * - fp2g
     - efc894b on fp2's tree
     - global route
     - -5.4 (func constraints)
     - -10.1 (func)
     - -9.5 (func FF)
     - 0
     - not routed
     - not measured
     - Clock tree for the routed result
   * - handoff-trial
     - 060f310 on the first pass's layout
     - hand-off views read back
     - -18.9 / +820.3 (views)
     - 
     - -6.7 (func FF, views)
     -
     -
     -
     - Hand-off views on the first pass's layout
   * - slew-a
     - tree stage of this record on the release run's placement (17969a4)
     - clock tree and global route
     - -1.7 after repair at global route (flow constraints)
     -
     - +0.4 (flow constraints)
     - 0
     - not routed
     - not measured
     - Clock-path slew repair without chains
   * - slew-b
     - the same, buffers halfway (flow from the commit of its record)
     - clock tree and global route
     - +2.9 after repair at global route (flow constraints)
     -
     - -27.0 (flow constraints)
     - 0
     - not routed
     - not measured
     - Clock-path slew repair without chains
   * - release-1.0 attempt
     - 17969a4, clean checkout
     - ECO layout; sign-off FAIL, then cut off by the session's end
     - -2.0 (output setup, sign-off) / +791.7 (sign-off)
     - -2.0 (func, ECO stage)
     - -2.0 (func and shift FF, sign-off)
     - 0
     - 0 router markers, sign-off routing, drc and lvs pass
     - 68,185 cells, 55.0% of the core less the keep-out
     - Release 1.0 run, section Attempt at 17969a4
   * - release-1.0
     - 78a91f5, clean checkout
     - make signoff and make handoff completed; sign-off OPEN, release verdict FAIL
     - -2.0 (output setup, sign-off) / +791.7 (sign-off)
     - -2.0 (func, ECO stage)
     - -2.0 (func and shift FF, sign-off)
     - 0
     - 0 router markers, sign-off routing, drc and lvs pass
     - 68,185 cells, 55.0% of the core less the keep-out
     - Release 1.0 run
   * - taps-5
     - tree of its record less the gate balance, from synthesis (5136f00 placement)
     - clock tree and global route
     - -3.4 after repair at global route (flow constraints)
     -
     - +10.0 (flow constraints)
     - 0
     - not routed
     - not measured
     - Clock tree from taps, and port registers in bands
   * - taps-6
     - commit of its record, on taps-5's placement
     - clock tree and global route
     - +2.0 after repair at global route (flow constraints)
     -
     - +8.7 (flow constraints)
     - 0
     - not routed
     - not measured
     - Clock tree from taps, and port registers in bands
   * - taps-8
     - taps-6 with the ring muxes held through the tree builder, on taps-5's placement
     - clock tree and global route
     - -0.3 after repair at global route (flow constraints)
     -
     - +4.3 (flow constraints)
     - 0
     - not routed
     - not measured
     - Clock tree from taps, and port registers in bands
   * - release-1.1 attempt
     - 7e7c660, clean checkout
     - make signoff completed; sign-off FAIL, make signoff returned 2 (scan simulation's cell model)
     - -14.9 (setup, sign-off) / +797.8 (sign-off)
     - -72.5 (func, sign-off)
     - +7.3 (func and shift FF, sign-off)
     - 0
     - 0 router markers, sign-off routing, drc and lvs pass
     - 65,928 cells, 54.7% of the core less the keep-out
     - Release 1.1 attempt at 7e7c660
   * - eco-pass-2
     - second ECO pass of 7e7c660's flow with the route of touched nets, on a copy of the attempt's ECO layout
     - ECO layout, flow timing and sign-off slack and electrical
     - +4.8 (flow) / +797.8 (flow)
     - 0 (func, flow)
     - +6.5 (func and shift FF, flow)
     - 0
     - 0 router markers
     - 4 buffers more than the attempt
     - Release 1.1 attempt at 7e7c660, section Second ECO pass, trial
   * - release-1.1 attempt 2
     - c0fbea9, clean checkout
     - stopped in detailed routing; floorplan, placement, scan chains and clock tree equal by checksum to the first attempt's
     - not timed
     -
     -
     -
     - not routed
     - not measured
     - Release 1.1 attempt at c0fbea9
   * - eco-c0fbea9
     - ECO stage of c0fbea9 (one pass, route of touched nets and neighbours) on a copy of the first attempt's routed base layout
     - ECO layout, flow timing, sign-off and the project's checks of the final layout
     - +15.3 (flow and sign-off) / +796.9 (flow)
     - 0 (func, flow)
     - +7.2 (func and shift FF, flow)
     - 0
     - 0 router markers
     - 65,928 cells, 54.7% of the core less the keep-out
     - Release 1.1 attempt at c0fbea9, section ECO stage of c0fbea9
   * - eco-second-pass
     - second ECO pass (fb74fd1) on a copy of eco-c0fbea9's layout
     - ECO layout, flow timing, sign-off
     - +15.0 (flow) / +797.0 (flow)
     - 0 (func, flow)
     - +7.2 (func and shift FF, flow)
     - 0
     - 0 router markers
     - 1 buffer more than eco-c0fbea9
     - Release 1.1 attempt at c0fbea9, section Two trials on the same layouts
   * - eco-margin-20
     - ECO stage of c0fbea9 with a first-pass slew margin of 20%, on a copy of the first attempt's routed base layout
     - repair sessions only; stopped while its route waited for memory
     - +21.0 after the setup session (flow, base layout's wires)
     -
     - +10.0 after the hold session (FF, flow)
     -
     - not routed
     - 211 cells added, 6 resized in the setup session
     - Release 1.1 attempt at c0fbea9, section Two trials on the same layouts
   * - release-1.1
     - 8beca17, clean checkout
     - make signoff completed, with make handoff and the release verdict beside its sign-off; sign-off OPEN (mutants), release verdict FAIL on mutants
     - +15.0 (setup, sign-off) / +797.0 (sign-off)
     - 0 (func, sign-off)
     - +7.2 (func and shift FF, sign-off)
     - 0
     - 0 router markers, sign-off routing, drc and lvs pass
     - 65,929 cells, 54.7% of the core less the keep-out
     - Release 1.1 run
   * - snoop-zero-trial
     - 3568fa5 to 93a9eb5, a work folder of its own
     - snoop-zero ECO on the committed Release 1.1 layout to GDS and sign-off; sign-off FAIL (frozen placement, equiv, gatesim, rtl), mutants open; the patch script mended since, its patch alone passing equiv, gatesim and rtl
     - +6.0 (setup SS, ECO stage's own timing) / +796.3
     - 0
     - +6.7 (func and shift FF)
     - 0
     - 0 router markers in both routes, sign-off routing and drc pass
     - 66,007 cells, 54.7% of the core less the keep-out
     - Release 1.2 ECO trial
   * - trial-aba51f3
     - aba51f3, clean clone
     - clock tree, stopped in its hold repair (scan inputs 380 ps short at SS after 2,262 buffers)
     - +26.2 / +749.3 at placement; +1.3 (func) after the tree's setup repair
     - 0 after the tree's setup repair
     - -379.8 (shift SS, scan_in[2]) in the tree's hold repair
     - not routed
     - not routed
     - not measured
     - Trials for the next release
   * - trial-7daa5bd
     - 7daa5bd, clean clone
     - detailed route of the base layout and sign-off slack on it; ECO stage stopped in its route (DRT-1231, then out of memory)
     - +27.0 / +727.7 at placement; -18.5 / +724.4 on the routed base layout (sign-off slack)
     - -123.3 (func, routed base layout)
     - -0.4 (func FF, routed base layout)
     - 0
     - 0 router violations
     - 1,872 hold buffers at tree and global route
     - Trials for the next release
   * - release-1.2
     - 3e8be5c, clean clone
     - ECO layout and sign-off (SIGNOFF FAIL on slack; mutants and sdc open)
     - -5.0 / +713.5 (ECO layout, SS)
     - -23.4 (func)
     - +7.1 (FF, both modes)
     - 0
     - 0 router markers; sign-off routing and drc pass
     - not measured
     - Release 1.2 run
   * - release-1.2-third-pass
     - 7250420 (third ECO pass) and e660504 (sign-off), on the release-1.2 build
     - third ECO pass on the second pass's route, sign-off (SIGNOFF OPEN: mutants and sdc on pending rows), hand-off
     - +11.2 / +713.5 (sign-off slack)
     - 0
     - +7.0 (FF, both modes)
     - 0
     - 0 router markers; sign-off routing, drc and lvs pass
     - 9,000.7 standard cells
     - Release 1.2 run, third ECO pass
