# ======================================================================
# sfb_chip.project.toml    Sign-off settings shared by every grade
# ======================================================================

# ----------------------------------------------------------------------
# Built files, in the build folder that each grade's configuration names
# ----------------------------------------------------------------------

[files]
synth = "$build/1_synth.v"
odb   = "$build/8_final.odb"
gds   = "$build/8_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# Each grade's configuration gives its functional core period under [vars],
# and every mode's constraints read it.
[[mode]]
name = "func"
sdc  = ["constraints/sfb_chip_func.sdc"]
vars = { CORE_PERIOD_NS = "$core_period_ns" }

[[mode]]
name = "shift"
sdc  = ["constraints/sfb_chip_shift.sdc"]
vars = { CORE_PERIOD_NS = "$core_period_ns" }

[[mode]]
name = "bist"
sdc  = ["constraints/sfb_chip_bist.sdc"]
vars = { CORE_PERIOD_NS = "$core_period_ns" }

# ----------------------------------------------------------------------
# Pad views at each locked corner
# ----------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The bench's model holds the kit's array behind a read data mask, so the
# bist run can stick a bit of one macro.
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Port budgets, board drivers and loads of the specification
# ----------------------------------------------------------------------

[[timing.port]]
name    = "tx_sym*"
load_ff = 1000

[[timing.port]]
name    = "tx_clk_fwd"
load_ff = 1000

[[timing.port]]
name   = "clk_*"
driver = "sg13g2_IOPadOut16mA"

[[timing.port]]
name   = "rx_sym*"
driver = "sg13g2_IOPadOut16mA"

# Outputs against the clk_core pin edge: SpaceWire changes from 2.0 ns after
# one edge to 2.0 ns after the next, and the 4 mA outputs from 3.0 ns after
# one to 3.0 ns after the next (interface specification, section 3)
[[timing.port]]
name      = "spw*_dout"
output_ns = [-2.0, -2.0]

[[timing.port]]
name      = "spw*_sout"
output_ns = [-2.0, -2.0]

[[timing.port]]
name      = "spi_miso"
output_ns = [-3.0, -3.0]

[[timing.port]]
name      = "bist_*"
output_ns = [-3.0, -3.0]
optional  = true

[[timing.port]]
name     = "rx_sym*"
modes    = ["shift"]
input_ns = [20.0, 20.0]

[[timing.port]]
name      = "tx_sym*"
modes     = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_IOPadOut4mA"
load_ff = 5000

# ----------------------------------------------------------------------
# Board loads beyond the pads' Liberty limits
# ----------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_spw*_dout*/pad", "u_pad_spw*_sout*/pad", "u_pad_spi_miso*/pad",
          "u_pad_bist_done*/pad", "u_pad_bist_fail*/pad", "u_pad_scan_out_*/pad"]
reason = "the 5 pF board load lies above the output pads' Liberty limit (0.66 pF at 4 mA, 2.1 pF at 16 mA) and within their delay tables"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by placement after synthesis; the RTL ties scan_out low"

# ----------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------

# Scan stitching places one lockup latch where chain 3 leaves the clk_tx
# tree and one where chain 5 leaves the clk_rx tree.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 scan lockup latches between a lane clock tree and the clk_core tree (design plan, section 6.1)"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["spw0_din", "spw0_sin", "spw1_din", "spw1_sin", "spw2_din", "spw2_sin", "spw3_din", "spw3_sin"]
reason = "SpaceWire data and strobe are sampled on clk_core through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_sck", "spi_cs_n", "spi_mosi"]
reason = "SPI pins are sampled on clk_core through two-stage synchronizers"

# Every mode holds bist_en by case analysis, so no path is searched from
# it. The pin's start of BIST is exercised by the bist testbench run.
[[crossing]]
scheme = "static"
from   = ["bist_en"]
reason = "bist_en is held by case analysis in every mode (0 in func and shift, 1 in bist); in use its rising edge reaches clk_core through the two-stage synchronizer u_mbist_ctrl.u_sync_bist_en, with the low and high times of the interface specification, section 9.3"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released through one reset synchronizer per clock"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode rst_n bypasses the reset synchronizers and reaches every register directly"

# Soft resets and FIFO side resets
[[crossing]]
scheme = "reset"
from   = ["u_core.u_clk_rst.g_stretch[1].hold", "u_core.u_clk_rst.g_stretch[2].hold"]
reason = "the lane soft resets are stretched on clk_core and released through rst_sync on clk_tx and clk_rx (interface specification, section 8.1)"

# The core datapath reset is data to lane_tx_cdc's clk_tx side, which drops
# the held words on it, and that side's drained flag returns to clk_core.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_clk_rst.u_core_rst_sync.stage2"]
to     = ["u_core.u_lane.u_tx_cdc.u_core_sync.stage1"]
reason = "the clk_tx side of lane_tx_cdc samples the core datapath reset through the two-stage synchronizer u_core_sync and drains on it, so lane_tx sees read_valid and read_word change on clk_tx alone (interface specification, section 8.1)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_lane.u_tx_cdc.drained"]
reason = "the drained flag reaches clk_core through the two-stage synchronizer u_ready_sync, and ltx_used reads 8 until it is seen"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_clk_rst.u_core_rst_sync.stage2", "u_core.u_clk_rst.u_tx_rst_sync.stage2",
          "u_core.u_clk_rst.u_rx_rst_sync.stage2"]
reason = "the lane transmit reset reaches both sides of lane_tx_cdc, and the core datapath and lane receive resets both sides of the elastic buffer, each through an rst_sync of that side's own clock, so both pointers restart together (interface specification, section 8.1)"

# Lane transmit FIFO, clk_core to clk_tx. A pointer's top bit is the same
# in binary and Gray, and synthesis keeps either register for it.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_lane.u_tx_cdc.write_gray", "u_core.u_lane.u_tx_cdc.read_gray",
          "u_core.u_lane.u_tx_cdc.write_*[3]", "u_core.u_lane.u_tx_cdc.read_*[3]"]
reason = "Gray pointers, each bit through a two-stage synchronizer on the other side's clock"

# Each FIFO entry is a register of its own generate block, with its own
# gated clock (plan section 12.2).
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_lane.u_tx_cdc.g_word[*].word"]
reason = "an entry is read on clk_tx at read_bin only once the write pointer that covers it has passed the synchronizer"

# Elastic buffer and receiver status, clk_rx to clk_core, with the top
# bits matched as above
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_lane.u_elastic_buf.write_gray", "u_core.u_lane.u_elastic_buf.read_gray",
          "u_core.u_lane.u_elastic_buf.write_*[3]", "u_core.u_lane.u_elastic_buf.read_*[3]",
          "u_core.u_lane.u_elastic_buf.error_gray", "u_core.u_lane.u_elastic_buf.error_*[2]"]
reason = "Gray pointers and the Gray-coded code error count, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_lane.u_elastic_buf.g_word[*].word"]
reason = "erx_word loads an entry at read_bin only while the synchronized write pointer shows it written"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_lane.u_rx.aligned"]
reason = "the alignment level reaches clk_core through u_aligned_sync"

# ----------------------------------------------------------------------
# Power: the workload's activity, fed at the core supply pads
# ----------------------------------------------------------------------

# Both parts share one floorplan and grid. Feed points are where each core
# supply pad's strap meets the core ring, as the power grid stage writes
# them (reports/power_sources.txt).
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
