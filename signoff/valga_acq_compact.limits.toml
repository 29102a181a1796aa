# Valga-ACQ limits of the compact derivative: the block's own, in a 2:1 outline from 65% starting
# utilization, at no more power than release 1.4
include = "signoff/valga_acq.limits.toml"

# Outline: 2:1 with the long side south, at least 64% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3200000

# Power at typical on the workload run, release 1.4's 92.53 mW
[[goal]]
figure = "power_mw"
max = 92.53
