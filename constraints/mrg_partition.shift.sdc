# Partition, scan shift mode

# Clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The template SRAM has a typical view only, so it takes a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port drive and load
# The top's buffers drive every input, clk included. Set timing_view before reading this file to write the
# partition's timing views, which must carry no driving cell, because a view counts the driver of the clock
# into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
set share [expr {0.3 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $share $inputs
set_input_delay {*}$outside -min 0 $inputs

# Aligned bus and configuration requests
# The top's spine and hop registers drive these pins in this mode too, so they keep the functional mode's
# minimum of 25 ps, their fastest clock-to-output at FF.
set_input_delay {*}$outside -min 25 [get_ports {bus_* cfg_req_* traffic_enable}]
set_output_delay {*}$outside -max $share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
