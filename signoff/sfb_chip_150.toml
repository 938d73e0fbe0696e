# ======================================================================
# sfb_chip_150.toml    Sign-off configuration of the 150 MHz grade
# ======================================================================

include = ["signoff/sfb_chip_150.limits.toml", "signoff/sfb_chip.project.toml"]
design  = "designs/sfb_chip_150.json"

# The power workload is the higher of the two peak loads, BIST on all nine
# macros at once; -D workload=test=workload,seed=1 gives the other, traffic
# under replay. Each run prints its load's window.
[vars]
workload       = "test=bist,seed=2"
build          = "build/sfb_chip_150"
core_period_ns = "6.666"

# Release 2.1's clock gates must take the peak at least 15% below release
# 2.0's (168.2 mW).
[[goal]]
figure = "power_mw"
max    = 142.9
