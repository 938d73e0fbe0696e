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

# ----------------------------------------------------------------------
# Power: the workload's activity, fed at the core supply pads
# ----------------------------------------------------------------------

# Feed points are where each core supply pad's strap meets the core ring,
# as the power grid stage writes them (reports/power_sources.txt).
[power]
workload = "$workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
sources.VDD = [
    ["TopMetal2", 2286.63, 1741.00],
    ["TopMetal2", 467.00, 2286.63],
    ["TopMetal2", 1741.00, 2286.63],
    ["TopMetal2", 1153.00, 313.69],
    ["TopMetal2", 313.69, 1251.00]
]
sources.VSS = [
    ["TopMetal2", 2259.26, 1831.33],
    ["TopMetal1", 559.44, 2270.88],
    ["TopMetal1", 1831.33, 2270.88],
    ["TopMetal1", 1046.21, 329.44],
    ["TopMetal2", 341.38, 1345.68]
]

# The I/O supplies feed only the pad ring, through its abutted buses; each
# is fed at its north supply pad's own TopMetal2 bus.
sources.IOVDD = [
    ["TopMetal2", 1153.00, 2353.75]
]
sources.IOVSS = [
    ["TopMetal2", 1251.00, 2412.75]
]
