# Hold mend on the closed database, 900 MHz grade

foreach name {LQ_SDC_FILE LQ_CLOSE_ODB LQ_MEND_SPEF LQ_MEND_HOLD_MARGIN LQ_MEND_CELL RESULTS_DIR REPORTS_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 781 "set $name"
  }
}
set results $::env(RESULTS_DIR)

# Read the slow and fast corners
define_corners slow fast
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $library
}
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $library
}

# Read the closed database and its extraction
puts "mend: reading $::env(LQ_CLOSE_ODB)"
read_db $::env(LQ_CLOSE_ODB)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
proc read_extracted { spef } {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
read_extracted $::env(LQ_MEND_SPEF)
set ::env(LQ_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(LQ_SDC_FILE)
read_extracted $::env(LQ_MEND_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -min

# Find the hold endpoints below the margin on the extraction
# repair_timing estimates the parasitics of the whole design once the routed database is opened
# for changes, and on that estimate the closure's last miss read +5 ps, so each endpoint is
# taken here from the extraction and given a buffer of its own.
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                -slack_max $::env(LQ_MEND_HOLD_MARGIN)] {
  set pin [get_property $path endpoint]
  lappend endpoints [list [get_full_name $pin] [get_property $path slack]]
}
puts "mend: [llength $endpoints] hold endpoints below $::env(LQ_MEND_HOLD_MARGIN) ps"
if { [llength $endpoints] > 20 } {
  utl::error FLW 782 "mend: [llength $endpoints] endpoints is more than a mend, so close the design again"
}

# Buffer each endpoint
remove_fillers
global_route -start_incremental
set start_cells {}
foreach inst [$block getInsts] {
  lappend start_cells [$inst getName]
}
set index 0
set changed_nets {}
foreach entry $endpoints {
  lassign $entry pin_name slack
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  puts [format "mend: %s at %+.2f ps, buffer lq_mend_buf_%d on %s" $pin_name $slack $index [$net getName]]
  lappend changed_nets [$net getName]
  insert_buffer -buffer_cell $::env(LQ_MEND_CELL) -net [$net getName] -load_pins [get_pins $pin_name] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name lq_mend_buf_$index -net_name lq_mend_net_$index
  incr index
}

# Legalize the new buffers alone
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [string match lq_mend_buf_* [$inst getName]] == 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets again
foreach name $changed_nets {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_5_mend_congestion.rpt
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_mend_drc.rpt -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 783 "the design has unrouted nets"
}

# Fill, connect supplies and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_sdc -no_timestamp $results/5_5_mend.sdc
write_db $results/5_5_mend.odb
puts "mend: wrote $results/5_5_mend.odb with $index buffers"
