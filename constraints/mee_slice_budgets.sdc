# PORT BUDGETS MEASURED AT THE TOP
# The slice's layout was closed against the first budgets of its interface constraints, which
# assumed a top register and a repeated wire in front of each port. Flat timing of the routed
# hierarchy showed the top spending more on every port group, so sign-off holds the slice to
# the measured shares here, over the delays of the interface constraints. Each is the top's
# worst share over the four slices, in the base and in the ECO revision, plus 30 ps for the
# top's own driver against the BUFx4 that sign-off puts on each port.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# Dispatch, round keys, write responses and the registered reset
set north_inputs [get_ports {core_rst_n rq_* rk_* bq_*}]
set_input_delay {*}$core_reference -max 730 $north_inputs
set_input_delay {*}$core_reference -min 0 $north_inputs

# The result handshake's ready comes straight from a top register beside the slices, and feeds
# the slice's longest path behind an input
set_input_delay {*}$core_reference -max 390 [get_ports res_ready]
set_input_delay {*}$core_reference -min 0 [get_ports res_ready]

# Data beats for the XOR, from the south strip's controller registers through the top's gates
set xf_inputs [get_ports -filter "direction == input" xf_*]
set_input_delay {*}$core_reference -max 700 $xf_inputs
set_input_delay {*}$core_reference -min 0 $xf_inputs

# Keystream, results, ready flags and freed tags, to top registers
set slice_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_output_delay {*}$core_reference -max 640 $slice_outputs
set_output_delay {*}$core_reference -min 0 $slice_outputs

# TEST PORTS
# The tester takes 40% of the period on each side, and the top's scan links to and from the
# slice add up to 200 ps
set test_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core_reference -max [expr {$test_budget + 200}] [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_reference -max [expr {$test_budget + 160}] [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
