# Registers near failing setup on a repaired global-route database: capture and launch slack at SS,
# hold at FF, clock arrival, and the worst path, in a session of its own
#
# Run in the grade's flow environment (make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/g900/config.mk
# WORK_HOME=... run RUN_SCRIPT=runs/probes/g900_kept_register.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(LQ_RC_FIT)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(LQ_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

proc probe_value { pin property } {
    set value [get_property $pin $property]
    if { ![string is double -strict $value] || abs($value) > 1e6 } { return "-" }
    return [format %.1f $value]
}

set latest -1e9
foreach clock_pin [all_registers -clock_pins] {
    set late [get_property $clock_pin arrival_max_rise]
    if { [string is double -strict $late] && $late < 1e6 && $late > $latest } { set latest $late }
}
puts [format "probe: latest register clock arrival at SS %.1f ps" $latest]
puts "probe: register  capture(D)  launch(QN)  hold(D)  hold(SI)  clock arrival"
foreach pin [get_pins -quiet [all_registers -data_pins]] {
    if { [get_property $pin lib_pin_name] ne "D" } { continue }
    set slack [get_property $pin slack_max]
    if { ![string is double -strict $slack] || $slack >= 5 } { continue }
    set inst [get_full_name [get_cells -of_objects $pin]]
    puts "probe: $inst [probe_value $pin slack_max] [probe_value [get_pins $inst/QN] slack_max]\
      [probe_value $pin slack_min] [probe_value [get_pins $inst/SI] slack_min]\
      [probe_value [get_pins $inst/CLK] arrival_max_rise]"
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout input_pins} -digits 1
foreach pin [get_pins -quiet [all_registers -data_pins]] {
    if { [get_property $pin lib_pin_name] ne "D" } { continue }
    set slack [get_property $pin slack_max]
    if { ![string is double -strict $slack] || $slack >= 0 } { continue }
    set inst [get_full_name [get_cells -of_objects $pin]]
    puts "probe: worst launch path of $inst"
    report_checks -path_delay max -from [get_pins $inst/CLK] -fields {slew cap fanout} -digits 1
}
