# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Functional mode: no chain is bypassed
set_case_analysis 0 [get_ports scan_mode]

# scan_en stays free, so that placement, the tree and hold repair see both the functional
# and the shift paths at once. Sign-off times the two modes apart.

# DRIVERS AND LOADS
# The top drives every input through a BUFx4 and loads every output with 4 fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES, BUDGETS AND EXCEPTIONS OF EVERY MODE
source constraints/mee_slice_interface.sdc

# OUTPUT BUDGET OF THE LAYOUT
# Sign-off holds each output to the top's measured share of 0.64 ns (signoff/mee_slice.toml),
# which leaves the slice less than the interface constraints' 650 ps. The layout takes the
# measured share, so that placement and repair see it: one output whose register stood 50 um
# from the north edge missed by 12 ps at sign-off while the flow read 44 ps to spare.
set_output_delay {*}$core_reference -max 640 $slice_outputs

# INPUT BUDGETS OF THE LAYOUT
# Sign-off holds the inputs to the top's measured shares as well, which the interface
# constraints' 280 and 350 ps left unseen: with the SRAM clock gates the tree's mean arrival
# moved 12 ps later, and xf_valid into the keystream's request gate, checked at the gate's early
# clock pin, fell from +26.3 to +15.1 ps at sign-off.
set_input_delay {*}$core_reference -max 730 [get_ports {core_rst_n rq_* rk_* bq_*}]
set_input_delay {*}$core_reference -max 390 [get_ports res_ready]
set_input_delay {*}$core_reference -max 700 $xf_inputs
