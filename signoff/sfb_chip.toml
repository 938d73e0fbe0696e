# ======================================================================
# sfb_chip.toml    Sign-off configuration of sfb_chip
# ======================================================================

include = ["signoff/sfb_chip.limits.toml", "signoff/sfb_chip.project.toml"]
design  = "design.json"

# The power workload is the higher of the two peak loads, BIST on all nine
# macros at once; -D workload=test=workload,seed=1 gives the other, traffic
# under replay. Each run prints its load's window.
[vars]
workload       = "test=bist,seed=2"
build          = "build/sfb_chip"
core_period_ns = "7.5"

# Release 2.1's clock gates must take the peak at least 15% below release
# 2.0's (151.4 mW).
[[goal]]
figure = "power_mw"
max    = 128.7
