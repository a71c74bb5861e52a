# clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# mode
# shift mode holds scan_en high, so every scan mux selects SI and every clock gate passes the clock
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAMs have only a typical view, so they carry twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" {meta_* host_*}]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# every port
set data_inputs [get_ports -filter "direction == input" {ch* meta_* host_* rst_n scan_en scan_in[*]}]
set data_outputs [all_outputs]
set_input_delay {*}$outside -max 2500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2500 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
