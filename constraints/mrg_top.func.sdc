# Top level, functional mode

# Clock
set period 943
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan held off
# Capture runs at the functional clock with the shift enable low. Shift paths are timed in mode shift.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The delay-line SRAMs have a typical view only, so they take a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Cluster replies
set_input_delay {*}$outside -max 470 [get_ports reply_*]
set_input_delay {*}$outside -min 0 [get_ports reply_*]

# Configuration lanes
set configuration_inputs [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set_input_delay {*}$outside -max 380 $configuration_inputs
set_input_delay {*}$outside -min 0 $configuration_inputs
set configuration_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_output_delay {*}$outside -max 380 $configuration_outputs
set_output_delay {*}$outside -min 0 $configuration_outputs

# Instruction words
set_output_delay {*}$outside -max 380 [get_ports insn_*]
set_output_delay {*}$outside -min 0 [get_ports insn_*]

# Scan ports
set share [expr {0.3 * $period}]
set_input_delay {*}$outside -max $share [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset
# rst_n is asynchronous at its pin and reaches only the first stage of the reset synchronizer. Bound the
# wire to that stage to one period, and drop its hold check, because the synchronizer resolves the arrival.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]
