# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
# The control clock gate passes every other clk pulse, so clk_ctrl rises on clk edges 1, 3, 5 and so on.
create_generated_clock -name clk_ctrl -source [get_ports clk] -edges {1 2 5} [get_pins u_ctrl_cg.u_icg/GCLK]
set_clock_uncertainty -setup 30 [get_clocks {clk clk_ctrl}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_ctrl}]

# MODE
# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The staging buffers and the command queue macro have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival clk_ctrl]

# COMMAND AND RESPONSE
set ports [get_ports {cmd_valid cmd_data[*] rsp_ready}]
set_input_delay {*}$core -max 450 $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports {cmd_ready rsp_valid rsp_data[*]}]
set_output_delay {*}$core -max 450 $ports
set_output_delay {*}$core -min 0 $ports

# AXI4 MANAGER
set ports [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core -max 550 $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core -max 550 $ports
set_output_delay {*}$core -min 0 $ports

# AXI4-LITE SUBORDINATE
set ports [get_ports -filter "direction == input" {s_axil_* ctrl_rst_n}]
set_input_delay {*}$control -max 800 $ports
set_input_delay {*}$control -min 0 $ports
set ports [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$control -max 800 $ports
set_output_delay {*}$control -min 0 $ports

# OTHER PORTS
set ports [get_ports {rst_n ctrl_clk_en scan_in[*]}]
set_input_delay {*}$core -max 550 $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports {scan_out[*]}]
set_output_delay {*}$core -max 550 $ports
set_output_delay {*}$core -min 0 $ports
