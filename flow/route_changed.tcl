# Lugger-IQ detailed routing after a closure or an ECO, then fill and supplies
#
# Reads the database that flow/close.tcl or eco/prod.tcl wrote after global routing
# (LQ_ROUTE_IN), and writes the routed one (LQ_ROUTE_OUT). The nets that the closure or the ECO
# changed have no wires and are routed from their global routes; the others keep their wires.
#
# The router can stop with DRT-1231 on a pin without an access point, on a net that was not
# touched. In run mend_base a retry in the session that stopped kept the stopped router's 280
# violations unchanged over three iterations, and new sessions that first removed the wires of
# the failing pin's instance each stopped again at another register's pin in the third
# iteration (attempts 1 to 3 of run mend_base2: SE, SE and D pins of payload registers). The
# base's first detailed routing, which routed every net from its global route, never stopped so.
# So, as 'signoff help closing' (ECOs on a routed block) reports, a session that stops on
# DRT-1231 marks the retry file and ends with FLW-0781, and the next session removes the wires
# of every net but the supplies, keeping the global routes, and routes them all. LQ_ROUTE_ALL = 1 starts
# in that mode. A stop in that mode ends the stage.

foreach name {LQ_ROUTE_IN LQ_ROUTE_OUT LQ_ROUTE_DRC LQ_ROUTE_RETRY NUM_CORES FILL_CELLS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 782 "set $name"
  }
}
set route_all [expr { [file exists $::env(LQ_ROUTE_RETRY)]
                      || ([info exists ::env(LQ_ROUTE_ALL)] && $::env(LQ_ROUTE_ALL) eq "1") }]

puts "route_changed: reading $::env(LQ_ROUTE_IN)"
read_db $::env(LQ_ROUTE_IN)
set block [ord::get_db_block]

# Remove the wires of every net but the supplies, in the mode that routes them all
if { $route_all } {
  set cleared 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "route_changed: routing every net from its global route; removed the wires of $cleared nets"
} else {
  puts "route_changed: routing the nets without wires from their global routes"
}

# Route in detail
set_thread_count $::env(NUM_CORES)
set drc_report $::env(LQ_ROUTE_DRC)
file delete -force $drc_report
if { [catch {tee -variable route_log "detailed_route -output_drc $drc_report -verbose 1"} message] } {
  if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name] } {
    utl::error FLW 776 "detailed_route failed: $message"
  }
  if { $route_all } {
    utl::error FLW 778 "detailed_route stopped on DRT-1231 at $pin_name while routing every net"
  }
  set stream [open $::env(LQ_ROUTE_RETRY) w]
  puts $stream $pin_name
  close $stream
  utl::error FLW 781 "detailed_route stopped on DRT-1231 at $pin_name; every net is routed again\
    in a new session"
}
if { ![design_is_routed] } {
  utl::error FLW 772 "the design has unrouted nets"
}

# Stop on violations that the router left, which sign-off's routing and DRC checks would find:
# run mend_base's closure retry ended its iterations at 280 and the stage went on. The router
# writes an empty report when it leaves none, so a missing report fails too.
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

# The routed database is extracted and timed by flow/extract.tcl in a session of its own

# Write the database
# The database is written last, so that it exists only when every step has passed.
write_db $::env(LQ_ROUTE_OUT)
puts "route_changed: wrote $::env(LQ_ROUTE_OUT)"
