# Marmolada-SCID functional mode

set_units -time ps -capacitance fF

# core_clk, 1105.92 MHz
create_clock -name core_clk -period 904.22 [get_ports core_clk]
set_clock_uncertainty -setup 27.13 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi_clk, the divide-by-two of core_clk
# The chip's divider drives axi_clk with its rising edges on every second
# rising edge of core_clk, so it is declared as a clock of twice the period
# with aligned edges, and the crossings are timed as single-cycle paths.
create_clock -name axi_clk -period 1808.44 -waveform {0 904.22} [get_ports axi_clk]
set_clock_uncertainty -setup 54.26 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Scan enable
# Hold scan_en low, because functional mode never shifts. The shift mode
# times the scan paths at the tester clock.
set_case_analysis 0 [get_ports scan_en]

# Port groups
set llr_inputs [get_ports {llr_valid llr_data[*] llr_last}]
set llr_outputs [get_ports llr_ready]
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set desc_outputs [get_ports desc_ready]
set res_inputs [get_ports res_ready]
set res_outputs [get_ports {res_valid res_data[*] res_status[*]}]
set axil_inputs [get_ports {axil_*} -filter "direction == input"]
set axil_outputs [get_ports {axil_*} -filter "direction == output"]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $llr_outputs
set_load 8 [get_ports {desc_ready res_valid res_data[*] res_status[*] axil_* scan_out[*]} -filter "direction == output"]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# West, SCI-2 LLRs
set_input_delay {*}$core_outside -max 362 $llr_inputs
set_input_delay {*}$core_outside -min 0 $llr_inputs
set_output_delay {*}$core_outside -max 362 $llr_outputs
set_output_delay {*}$core_outside -min 0 $llr_outputs

# West, SCI-1 descriptors
set_input_delay {*}$core_outside -max 452 $desc_inputs
set_input_delay {*}$core_outside -min 0 $desc_inputs
set_output_delay {*}$core_outside -max 452 $desc_outputs
set_output_delay {*}$core_outside -min 0 $desc_outputs

# East, results
set_input_delay {*}$core_outside -max 407 $res_inputs
set_input_delay {*}$core_outside -min 0 $res_inputs
set_output_delay {*}$core_outside -max 407 $res_outputs
set_output_delay {*}$core_outside -min 0 $res_outputs

# North, AXI4-Lite
set_input_delay {*}$axi_outside -max 904 $axil_inputs
set_input_delay {*}$axi_outside -min 0 $axil_inputs
set_output_delay {*}$axi_outside -max 904 $axil_outputs
set_output_delay {*}$axi_outside -min 0 $axil_outputs

# South, resets
set_input_delay {*}$core_outside -max 452 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$axi_outside -max 904 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]

# South, scan ends
# Chain 15 holds the axi_clk flip-flops, so its ends are on axi_clk.
set_input_delay {*}$core_outside -max 452 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 452 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 452 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_outside -max 452 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[15]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The macros have a typical view only, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
