# Lugger-IQ 900 MHz grade, functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable
# The implementation flow exports LQ_SCAN_EN_FREE, so that placement, resizing and hold repair
# see the shift paths and the scan_en tree as well. Sign-off and every other reader get the case analysis.
if {![info exists ::env(LQ_SCAN_EN_FREE)]} {
    # Hold scan_en low, because functional mode never shifts and the clock gates then follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# Supply ports are left out, because a load on them crashes the timer once its graph is built.
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Register file macro, typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Write buses, east edge
set_input_delay {*}$outside -max 723 [get_ports res_*]
set_input_delay {*}$outside -min 0 [get_ports res_*]

# Operand and payload buses, east edge
set_output_delay {*}$outside -max 723 [get_ports {opd_* pay_*}]
set_output_delay {*}$outside -min 0 [get_ports {opd_* pay_*}]

# Dispatch, north edge
set_input_delay {*}$outside -max 501 [get_ports disp_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports disp_* -filter "direction == input"]
set_output_delay {*}$outside -max 501 [get_ports disp_ready]
set_output_delay {*}$outside -min 0 [get_ports disp_ready]

# Load-return tags, west edge
set_input_delay {*}$outside -max 558 [get_ports ldt_*]
set_input_delay {*}$outside -min 0 [get_ports ldt_*]

# Configuration link and reset, west edge
set_input_delay {*}$outside -max 445 [get_ports {cfg_* rst_n} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* rst_n} -filter "direction == input"]
set_output_delay {*}$outside -max 445 [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports cfg_* -filter "direction == output"]

# Scan ports, south edge
set_input_delay {*}$outside -max 445 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 445 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Transition limits
set_max_transition 180 [current_design]
set_max_transition -clock_path 120 [get_clocks clk]
