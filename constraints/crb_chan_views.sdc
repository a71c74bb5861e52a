# clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode
# scan_en stays free, so that the timing model also carries the shift arcs through scan_in and scan_out

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAMs have only a typical view, so they carry twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# port load
# No driving cell is set: write_timing_model would count its delay into every arc, and the top adds its
# own drivers.
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# channel port
set channel_inputs [get_ports -filter "direction == input" ch_*]
set channel_outputs [get_ports -filter "direction == output" ch_*]
set_input_delay {*}$outside -max 600 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 540 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# link to the spine and relay to the outer neighbour
set link_inputs [get_ports -filter "direction == input" {up_* dn_* nbr_*}]
set link_outputs [get_ports -filter "direction == output" {up_* dn_* nbr_*}]
set_input_delay {*}$outside -max 750 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 750 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# reset, partition number and scan
set control_inputs [get_ports {rst_n part_id[*] scan_en scan_in[*]}]
set control_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 800 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 750 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
