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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# channel port
set channel_inputs [get_ports -filter "direction == input" ch_*]
set channel_outputs [get_ports -filter "direction == output" ch_*]
set_input_delay {*}$outside -max 2540 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 2540 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# link, reset, partition number and scan
set other_inputs [get_ports -filter "direction == input" {up_* dn_* nbr_* rst_n part_id[*] scan_en scan_in[*]}]
set other_outputs [get_ports -filter "direction == output" {up_* dn_* nbr_* scan_out[*]}]
set_input_delay {*}$outside -max 2625 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 2625 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
