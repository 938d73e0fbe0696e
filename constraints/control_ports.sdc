# ======================================================================
# control_ports.sdc    SpaceWire, SPI, reset and BIST ports
# ======================================================================

# ----------------------------------------------------------------------
# Outputs against the core clock
# ----------------------------------------------------------------------

# Output budgets count from the clk_core pin, as a board sees them, so the
# clock tree's insertion delay is charged to the chip. Each SpaceWire
# output changes between 2.0 ns after one pin edge and 2.0 ns after the
# next. The window reaches past a core period, so both delays are negative.
# Data and strobe of a port leave registers on one tree, so their skew
# stays far below the bit of three core periods.
set spacewire_outputs [get_ports {spw*_dout spw*_sout}]
set_output_delay -clock clk_core -max -2.0 $spacewire_outputs
set_output_delay -clock clk_core -min -2.0 $spacewire_outputs

# The 4 mA pads take about 6 ns into 5 pF at the slow corner, so the SPI
# and BIST outputs change between 3.0 ns after one pin edge and 3.0 ns
# after the next. Their readers sample them far more slowly: spi_miso on
# the host's SCK, bist_done and bist_fail as levels.
set slow_outputs [get_ports {spi_miso bist_done bist_fail}]
set_output_delay -clock clk_core -max -3.0 $slow_outputs
set_output_delay -clock clk_core -min -3.0 $slow_outputs

# ----------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------

# SpaceWire data and strobe are sampled through synchronizers on clk_core.
# Their paths to the first stage are bounded, and not held, so that the
# skew between D and S at the samplers stays below 3 ns.
set spacewire_inputs [get_ports {spw*_din spw*_sin}]
set_max_delay 3.0 -ignore_clock_latency -from $spacewire_inputs
set_false_path -hold -from $spacewire_inputs

# SPI pins are sampled through synchronizers at 10 MHz SCK at most, so one
# core period bounds their paths and no hold applies.
set spi_inputs [get_ports {spi_sck spi_cs_n spi_mosi}]
set_max_delay $core_period_ns -ignore_clock_latency -from $spi_inputs
set_false_path -hold -from $spi_inputs

# rst_n asserts asynchronously and is released through reset synchronizers,
# or straight to every register in test mode; its bound is set per mode.
set_max_delay $reset_max_ns -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
