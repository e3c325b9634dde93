# Functional mode: core clock at 120 MHz, fabric clock at 50 MHz
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test controls off
# Scan shift and the reset bypass have a mode of their own.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Interconnect
set interconnect_inputs [get_ports {req_valid req_op* req_addr* req_core* req_part* req_txn* req_wdata* req_wstrb* wbk_valid wbk_addr* wbk_core* wbk_part* wbk_data* wbk_dirty wbk_last rsp_ready}]
set interconnect_outputs [get_ports {req_ready wbk_ready rsp_valid rsp_data* rsp_core* rsp_txn* rsp_err rsp_last rsp_nocache}]
set_input_delay {*}$core_clock -min 0.0 $interconnect_inputs
set_input_delay {*}$core_clock -max 3.3 $interconnect_inputs
set_output_delay {*}$core_clock -min 0.0 $interconnect_outputs
set_output_delay {*}$core_clock -max 3.3 $interconnect_outputs

# Snoop
set snoop_inputs [get_ports snp_ready]
set snoop_outputs [get_ports {snp_valid snp_addr* snp_op snp_mask*}]
set_input_delay {*}$core_clock -min 0.0 $snoop_inputs
set_input_delay {*}$core_clock -max 3.75 $snoop_inputs
set_output_delay {*}$core_clock -min 0.0 $snoop_outputs
set_output_delay {*}$core_clock -max 3.75 $snoop_outputs

# Memory controller
set memory_inputs [get_ports {mem_rd_ready mem_fill_valid mem_fill_data* mem_fill_id* mem_fill_err mem_fill_last mem_wb_ready}]
set memory_outputs [get_ports {mem_rd_valid mem_rd_addr* mem_rd_id* mem_fill_ready mem_wb_valid mem_wb_addr* mem_wb_data* mem_wb_err mem_wb_last}]
set_input_delay {*}$core_clock -min 0.0 $memory_inputs
set_input_delay {*}$core_clock -max 4.2 $memory_inputs
set_output_delay {*}$core_clock -min 0.0 $memory_outputs
set_output_delay {*}$core_clock -max 4.2 $memory_outputs

# AHB-Lite on the fabric clock
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs
set_input_delay {*}$fabric_clock -max 10.0 $ahb_inputs
set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs
set_output_delay {*}$fabric_clock -max 10.0 $ahb_outputs

# Test ports, a quarter of the period outside
# Chain 8 and the parts of scan_en and test_mode that reach the fabric registers are on hclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [concat $core_scan_inputs $test_controls]
set_input_delay {*}$core_clock -max 2.083 [concat $core_scan_inputs $test_controls]
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_output_delay {*}$core_clock -max 2.083 $core_scan_outputs
set_input_delay {*}$fabric_clock -min 0.0 [get_ports scan_in[8]]
set_input_delay {*}$fabric_clock -max 5.0 [get_ports scan_in[8]]
set_input_delay {*}$fabric_clock -min 0.0 -add_delay $test_controls
set_input_delay {*}$fabric_clock -max 5.0 -add_delay $test_controls
set_output_delay {*}$fabric_clock -min 0.0 [get_ports scan_out[8]]
set_output_delay {*}$fabric_clock -max 5.0 [get_ports scan_out[8]]

# Resets
# Both assert asynchronously and are released through a two-flop synchroniser, so
# the pin has no clock. A bound of one period keeps its wire to the synchroniser short.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Crossings between clk and hclk
# Only the two-flop synchronisers and the data they qualify cross, and that data is
# held stable through a four-phase handshake. The bound of one core period keeps
# each crossing wire shorter than a cycle, and hold does not apply.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
