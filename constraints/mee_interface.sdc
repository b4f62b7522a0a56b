# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram views are typical only, so their arcs take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set key_reference [at_mean_arrival key_clk]

proc interface_ports {pattern direction} {
  return [get_ports -filter "direction == $direction" $pattern]
}

# NoC, north edge
set_input_delay {*}$core_reference -max 500 [interface_ports noc_* input]
set_input_delay {*}$core_reference -min 0 [interface_ports noc_* input]
set_output_delay {*}$core_reference -max 500 [interface_ports noc_* output]
set_output_delay {*}$core_reference -min 0 [interface_ports noc_* output]

# Controller, south edge
set_input_delay {*}$core_reference -max 380 [interface_ports mc_* input]
set_input_delay {*}$core_reference -min 0 [interface_ports mc_* input]
set_output_delay {*}$core_reference -max 380 [interface_ports mc_* output]
set_output_delay {*}$core_reference -min 0 [interface_ports mc_* output]

# Poison query, west edge
set_input_delay {*}$core_reference -max 450 [interface_ports poison_* input]
set_input_delay {*}$core_reference -min 0 [interface_ports poison_* input]
set_output_delay {*}$core_reference -max 450 [interface_ports poison_* output]
set_output_delay {*}$core_reference -min 0 [interface_ports poison_* output]

# Key load, west edge, on key_clk
set_input_delay {*}$key_reference -max 2000 [interface_ports key_load_* input]
set_input_delay {*}$key_reference -min 0 [interface_ports key_load_* input]
set_output_delay {*}$key_reference -max 2000 [interface_ports key_load_* output]
set_output_delay {*}$key_reference -min 0 [interface_ports key_load_* output]

# TEST PORTS
# The tester takes 40% of the period on each side. Bit 23 of each scan bus is the key_clk chain.
set core_test_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set key_test_budget [expr {0.4 * [get_property [get_clocks key_clk] period]}]
set key_scan_in [get_ports {scan_in[23]}]
set key_scan_out [get_ports {scan_out[23]}]
set core_scan_in [delete_from_list [get_ports scan_in*] $key_scan_in]
set core_scan_out [delete_from_list [get_ports scan_out*] $key_scan_out]

set_input_delay {*}$core_reference -max $core_test_budget [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core_reference -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_reference -max $core_test_budget $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$key_reference -max $key_test_budget $key_scan_in
set_input_delay {*}$key_reference -min 0 $key_scan_in
set_output_delay {*}$key_reference -max $key_test_budget $key_scan_out
set_output_delay {*}$key_reference -min 0 $key_scan_out

# RESETS
# Reset pins are asynchronous, so they take a bound instead of a clock. In functional mode they
# reach only the synchronizers. Under the scan bypass they also reach the gates of the ports'
# valid and ready outputs, and an output's own budget (2000 ps on the key port) comes off this
# bound, which leaves those gates 1000 ps.
set_max_delay 3000 -ignore_clock_latency -from [get_ports {core_rst_n key_rst_n}]
# Reset pins are asynchronous to both clocks, so they have no hold check
set_false_path -hold -from [get_ports {core_rst_n key_rst_n}]

# KEY HANDSHAKE
# The request crosses through a two-flop synchronizer. The held key and slot change only with a
# word taken on the port, which stays closed from the request's rise until the acknowledge of the
# core's copy has been seen, so these crossings only need a bound of one core_clk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks key_clk] -to [get_clocks core_clk]
# The acknowledge returns through a two-flop synchronizer under the same bound
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks key_clk]
# The clocks are asynchronous, so nothing from key_clk is held to a core_clk edge
set_false_path -hold -from [get_clocks key_clk] -to [get_clocks core_clk]
# Nor is anything from core_clk held to a key_clk edge
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks key_clk]
