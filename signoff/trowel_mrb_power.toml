# full-rate broadcast, the functional power case
[power]
workload = "test=broadcast"
mode = "func"
