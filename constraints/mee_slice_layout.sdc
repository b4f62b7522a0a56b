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
