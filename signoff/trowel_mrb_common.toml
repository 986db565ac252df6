# a flat design of about 64,000 cells, so every tool gets three times its time-out
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ports that the locked limits leave out, from the interface manual (sections
# Ports and Test): clocks, resets and static test pins, the scan ports, and the
# functional ports in shift mode, where they are held and ignored
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# clock-domain crossings (specification, Register ring crossing and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.csr_ack", "u_ring_node.csr_req"]
reason = "four-phase handshake between the ring node and the core registers, each side's request or acknowledgment through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.meta_n", "u_core_rst_ring_sync.meta_n"]
reason = "asynchronous core reset, released through a synchronizer in the core domain and seen by the ring side through one of its own"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.meta_n"]
reason = "asynchronous ring reset, released through a synchronizer in the ring domain"

# ahead of the qualified entries, since the first entry that matches takes a
# crossing and a chain may end on a ring node CSR register (scan_out[1] took
# u_ring_node.csr_addr[0] under the qualified entry in the attempt at 7e7c660)
[[crossing]]
scheme = "other"
from = ["u_ring_node.*", "u_ring_rst_sync.*"]
to = ["scan_out"]
modes = ["func"]
reason = "a chain that ends on a ring_clk register (a ring node register or the second stage of the ring reset synchronizer, as the stitching order of the placement gives) drives scan_out, which carries data only in shift mode; in func mode the SDC leaves scan_out false and the tester ignores it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.csr_addr", "u_ring_node.csr_write", "u_ring_node.csr_wdata"]
reason = "held by the ring side from raising csr_req until csr_ack returns, and taken by the core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.csr_rdata", "u_csr.csr_error"]
reason = "held by the core side while csr_ack is high, and sampled by the ring side only behind the synchronized acknowledgment"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a chain passes from a core tree to a ring tree, transparent while the launching clock is low"

# scan as the flow inserts it
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the registers by scan flops, regroups them onto the four group clock muxes and stitches the chains after synthesis; in func mode scan_mode and scan_en are low"
