# Lugger-IQ hand-off views

foreach name {LQ_VIEW LQ_ODB LQ_VIEWS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 751 "set $name"
  }
}
set view $::env(LQ_VIEW)
set views $::env(LQ_VIEWS)
set design $::env(DESIGN_NAME)
set estimate [expr {[info exists ::env(LQ_ESTIMATE)] && $::env(LQ_ESTIMATE) eq "1"}]
set corner_libraries {
  ss WC_NLDM_LIB_FILES
  tt TC_NLDM_LIB_FILES
  ff BC_NLDM_LIB_FILES
}
file mkdir $views

# Read the database
puts "views: reading $::env(LQ_ODB)"
read_db $::env(LQ_ODB)
set block [ord::get_db_block]

# Abstract and netlist
# Cells without signal pins (taps, fill and decaps) are left out of the netlist, as in the
# flow's own final netlist.
if { $view eq "abstract" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          incr signal_pins
        }
      }
      if { $signal_pins == 0 } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
  puts "views: wrote $views/$design.lef and $views/$design.v"
  exit
}

# Find the clock tree
# Before the tree the clk port drives every register, and the clocks stay ideal.
set clock_net [[$block findBTerm clk] getNet]
set ::clock_tree_built [expr {[llength [$clock_net getITerms]] <= 16}]
if { !$::clock_tree_built } {
  puts "views: note: no clock tree in this database, so the clocks are ideal"
}

# Corner: parasitics and timing model
# The session loads the one corner, because with several corners loaded the timing model of
# the fast corner gets the slow clock-to-output. The macro has a typical view only, which
# stands in at every corner.
if { [dict exists $corner_libraries $view] } {
  foreach library [concat $::env([dict get $corner_libraries $view]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
  set spef $views/${design}_$view.spef

  # Check the model's constraints
  # The SDC has no driving cells, because write_timing_model would count the clock port's
  # driver into every arc. scan_en stays free, as in the implementation flow, so that the
  # scan ports keep their arcs.
  if { ![info exists ::env(LQ_MODEL_SDC)] || ![file exists $::env(LQ_MODEL_SDC)] } {
    utl::error FLW 753 "set LQ_MODEL_SDC to the model's constraints"
  }
  set ::env(LQ_SCAN_EN_FREE) 1

  # Estimate the parasitics from placement, for trial runs only
  # OpenROAD crashes on the SDC's set_load after an estimate, so the SDC comes first here.
  if { $estimate } {
    puts "views: note: parasitics estimated from placement (LQ_ESTIMATE=1), not extracted"
    read_sdc $::env(LQ_MODEL_SDC)
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement -spef_file $spef
  } else {
    set routed 0
    foreach net [$block getNets] {
      if { [$net getWire] ne "NULL" } {
        incr routed
      }
    }
    if { $routed == 0 } {
      utl::error FLW 752 "$::env(LQ_ODB) has no routing to extract"
    }

    # Extract the parasitics, then read the SDC
    # The SDC measures the mean clock arrival on the extracted tree. Its port loads are timed
    # only from a SPEF read after them, so the SPEF is read again.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    read_sdc $::env(LQ_MODEL_SDC)
    read_spef $spef
  }
  if { $::clock_tree_built } {
    set_propagated_clock [all_clocks]
  }
  report_worst_slack -max
  report_worst_slack -min

  write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
  puts "views: wrote $spef and $views/${design}_$view.lib"
  exit
}

# Mode: constraints
# All three corners are loaded, so that the reference pin of the port delays is the one
# nearest the mean clock arrival at every corner.
if { $view ni {func shift} } {
  utl::error FLW 754 "LQ_VIEW $view is none of abstract, ss, tt, ff, func and shift"
}
define_corners {*}[dict keys $corner_libraries]
dict for {corner variable} $corner_libraries {
  foreach library [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
dict for {corner variable} $corner_libraries {
  read_spef -corner $corner $views/${design}_$corner.spef
}
unset -nocomplain ::env(LQ_SCAN_EN_FREE)
set sdc_prefix [expr { [info exists ::env(LQ_SDC_PREFIX)] ? $::env(LQ_SDC_PREFIX) : "" }]
read_sdc $::env(PROJECT_DIR)/constraints/$sdc_prefix$view.sdc
write_sdc -no_timestamp $views/${design}_$view.sdc
puts "views: wrote $views/${design}_$view.sdc"
