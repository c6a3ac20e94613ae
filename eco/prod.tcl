# Lugger-IQ production ECO

# Check the session's settings
foreach name {LQ_BASE_ODB LQ_SDC} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    utl::error FLW 761 "set $name to an existing file"
  }
}
set estimate [expr {[info exists ::env(LQ_ESTIMATE)] && $::env(LQ_ESTIMATE) eq "1"}]
set route [expr {![info exists ::env(LQ_DETAILED_ROUTE)] || $::env(LQ_DETAILED_ROUTE) ne "0"}]
# Read the slow and fast corners
# The macro has a typical view only, which stands in at both corners.
define_corners ss ff
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ss $library
}
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ff $library
}

# Read the routed base database
puts "eco: reading $::env(LQ_BASE_ODB)"
read_db $::env(LQ_BASE_ODB)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Read the production constraints and parasitics
# scan_en stays free, as in the flow, so that hold repair sees the shift paths with the
# functional ones. The SDC measures the mean clock arrival on the parasitics that are read
# before it, and its port loads are timed only from a SPEF read after it, so the SPEF is read
# twice. An estimate from global routing is for trials only, and the SDC must come before it.
set ::env(LQ_SCAN_EN_FREE) 1
set ::clock_tree_built 1
if { [info exists ::env(LQ_SPEF_SS)] && [info exists ::env(LQ_SPEF_FF)] } {
  puts "eco: reading parasitics $::env(LQ_SPEF_SS) (ss) and $::env(LQ_SPEF_FF) (ff)"
  read_spef -corner ss $::env(LQ_SPEF_SS)
  read_spef -corner ff $::env(LQ_SPEF_FF)
  read_sdc $::env(LQ_SDC)
  read_spef -corner ss $::env(LQ_SPEF_SS)
  read_spef -corner ff $::env(LQ_SPEF_FF)
} elseif { $estimate } {
  puts "eco: note: parasitics estimated from global routing (LQ_ESTIMATE=1), a trial only"
  read_sdc $::env(LQ_SDC)
  estimate_parasitics -global_routing
} else {
  utl::error FLW 763 "set LQ_SPEF_SS and LQ_SPEF_FF to the base's parasitics, or LQ_ESTIMATE=1 for a trial"
}
set_propagated_clock [all_clocks]

# Count hold misses and slow nets
# The clock network keeps its own 120 ps limit and is left out of the net count.
proc report_limits { step } {
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  tee -variable slew_report -quiet "report_check_types -max_slew -violators -max_count 1000000"
  set slow_nets [dict create]
  set unread 0
  foreach line [split $slew_report "\n"] {
    if { ![regexp {\(VIOLATED\)} $line] } {
      continue
    }
    set pin ""
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      set pin [sta::find_pin $name]
    }
    if { $pin eq "" || $pin eq "NULL" } {
      incr unread
      continue
    }
    if { ![sta::is_clock $pin] && [$pin net] ne "NULL" } {
      dict set slow_nets [get_full_name [$pin net]] 1
    }
  }
  puts "eco: $step: [sta::endpoint_violation_count min] hold endpoints fail,\
    [sta::endpoint_violation_count max] setup endpoints fail,\
    [dict size $slow_nets] data nets over their transition limit\
    ([sta::max_slew_violation_count] pins, [sta::max_capacitance_violation_count] over capacitance)"
  if { $unread } {
    puts "eco: $step: note: $unread lines of the transition report could not be read"
  }
}
report_limits "base"

# Remove the fill
remove_fillers

# Record the base cells and connections
# Fill is left out. The allowance is counted over cells and macros, without taps.
set base [dict create]
set base_count 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { $type eq "CORE_SPACER" } {
    continue
  }
  dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { $type ne "CORE_WELLTAP" } {
    incr base_count
  }
}
set base_pins [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set base_pins [$net getName] [lsort $pins]
}
set allowance [expr {int(0.03 * $base_count)}]
puts "eco: base holds $base_count cells and macros, so at most $allowance may be added, removed,\
  resized or moved"

# Count the cells changed against the base
# Returns the names of added, resized and moved cells. Stops the ECO over the allowance, or if
# a held cell changed.
proc report_changes { step } {
  global block base base_count allowance held
  set touched {}
  set held_changed {}
  set held_seen 0
  set seen 0
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      continue
    }
    set name [$inst getName]
    if { ![dict exists $base $name] } {
      incr added
      lappend touched $name
      continue
    }
    incr seen
    lassign [dict get $base $name] master x y orient
    set other_master [expr {[[$inst getMaster] getName] ne $master}]
    set other_place [expr {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient}]
    incr resized $other_master
    incr moved $other_place
    if { $other_master || $other_place } {
      lappend touched $name
    }
    if { [dict exists $held $name] } {
      incr held_seen
      if { $other_master || $other_place } {
        lappend held_changed $name
      }
    }
  }
  set removed [expr {[dict size $base] - $seen}]
  set changed [expr {[llength $touched] + $removed}]
  puts [format "eco: %s: %d added, %d removed, %d resized, %d moved; %d cells changed, %.2f%% of %d (allowance %d)" \
    $step $added $removed $resized $moved $changed [expr {100.0 * $changed / $base_count}] $base_count $allowance]
  if { [llength $held_changed] || $held_seen != [dict size $held] } {
    utl::error FLW 769 "$step changed [llength $held_changed] and removed [expr {[dict size $held] - $held_seen}]\
      of the held registers, macros and clock-tree cells, such as [lindex $held_changed 0]"
  }
  if { $changed > $allowance } {
    utl::error FLW 764 "$step changed $changed cells, over the allowance of $allowance (3% of $base_count)"
  }
  return $touched
}

# Find the clock tree
# Walk from the clk port through buffers, inverters and clock gates, and stop at registers
# and macros.
set clock_nets [dict create]
set clock_cells {}
set queue [list [[$block findBTerm clk] getNet]]
while { [llength $queue] } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [dict exists $clock_nets [$net getName]] } {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [[$iterm getMTerm] getIoType] ne "INPUT" || [$master isBlock]
         || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] } {
      continue
    }
    lappend clock_cells $inst
    foreach output [$inst getITerms] {
      if { [[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
        lappend queue [$output getNet]
      }
    }
  }
}

# Hold registers, macros and the clock tree
# Clock nets and the tree's buffers and inverters are dont_touch. Registers, clock gates and
# macros are not, because repair cannot buffer an input of a dont_touch cell (ODB-1211, then
# RSZ-3006). They keep their cells all the same: scan flops and clock gates are barred from
# sizing and a macro has no other size, legalization locks them, and the count of changed
# cells stops the ECO if one of them changes.
set held [dict create]
set held_registers 0
set held_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict set held [$inst getName] 1
    incr held_macros
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] } {
    dict set held [$inst getName] 1
    incr held_registers
  }
}
set untouchable 0
foreach inst $clock_cells {
  dict set held [$inst getName] 1
  if { ![regexp {^ICG} [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr untouchable
  }
}
dict for {name net} $clock_nets {
  $net setDoNotTouch 1
}
puts "eco: holding $held_registers registers, $held_macros macros and [llength $clock_cells] clock-tree cells;\
  [dict size $clock_nets] clock nets and $untouchable tree buffers and inverters are dont_touch"
if { $held_registers == 0 || [llength $clock_cells] == 0 } {
  utl::error FLW 765 "found no registers or no clock tree to hold"
}

# Start incremental global routing
global_route -start_incremental

# Repair transitions and capacitance
# On a routed database, the global routes that the router builds from the wires miss some
# pins (RSZ-0074), so repair_design takes Steiner trees from placement for the nets that it
# changes and keeps the SPEF for the others. Without a source it uses wire load models
# (EST-0027). repair_timing selects the routed source by itself. The 5% margin leaves room for
# the estimate of the changed nets.
if { !$estimate } {
  est::set_parasitics_src placement
}
repair_design -slew_margin 5 -cap_margin 5
set reasons [dict create]
foreach name [report_changes "repair_design"] {
  dict set reasons $name transition
}

# Repair hold at SS and FF
# The 3 ps margin covers the same estimate. The buffer limit is the allowance, so a repair
# that cannot fit stops here.
# Some global routes that the router builds from the wires miss a pin (RSZ-0074). Such a net
# loses its wires and is connected again, so that global routing takes it up, and repair is run
# again.
proc repair_routed { arguments } {
  global block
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
      utl::error FLW 770 "repair_timing $arguments failed: $message"
    }
    set net [$block findNet $net_name]
    puts "eco: removing the wires of $net_name, which global routing does not follow"
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  utl::error FLW 771 "repair_timing $arguments stopped on RSZ-0074 $attempt times"
}
repair_routed "-hold -hold_margin 3 -max_buffer_percent 3 -verbose"
foreach name [report_changes "repair_timing -hold"] {
  if { ![dict exists $reasons $name] } {
    dict set reasons $name hold
  }
}

# Repair setup that the hold buffers took
repair_routed "-setup -setup_margin 0 -verbose"
foreach name [report_changes "repair_timing -setup"] {
  if { ![dict exists $reasons $name] } {
    dict set reasons $name setup
  }
}
report_limits "repaired"

# Legalize the new and resized cells
# Every other placed cell is locked, so that only new and resized cells move, and is placed
# again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $base $name]
       && [lindex [dict get $base $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: locked [llength $locked] unchanged cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set touched [report_changes "detailed_placement"]

# Record the changed cells
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(REPORTS_DIR)/6_0_eco_cells.txt w]
puts $record "# Generated by eco/prod.tcl (make prod-database): cells that the production ECO added,\
  resized, moved or removed against the routed base"
puts $record "# cell base_master production_master x_um y_um reason"
foreach name $touched {
  set inst [$block findInst $name]
  set was [expr {[dict exists $base $name] ? [lindex [dict get $base $name] 0] : "-"}]
  set reason [expr {[dict exists $reasons $name] ? [dict get $reasons $name] : "legalization"}]
  lassign [$inst getLocation] x y
  puts $record [format "%s %s %s %.3f %.3f %s" $name $was [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $reason]
}
dict for {name entry} $base {
  if { [$block findInst $name] eq "NULL" } {
    puts $record "$name [lindex $entry 0] - - - removed"
  }
}
close $record
puts "eco: wrote the changed cells to $::env(REPORTS_DIR)/6_0_eco_cells.txt"

# Remove the wires of every net whose pins changed or moved
set touched_names [dict create]
foreach name $touched {
  dict set touched_names $name 1
}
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
    if { [dict exists $touched_names $inst_name] } {
      set moved_pin 1
    }
  }
  if { $moved_pin || ![dict exists $base_pins [$net getName]]
       || [dict get $base_pins [$net getName]] ne [lsort $pins] } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: removed the wires of $cleared nets"

# Finish incremental global routing
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# Stop a trial after global routing
if { !$route } {
  estimate_parasitics -global_routing
  report_limits "trial, global routing"
  write_db $::env(RESULTS_DIR)/6_0_eco_trial.odb
  puts "eco: wrote $::env(RESULTS_DIR)/6_0_eco_trial.odb, a trial without detailed routing"
  exit
}

# Write the globally routed database and the production constraints
# flow/route_changed.tcl routes the changed nets in detail in a session of its own and writes
# 6_1_fill.odb, so that a retry after DRT-1231 (a pin without access point, on a net that was
# not touched) starts from this database and not from the state of a router that stopped.
# Extraction and timing of the routed database run in a session of their own too
# (flow/extract.tcl), as in the closure stage. An ECO session timed on its own extraction after
# the edits and the routing read setup at SS 3.3 ps above a fresh session and the sign-off
# command on the same parasitics (run prod_setup_trace).
set results $::env(RESULTS_DIR)
write_sdc -no_timestamp $results/6_1_fill.sdc
write_db $results/6_0_eco_grt.odb
puts "eco: wrote $results/6_0_eco_grt.odb and $results/6_1_fill.sdc"
