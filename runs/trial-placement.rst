Trial placement
===============

The trial run took the full RTL at REPLICA_QUEUE_DEPTH = 32 through
synthesis at SS, the scripted floorplan (macro row, keep-out, pins, taps, M1
to M9 grid), scan replacement and stitching, global placement, resizing,
detailed placement and timing repair at SS and FF (`make place`, four
threads, commit 37c334d). Timing was then read again from the repaired
database in three sessions, with the flow's constraints and with each mode's.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after repair
     - 60,563
   * - design area
     - 21,139 um2, 54.2% of the core less the keep-out (39,014 um2)
   * - setup WNS, func, SS
     - +4.5 ps, TNS 0
   * - setup WNS, shift, SS
     - +814.7 ps, TNS 0
   * - hold WNS, func
     - +0.6 ps after repair (992 endpoints repaired)
   * - scan
     - 32 chains of 302 to 303 flops (0.33%), 2 lockup latches, 6 clock gates cloned
   * - SLVT share at synthesis
     - about 11% of cells
   * - floorplan check
     - all targets met

The worst setup path runs from the header register of the ingress stage
through the tag-hold decision into the write-data command register, the
commit fan-out that the specification names among the longest paths::

    Startpoint: u_ingress.wr_hdr[6]$_DFFE_PP_
    Endpoint: u_ingress.wr_data[95]$_DFFE_PP_
     36   28.97   67.43   46.81  114.18 ^ place13855/Y (BUFx6f_ASAP7_75t_L)
      2   15.49  131.57   84.83  350.87 v _054220_/Y (OR4x1_ASAP7_75t_SL)
     39   50.55   52.97   54.24  726.35 v place10670/Y (BUFx10_ASAP7_75t_L)
                                874.60   data arrival time
                                  4.50   slack (MET)

The next paths in the list end in the completion table's sent bits and error
bits from the same start point. The ring-to-core crossing has 324 ps of slack
against its bound of one core period.

.. image:: img/trial-placed.png

The picture (flow/layout_image.tcl) shows the macro row along the south edge
with the bank channels filled by the command and read registers, and the logic
drawn toward the centre of the area above the row. The northeast corner is
empty, as the keep-out requires.

Not run or not judged here: the clock tree, routing and congestion (so no
overflow or DRC figure), parasitics, and the FF corner's setup. Placed slack
uses ideal clocks, so the port budgets are not yet measured against the mean
clock arrival.
