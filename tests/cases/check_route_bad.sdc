# Constraints of the design that the route check must reject

set_units -time ps -capacitance fF

# Clock far too fast for the flip-flop
create_clock -name clk -period 10 [get_ports clk]

# Ports, one of them missing and flag_out left out
set_input_delay 0 -clock clk [get_ports data_in]
set_output_delay 0 -clock clk [get_ports data_out]
set_input_delay 0 -clock clk [get_ports scan_in]
