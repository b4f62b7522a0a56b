# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram views are typical only, so their arcs take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the tree is built.
# Every input is registered at the slice's edge and every output leaves a register, so the
# budgets below are the top's share: its register and repeated wire, or wire and setup.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# Dispatch, round keys, write responses, result handshake and the registered reset, from top
# registers up to 400 um away
set north_inputs [get_ports {core_rst_n rq_* rk_* bq_* res_ready}]
set_input_delay {*}$core_reference -max 350 $north_inputs
set_input_delay {*}$core_reference -min 0 $north_inputs

# Data beats for the XOR, from the south strip's controller registers over up to 250 um
set xf_inputs [get_ports -filter "direction == input" xf_*]
set_input_delay {*}$core_reference -max 280 $xf_inputs
set_input_delay {*}$core_reference -min 0 $xf_inputs

# Keystream, results, ready flags and freed tags, to top registers up to 400 um away
set slice_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_output_delay {*}$core_reference -max 350 $slice_outputs
set_output_delay {*}$core_reference -min 0 $slice_outputs

# TEST PORTS
# The tester takes 40% of the period on each side
set test_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core_reference -max $test_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_reference -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
