Trial clock tree and global route
=================================

The trial placement was taken through the clock tree and global routing in a
separate work folder, on eight threads, with the hooks flow/cts_roots.tcl
(group muxes moved together to the centre of the register area at 102.5,
103.3 um, SRAM clock pins taken off the tree, clock wires estimated on M5) and
flow/cts_repair.tcl (SRAM clock pins hung on an ungated leaf of the group
that clocks most of their bank's registers, the constraints read again with
the tree built, the four core groups balanced with delay buffers at the mux
roots, timing repair). The run used setup repair only: the committed hook also
repairs hold, and that did not converge (5,739 buffers in 20 minutes, worst
hold stuck at -216.7 ps on u_csr.u_req_sync.meta), so it was stopped.
Detailed routing was started and stopped after 11 minutes in its first
iteration (60% done, 11,443 violations), because timing at global route was
far from met. No routed database, GDS or full sign-off run exists yet.

Clock tree by group after the tree (placement parasitics):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - SS mean / skew (ps)
     - FF mean / skew (ps)
   * - core 0 (2 delay buffers)
     - 2,330
     - 516.3 / 62.4
     - 291.2 / 46.7
   * - core 1
     - 2,423
     - 516.4 / 20.1
     - 297.3 / 12.0
   * - core 2 (3 delay buffers)
     - 2,423
     - 512.0 / 92.7
     - 294.4 / 54.1
   * - core 3
     - 2,423
     - 510.3 / 47.2
     - 293.4 / 32.6
   * - ring 0
     - 100
     - 235.2 / 1.6
     - 131.9 / 1.3

After the tree the four core group means lay within 6.1 ps of each other at
SS and FF (limit 20 ps), and every port register lay within the 47.1 ps
window. At global route group 2 grew to 548.2 ps at SS, the spread became
23.6 ps at SS and 19.8 ps at FF, and 31 port registers at SS fell outside the
window.

Global route (no overflow)::

    M2  690437  263539  38.17%  0 / 0 / 0
    M3  930687  387391  41.62%  0 / 0 / 0
    M7  651760   69930  10.73%  0 / 0 / 0
    Total 4462152 1336183 29.94%  0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 904685 um

Timing at global route, each mode with its own constraints::

    GRT func slow setup worst slack -99.3 tns -8070.1
    GRT func slow hold worst slack -92.3 tns -30740.6
    GRT func fast hold worst slack -111.0 tns -54093.7
    GRT shift slow setup worst slack 810.0 tns 0.0
    GRT shift slow hold worst slack -195.1 tns -15919.0
    GRT shift fast hold worst slack -117.9 tns -10914.0

Diagnosis. The func setup miss is at the egress outputs (eg0_data), whose
registers are clocked about 90 ps after the mean arrival once group 2 grows.
The func hold misses are at the SRAM inputs, which need delay, as the hold
budget of the specification foresees. The shift hold misses are ring-to-core
paths: in shift mode ring group 0 and core group 0 are one shift clock, but
the ring subtree is about 165 ps shorter than the core subtree. The fix is to
balance the ring subtree against core group 0 rather than to add hold
buffers, then to rebalance the core groups after global route.

.. image:: img/trial-grt.png

Not run: detailed routing to the end, the final report, GDS, parasitic
extraction and every layout and timing check of sign-off. The groups that need
no layout (lock, size, design, bench, coverage) passed on the same commit, and
mutants stood at 20 of 30.
