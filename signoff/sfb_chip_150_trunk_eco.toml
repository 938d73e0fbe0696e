# ======================================================================
# sfb_chip_150_trunk_eco.toml    Trunk ECO sign-off of the 150 MHz grade
# ======================================================================

include = "signoff/sfb_chip_150.toml"

# ----------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------

# The trunk stage rewrites only the pin access of clk_core's trunk nets on
# Metal1 to Metal5 and their vias. Everything else must come out of it as
# the timing stage left it.
[frozen]
start  = "$build/8_timed.odb"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "metal-only ECO of the clk_core trunk after the timing stage"

# ----------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1
