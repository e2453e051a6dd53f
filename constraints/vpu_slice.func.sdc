# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The bank macro has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# OWN PORTS
# Port registers sit at the front edge, and the late arrivals cover the far slice reached through a neighbour.
set ports [get_ports {ctl_in[*] opd_in[*]}]
set_input_delay {*}$outside -max 650 $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports {src_out[*] res_out[*]}]
set_output_delay {*}$outside -max 700 $ports
set_output_delay {*}$outside -min 0 $ports
# The write bus has no slice register and runs to the macro write pins.
set ports [get_ports {wr_in[*]}]
set_input_delay {*}$outside -max 500 $ports
set_input_delay {*}$outside -min 0 $ports

# FEEDTHROUGHS
# Spine to the far slice, front edge in and back edge out
set ports [get_ports {ft_ctl_in[*] ft_opd_in[*] ft_wr_in[*]}]
set_input_delay {*}$outside -max 250 $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports {ft_ctl_out[*] ft_opd_out[*] ft_wr_out[*]}]
set_output_delay {*}$outside -max 550 $ports
set_output_delay {*}$outside -min 0 $ports
# Far slice to the spine, back edge in and front edge out
set ports [get_ports {ft_src_in[*] ft_res_in[*]}]
set_input_delay {*}$outside -max 350 $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports {ft_src_out[*] ft_res_out[*]}]
set_output_delay {*}$outside -max 450 $ports
set_output_delay {*}$outside -min 0 $ports

# RESET, STRAP AND SCAN
set ports [get_ports {rst_n slice_id[*] scan_in[*]}]
set_input_delay {*}$outside -max 500 $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 500 $ports
set_output_delay {*}$outside -min 0 $ports
