# PBCH decoder, functional mode

# Core clock
# The period is the level's: its design description names it in ns (design.json for the
# 800 MHz grade, design_900.json for the 900 MHz grade, by the variable DESIGN_DESCRIPTION).
set design_description design.json
if {[info exists ::env(DESIGN_DESCRIPTION)]} { set design_description $::env(DESIGN_DESCRIPTION) }
set description_file [open $design_description]
set description [read $description_file]
close $description_file
if {![regexp {"port": "clk",\s*"period_ns": ([0-9.]+)} $description -> clk_period_ns]} {
  error "no clk period in $design_description"
}
set clk_period [expr {round($clk_period_ns * 1000.0)}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register port clock, asynchronous to clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Test pins in functional mode
# Hold scan shift off and keep the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports llr_ready]
set_load 10 [get_ports {res_* reg_ack reg_rdata* scan_out*}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# LLR stream from the demodulator
set llr_inputs [get_ports {llr_valid llr_data* llr_first llr_cell_id* llr_ssb_index* llr_context*}]
set_input_delay {*}$core_clock -max 500 $llr_inputs
set_input_delay {*}$core_clock -min 0 $llr_inputs
set_output_delay {*}$core_clock -max 500 [get_ports llr_ready]
set_output_delay {*}$core_clock -min 0 [get_ports llr_ready]

# Results to the cell-search controller
set_input_delay {*}$core_clock -max 625 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 625 [get_ports {res_valid res_payload* res_context* res_hypothesis* res_metric* res_crc_ok}]
set_output_delay {*}$core_clock -min 0 [get_ports {res_valid res_payload* res_context* res_hypothesis* res_metric* res_crc_ok}]

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$port_clock -max 4500 $reg_inputs
set_input_delay {*}$port_clock -min 0 $reg_inputs
set_output_delay {*}$port_clock -max 4500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# Resets, test pins and scan ports
# Chain 7 runs on reg_clk and chains 0 to 6 on clk.
set core_test_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 625 $core_test_inputs
set_input_delay {*}$core_clock -min 0 $core_test_inputs
set_input_delay {*}$port_clock -max 625 [get_ports {reg_rst_n scan_in[7]}]
set_input_delay {*}$port_clock -min 0 [get_ports {reg_rst_n scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 625 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_output_delay {*}$port_clock -max 625 [get_ports {scan_out[7]}]
set_output_delay {*}$port_clock -min 0 [get_ports {scan_out[7]}]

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

# Core reset
# rst_n is sampled by the first synchronizer stage as an asynchronous input on both edges,
# so the path is held within one core period and its hold check is left out.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_rst_sync_core/stage_*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_rst_sync_core/stage_*]

# Register port reset
# reg_rst_n enters its synchronizer the same way in the register port domain.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_cells u_rst_sync_reg/stage_*]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_cells u_rst_sync_reg/stage_*]

# Register handshake, port to core
# The request and the port reset cross through two-stage synchronizers. The core reads the held
# write flag, address and data only after the synchronized request, so one core period bounds them too.
set port_to_core [get_cells {u_regs/u_request_sync/stage_1* u_regs/u_port_reset_sync/stage_1* u_regs/access_write* u_regs/access_addr* u_regs/access_wdata*}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to $port_to_core
set_false_path -hold -from [get_clocks reg_clk] -to $port_to_core

# Register handshake, core to port
# The acknowledge and the core reset cross through two-stage synchronizers, and the port samples
# the held read data only after the synchronized acknowledge.
set core_to_port [get_cells {u_regs/u_port/u_ack_sync/stage_1* u_regs/u_port/u_core_reset_sync/stage_1* u_regs/u_port/reg_rdata*}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $core_to_port
set_false_path -hold -from [get_clocks clk] -to $core_to_port
