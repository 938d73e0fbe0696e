# ======================================================================
# scan_static.sdc    Scan pins outside the shift mode
# ======================================================================

# The tester holds scan_en and scan_in still outside shift, so their paths
# are bounded to one core period and carry no hold check.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_max_delay $core_period_ns -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# scan_out is read by the tester only in shift, so outside it the path from
# the last register of each chain is only bounded.
set_max_delay $core_period_ns -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
