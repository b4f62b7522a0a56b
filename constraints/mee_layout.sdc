# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name key_clk -period 5000 [get_ports key_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk key_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk key_clk}]

# MODE
# Functional mode: the reset synchronizers are in use and no chain is bypassed
set_case_analysis 0 [get_ports scan_mode]

# scan_en stays free, so that placement, the tree and hold repair see both the functional
# and the shift paths at once. Sign-off times the two modes apart.

# DRIVERS AND LOADS
# Neighbouring blocks drive every input through a BUFx4 and load every output with 4 fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# SLEW TARGET
# The layout repairs data slews to 260 ps, 60 ps inside the library's 320 ps limit. Nets from the
# south strip to the north strip cross the slice row, where no repeater can stand, and sign-off's
# timer read up to 17% more slew on them than the layout's own timer did on the same wires.
set_max_transition 260 [current_design]

# DERATES, BUDGETS AND EXCEPTIONS OF EVERY MODE
source constraints/mee_interface.sdc

# SCAN ENABLE
# scan_en switches only in shift mode, at the 10 ns shift period, so the layout gives it the whole
# core_clk cycle rather than the functional test budget. It still gets its buffer tree and hold repair.
set_input_delay {*}$core_reference -max 0 [get_ports scan_en]

# SCAN OUTPUTS
# Most of the top's scan outputs are driven straight by a slice's scan output, and the slice's
# sign-off gives the top 560 ps of the period from that pin (its output budget of 0.56 ns in
# signoff/mee_slice.toml), of which the tester takes 400. With the tester's 400 ps alone those
# paths had about 170 ps of slack, so nothing repaired the top's wires behind the slices' pins,
# and flat timing's port check read a share of 564.4 ps at u_slice2/scan_out[8]. The layout
# therefore starts those paths at the slices' pins and holds the top's wires to what the budget
# leaves after the tester and the uncertainty (130 ps). An output delay of 560 ps at the ports
# would count the slice's own clock-to-output again: on the fixed slice outline of release 1.2
# it read -8.9 ps at scan_out[118] with 51 ps of top wires.
set_max_delay 560 -from [get_pins u_slice*/scan_out*] -to $core_scan_out

# SLICE OUTPUTS
# The slice's sign-off gives the top 640 ps of the period after each data output (its output
# budget in signoff/mee_slice.toml), counted from the mean early clock arrival at the slice's
# registers, about 365 ps after the clock port at SS. Nothing else holds the top to that share:
# the slices' views give the real clock-to-output, so a path with slack to spare can still take
# more of the period than the slice left it, as u_slice0/res_value[35] did at 652.2 ps on the
# first routed top with the key handshake mends. The layout therefore starts these paths at the
# slices' pins, where a path delay counts from zero and the capture clock's latency is added, and
# gives them what the budget leaves after that arrival, the slice's output wire (about 15 ps)
# and 10 ps of margin.
set slice_data_outputs [delete_from_list [get_pins -filter "direction == output" u_slice*/*] \
  [get_pins u_slice*/scan_out*]]
set_max_delay 250 -from $slice_data_outputs
