# clock layers
# the first pass routed over half of the clock wire on M2 and M3, at about
# twice the resistance per um of the M5 estimate that the tree was balanced
# on, so clock nets are kept to M4 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MRB_CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
