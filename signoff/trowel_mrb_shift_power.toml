# the shift power case, run only for power and ir: the chains shift random
# data at test_clk's period from the first edge to the core reset
[power]
workload = "test=shift"
mode = "shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
