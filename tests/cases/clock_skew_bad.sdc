# Clocks of the clock skew case

create_clock -name core_clk -period 904.22 [get_ports core_clk]
create_clock -name axi_clk -period 1808.44 -waveform {0 904.22} [get_ports axi_clk]
