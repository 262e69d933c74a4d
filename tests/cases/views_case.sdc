# Constraints of the timing model case

set_units -time ps -capacitance fF

# core_clk, as in the functional mode
create_clock -name core_clk -period 904.22 [get_ports core_clk]
set_clock_uncertainty -setup 27.13 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ports
set_input_delay -clock core_clk 362 [get_ports {llr_data[0]}]
set_output_delay -clock core_clk 362 [get_ports llr_ready]
set_load 4 [get_ports llr_ready]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
