First synthesis and the replica queue depth
===========================================

The first synthesis of the full RTL ran at REPLICA_QUEUE_DEPTH = 64, the
plan's value, with the flow of this repository at the slow corner (yosys
through OpenROAD-flow-scripts, LVT and SLVT, no ABC adder map). It gave
73,560 cells against the estimate of about 50,000. The depth is the sizing
parameter. The statement of work accepts 32 to 96 once trial synthesis gives
the area, and the specification (section Replica queues and depth) narrows
that to 32 to 64, because above 64 the tag hold binds first. The second
synthesis therefore ran at 32, the value in that range that comes nearest the
estimate, and the RTL now sets 32.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flops
     - clock gates
     - macros
     - area (um2, macros included)
     - standard-cell area (um2)
   * - 64
     - 73,560
     - 11,891
     - 24
     - 10
     - 21,550
     - about 8,930
   * - 32
     - 57,969
     - 9,699
     - 24
     - 10
     - 19,700
     - about 7,080

Lines from the synthesis report at depth 32 (synth_stat.txt)::

    57969 1.97E+04 cells
     9697 2.83E+03   DFFHQNx1_ASAP7_75t_L
       24    6.299   ICGx1_ASAP7_75t_L
        8  1.1E+04   fakeram_256x128
        2 1.38E+03   fakeram_256x64
   Chip area for module '\trowel_mrb': 19700.472160

The count stays about 16% above the estimate at the smallest depth that the
statement of work accepts.
The largest contributors are the reference counts (about 14,000 generic cells
before mapping, with predecoded line addresses so that four decrements fit one
cycle), the replica queues, and the sequence numbers that oldest-first
scheduling adds to every queue entry. The depth changes only how far a slow
destination may lag before ingress stalls. At 32 the queue-full hold is
reachable, since 64 tags can be outstanding, so the slow-destination run now
stalls ingress on the full queue rather than on the tags.

Not checked here: timing, which the placement runs record, and the count
after scan, clock tree and repair.
