# The workload run loads calibration over a faster ring to stay short; for power it is replayed with
# the ring at its signed-off 100 ns period.
[power]
workload = "test=workload +cfg_ns=100"
