# CLOCKS
# The tester shifts at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan shift: every clock gate is open
set_case_analysis 1 [get_ports scan_mode]
# Scan shift: every scan flop loads its SI input from the previous flop of its chain
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# The top drives every input through a BUFx4 and loads every output with 4 fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES, BUDGETS AND EXCEPTIONS OF EVERY MODE
source constraints/mee_slice_interface.sdc
