Clock tree: ring balance and hold repair
========================================

The second clock-tree trial started from the same placement as the trial
clock tree and global route, with three changes in flow/cts_repair.tcl: each
SRAM clock pin gets a buffer of its own fed from its group's tree two levels
above the register clock nets; the core groups are balanced in one step to
the latest group instead of one buffer at a time; and each ring root gets
delay buffers until its mean under shift_clk g matches core group g, because
in shift mode the two trees are one clock. Setup and hold repair then run in
turn, hold with a buffer cap so that a repair that does not converge ends the
repair and not the stage (six threads, clock-tree stage 16 min 45 s).

.. list-table::
   :header-rows: 1

   * - figure
     - first trial (tree)
     - this trial (tree)
   * - ring 0 against core 0 in shift mode, SS
     - about 240 ps short
     - 10.6 ps later (14 delay buffers)
   * - core group spread, SS / FF
     - 6.1 / 6.1 ps
     - 6.1 / 6.1 ps
   * - port registers outside the 47.1 ps window
     - 0
     - 0
   * - func setup WNS, SS
     - +3.4 ps (flow constraints)
     - -17.1 ps, TNS -31.7 ps
   * - func hold WNS, FF
     - not repaired
     - -88.5 ps, TNS -8,394 ps
   * - shift hold WNS, SS / FF
     - -216.7 ps (repair stopped)
     - +12.3 / -29.8 ps
   * - hold buffers
     - 5,739 when stopped
     - 4,130, then the buffer cap

Lines from the clock-tree log::

    [INFO RSZ-0046] Found 2830 endpoints with hold violations.
        0 |  0 |    0 | 0 | +0.0% | -109.336 | -31991.207 | u_descriptor_store.g_macro[0].u_sram.u_macro/wd_in[48]
    final |  0 | 4130 | 0 | +1.4% |  -88.673 |  -8311.933 | u_descriptor_store.g_macro[0].u_sram.u_macro/wd_in[63]
    [ERROR RSZ-0060] Max buffer count reached.
    [WARNING FLW-0816] hold repair stopped: RSZ-0060

Diagnosis. The ring-to-core hold misses of shift mode are gone. Every
remaining func hold miss is at descriptor macro 0: its clock buffer was fed
from a core group 2 net whose driver stands 121 um from the macro, which adds
112 ps at FF, so the macro is clocked at 404 ps while the registers that feed
its inputs, behind the bank's write clock gate, are clocked at 272 ps. The
hook chooses the connection point by the bank's registers and never sees
those gated registers. The next change is to choose it by the arrival at the
registers in the fan-in of the macro's inputs, to place the buffer beside the
macro's clock pin, and to refuse points more than about 40 um away.

Not run: global route on this tree (stopped in its overflow passes to keep
the time), detailed routing, and every layout check of sign-off.
