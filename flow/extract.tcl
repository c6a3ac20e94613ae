# Extraction in a session of its own

# Check the inputs
# A detailed route in the session that extracted diverged (run close_first_trial), so extraction
# always runs apart from the repair session.
foreach name {LQ_EXTRACT_ODB LQ_EXTRACT_SPEF RCX_RULES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 781 "set $name"
  }
}
if { ![file exists $::env(LQ_EXTRACT_ODB)] } {
  utl::error FLW 782 "$::env(LQ_EXTRACT_ODB) does not exist"
}
# Read the corners, the database and the layer settings
# The layer settings need the libraries' units.
define_corners slow fast
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $library
}
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $library
}
read_db $::env(LQ_EXTRACT_ODB)
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LQ_EXTRACT_SPEF)
puts "extract: wrote $::env(LQ_EXTRACT_SPEF)"

# Report slack on the extraction
if { [info exists ::env(LQ_EXTRACT_REPORT)] && $::env(LQ_EXTRACT_REPORT) ne "" } {
  # The SDC measures the mean clock arrival on the parasitics read before it, and port loads are
  # timed only from a SPEF read after it, so the SPEF is read twice.
  read_spef -corner slow $::env(LQ_EXTRACT_SPEF)
  read_spef -corner fast $::env(LQ_EXTRACT_SPEF)
  set ::env(LQ_SCAN_EN_FREE) 1
  set ::clock_tree_built 1
  read_sdc $::env(LQ_SDC_FILE)
  read_spef -corner slow $::env(LQ_EXTRACT_SPEF)
  read_spef -corner fast $::env(LQ_EXTRACT_SPEF)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 1
  puts "extract: $::env(LQ_EXTRACT_REPORT): [sta::endpoint_violation_count max] setup endpoints fail,\
    [sta::endpoint_violation_count min] hold endpoints fail,\
    [sta::max_slew_violation_count] pins over their transition limit,\
    [sta::max_capacitance_violation_count] over capacitance"
}
