source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks come from the tester at the shift rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# TEST MODE
# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# SCAN
set scan_core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5000 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 5000 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# APB AND INTERRUPT
set apb_inputs [get_ports {apb_psel apb_penable apb_paddr* apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# ROOT COMPLEX AND AXI
# Functional ports stay connected while the chains shift, and the flops
# behind them toggle. They keep their functional budgets, which the shift
# period meets easily.
set rc_inputs [get_ports {rc_req_valid rc_req_sid* rc_req_pasid* rc_req_iova* rc_req_read rc_req_write rc_req_exec rc_req_priv rc_req_tag* rc_cpl_ready rc_prq_valid rc_prq_sid* rc_prq_pasid* rc_prq_addr* rc_prq_read rc_prq_write rc_prq_exec rc_prq_priv rc_prq_last rc_prq_group* rc_inv_ready rc_inv_done}]
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}]
set_input_delay {*}$core -max 500 $rc_inputs
set_input_delay {*}$core -min 0 $rc_inputs
set_input_delay {*}$core -max 590 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set rc_outputs [get_ports {rc_req_ready rc_cpl_valid rc_cpl_tag* rc_cpl_page* rc_cpl_read rc_cpl_write rc_cpl_exec rc_cpl_size* rc_cpl_fault rc_cpl_fault_reason* rc_cpl_did* rc_cpl_nested rc_prq_ready rc_inv_valid rc_inv_desc*}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlock axi_rready axi_awvalid axi_awaddr* axi_awid* axi_awlock axi_wvalid axi_wdata* axi_wstrb* axi_bready}]
set_output_delay {*}$core -max 500 $rc_outputs
set_output_delay {*}$core -min 0 $rc_outputs
set_output_delay {*}$core -max 590 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# RESETS
# The raw resets still gate the valid and ready outputs during shift. They
# are asynchronous and bounded to one core period, as in functional mode.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asynchronous inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The tester drives clk and pclk as separate clocks with no fixed phase, and
# no chain crosses between them. A crossing path ends on a D pin, which every
# flop ignores while the chains shift, so it has no hold relation here.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
