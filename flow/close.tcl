# Lugger-IQ timing closure on the routed database: repair, legalization and global routing of
# the changed nets

foreach name {LQ_SDC_FILE RESULTS_DIR REPORTS_DIR RCX_RULES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 771 "set $name"
  }
}
set results $::env(RESULTS_DIR)

# Read the slow and fast corners
# The macro has a typical view only, which stands in at both corners.
define_corners slow fast
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $library
}
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $library
}

# Read the routed and filled database with its final mesh
puts "close: reading $results/5_4_mesh.odb"
read_db $results/5_4_mesh.odb
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Read the routed parasitics
# flow/extract.tcl extracted them in a session of its own. The extraction rules serve both
# corners. The SDC measures the mean clock arrival on the parasitics read before it, and port
# loads are timed only from a SPEF read after it, so the SPEF is read twice.
proc read_extracted { spef } {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
if { ![file exists $results/5_4_close_before.spef] } {
  utl::error FLW 775 "$results/5_4_close_before.spef does not exist"
}
read_extracted $results/5_4_close_before.spef
set ::env(LQ_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(LQ_SDC_FILE)
read_extracted $results/5_4_close_before.spef
set_propagated_clock [all_clocks]

# Report slack and limits
proc report_state { step } {
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  puts "close: $step: [sta::endpoint_violation_count max] setup endpoints fail,\
    [sta::endpoint_violation_count min] hold endpoints fail,\
    [sta::max_slew_violation_count] pins over their transition limit,\
    [sta::max_capacitance_violation_count] over capacitance"
}
report_state "routed"

# Record the cells and connections before repair
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set start_pins [$net getName] [lsort $pins]
}

# Hold the clock tree
# Registers and clock gates cannot be resized, since their other sizes are barred.
set clock_nets 0
set queue [list [[$block findBTerm clk] getNet]]
set seen [dict create]
while { [llength $queue] } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [[$iterm getMTerm] getIoType] ne "INPUT" || [$master isBlock]
         || ![regexp {^(BUF|INV|ICG)} [$master getName]] } {
      continue
    }
    if { ![regexp {^ICG} [$master getName]] } {
      $inst setDoNotTouch 1
    }
    foreach output [$inst getITerms] {
      if { [[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "close: holding $clock_nets clock nets and their buffers"

# Repair setup, then hold
# On a fully routed database repair takes the parasitics of the nets that it changes from the
# global routes that the router builds from the wires, and some of those miss a pin (RSZ-0074,
# seen on a three-pin net whose pins all lie within 0.5 um). Such a net loses its wires and is
# reconnected, so that global routing takes it up again. The database then counts as unrouted,
# and repair estimates the changed nets from placement and keeps the SPEF for the rest. The
# margins cover that estimate until the changed nets are routed and extracted.
remove_fillers
global_route -start_incremental
est::set_parasitics_src placement
set rerouted {}
proc repair_routed { arguments } {
  global block rerouted
  for {set attempt 1} {$attempt <= 20} {incr attempt} {
    if { ![catch {tee -variable repair_log "repair_timing $arguments"} message] } {
      return
    }
    if { [regexp {GRT-0703} $repair_log] && [lsearch -exact $arguments -skip_buffering] < 0 } {
      puts "repair: global routing lost a pin of a changed net (GRT-0703), so repair goes on by sizing only"
      append arguments " -skip_buffering -skip_gate_cloning -skip_buffer_removal"
      continue
    }
    if { ![regexp {RSZ-0074\] [^\n]* net '([^']+)'} $repair_log -> net_name] } {
      utl::error FLW 773 "repair_timing $arguments failed: $message"
    }
    set net [$block findNet $net_name]
    puts "close: removing the wires of $net_name, which global routing does not follow"
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend rerouted $net_name
  }
  utl::error FLW 774 "repair_timing $arguments stopped on RSZ-0074 $attempt times"
}
repair_routed "-setup -setup_margin 5 -repair_tns 100 -verbose"
repair_routed "-hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose"
puts "close: [llength $rerouted] nets lost their wires for repair: $rerouted"
report_state "repaired"

# Legalize the new and resized cells
# Every other cell is locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
       && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the changed cells
set touched [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    dict set touched $name 1
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if { [[$inst getMaster] getName] ne $master } {
    dict set touched $name 1
    incr resized
  } elseif { [$inst getLocation] ne [list $x $y] } {
    dict set touched $name 1
    incr moved
  }
}
puts "close: $added cells added, $resized resized, $moved moved"

# Remove the wires of every net whose pins changed or moved
set cleared 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  set pins {}
  set moved_pin 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins $inst_name/[[$iterm getMTerm] getName]
    if { [dict exists $touched $inst_name] } {
      set moved_pin 1
    }
  }
  if { $moved_pin || ![dict exists $start_pins [$net getName]]
       || [dict get $start_pins [$net getName]] ne [lsort $pins] } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "close: removed the wires of $cleared nets"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_close_congestion.rpt

# Write the globally routed database and the constraints
# flow/close_route.tcl routes the changed nets in detail in a session of its own, so that a retry
# after DRT-1231 starts from this database and not from the state of a router that stopped.
write_sdc -no_timestamp $results/5_4_close.sdc
write_db $results/5_4_close_grt.odb
puts "close: wrote $results/5_4_close_grt.odb"
