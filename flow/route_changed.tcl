# Lugger-IQ detailed routing of the nets that a closure or an ECO changed, then fill and supplies
#
# Reads the database that flow/close.tcl or eco/prod.tcl wrote after global routing
# (LQ_ROUTE_IN), and writes the routed one (LQ_ROUTE_OUT). The router can stop with DRT-1231 on a
# pin without an access point, on a net that repair did not touch (run mend_base: the
# scan-enable pin of a payload register, in the first iteration). As 'signoff help closing'
# (ECOs on a routed block) advises, the wires of that pin's instance's signal nets are removed
# and routing runs again. A retry in the session that stopped kept the stopped router's
# violations (run mend_base: 280, unchanged over three iterations), so the retry is a new
# session: this one adds the instance to the retry list (LQ_ROUTE_RETRY_LIST) and stops with
# FLW-0781, and the Makefile starts it again. Each session removes the wires of the nets of every
# instance on the list, keeping their global routes, before it routes.

foreach name {LQ_ROUTE_IN LQ_ROUTE_OUT LQ_ROUTE_DRC LQ_ROUTE_RETRY_LIST NUM_CORES FILL_CELLS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 782 "set $name"
  }
}
set retry_list $::env(LQ_ROUTE_RETRY_LIST)

puts "route_changed: reading $::env(LQ_ROUTE_IN)"
read_db $::env(LQ_ROUTE_IN)
set block [ord::get_db_block]

# Remove the wires of the nets of each instance on the retry list
set retry_insts {}
if { [file exists $retry_list] } {
  set stream [open $retry_list]
  set retry_insts [split [string trim [read $stream]] "\n"]
  close $stream
}
set cleared {}
foreach inst_name $retry_insts {
  if { $inst_name eq "" } {
    continue
  }
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 783 "the retry list names $inst_name, which is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
}
puts "route_changed: [llength $retry_insts] instances on the retry list; removed the wires of\
  [llength $cleared] nets: $cleared"

# Route in detail
set_thread_count $::env(NUM_CORES)
set drc_report $::env(LQ_ROUTE_DRC)
file delete -force $drc_report
if { [catch {tee -variable route_log "detailed_route -output_drc $drc_report -verbose 1"} message] } {
  if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name] } {
    utl::error FLW 776 "detailed_route failed: $message"
  }
  set inst_name [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst_name [string map {\\ {}} $inst_name]
    set inst [$block findInst $inst_name]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 777 "detailed_route stopped on DRT-1231 at $pin_name, whose instance is not found"
  }
  if { [lsearch -exact $retry_insts [$inst getName]] >= 0 } {
    utl::error FLW 778 "detailed_route stopped on DRT-1231 at $pin_name again after its nets lost their wires"
  }
  set stream [open $retry_list a]
  puts $stream [$inst getName]
  close $stream
  utl::error FLW 781 "detailed_route stopped on DRT-1231 at $pin_name; [$inst getName] is added to\
    the retry list, and routing runs again in a new session"
}
if { ![design_is_routed] } {
  utl::error FLW 772 "the design has unrouted nets"
}

# Stop on violations that the router left, which sign-off's routing and DRC checks would find:
# run mend_base's closure retry ended its iterations at 280 and the stage went on. The router writes an
# empty report when it leaves none, so a missing report fails too.
if { ![file exists $drc_report] } {
  utl::error FLW 779 "the router wrote no violation report $drc_report"
}
set stream [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if { $violations > 0 } {
  utl::error FLW 780 "detailed routing left $violations violations, see $drc_report"
}
puts "route_changed: detailed routing left no violations"

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The changed nets are extracted and timed by flow/extract.tcl in a session of its own

# Write the database
# The database is written last, so that it exists only when every step has passed.
write_db $::env(LQ_ROUTE_OUT)
puts "route_changed: wrote $::env(LQ_ROUTE_OUT)"
