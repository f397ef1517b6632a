# PBCH decoder, scan shift mode

# Clocks
# Both clocks shift at 100 MHz and are timed together. Every chain stays within one clock, so
# no shift path crosses between them.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test pins in shift mode
# Hold every flip-flop on its scan input and every clock gate open, and take both resets
# straight from their pins past the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Resets in shift mode
# Both resets stay released while the chains shift. Through the bypass rst_n would otherwise
# reach llr_ready and res_valid in one step from port to port.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# Core clock ports and chains 0 to 6
set core_inputs [get_ports -filter "direction == input" {rst_n scan_en test_mode llr_* res_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {llr_* res_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register port ports and chain 7
set port_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[7]}]
set port_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay {*}$port_clock -max 5000 $port_inputs
set_input_delay {*}$port_clock -min 0 $port_inputs
set_output_delay {*}$port_clock -max 5000 $port_outputs
set_output_delay {*}$port_clock -min 0 $port_outputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views are typical only, so they carry twice the cell derate. Their
# setup checks are lengthened too. Their hold checks keep the library value, since an early
# derate below 1 would shorten them.
set sram_masters [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_check $sram_masters
