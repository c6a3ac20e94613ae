# Ready bits on a repaired global-route database: clock arrival, capture and launch slack at SS,
# the worst launch path to an endpoint that is not a ready bit, and hold at the data pin
#
# Run in the grade's flow environment, in a session of its own (make -f $FLOW_HOME/Makefile
# DESIGN_CONFIG=flow/g900/config.mk WORK_HOME=... run RUN_SCRIPT=runs/probes/g900_ready_bits.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(LQ_RC_FIT)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(LQ_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
proc v { pin property } {
  set value [get_property $pin $property]
  if { ![string is double -strict $value] || abs($value) > 1e6 } { return "-" }
  return [format %.1f $value]
}
set lat {}
foreach clock_pin [all_registers -clock_pins] {
  set a [get_property $clock_pin arrival_max_rise]
  if { [string is double -strict $a] && $a < 1e6 } { lappend lat $a }
}
set lat [lsort -real $lat]
puts "probe: registers [llength $lat] min [lindex $lat 0] median [lindex $lat [expr {[llength $lat]/2}]] max [lindex $lat end]"
foreach cell [get_cells -hierarchical *_ready*] {
  set name [get_full_name $cell]
  if { ![regexp {(left|right)_ready\[} $name] } { continue }
  set other 1e9
  set other_end -
  foreach path [find_timing_paths -from [get_pins $name/CLK] -group_path_count 200 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if { [regexp {_ready\[} $end] } { continue }
    set s [get_property $path slack]
    if { $s < $other } { set other $s ; set other_end $end }
  }
  puts "probe: $name clk [v [get_pins $name/CLK] arrival_max_rise] D [v [get_pins $name/D] slack_max] QN [v [get_pins $name/QN] slack_max] other [format %.1f $other] $other_end holdD [v [get_pins $name/D] slack_min]"
}
