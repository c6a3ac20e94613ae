# Lugger-IQ scan insertion

# The flow sources this file twice. After floorplan the flops are unplaced and are swapped
# for scan flops. After global placement the swapped flops have locations and are stitched
# into chains.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Connect an instance pin to a net by pin name
proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 731 "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# Net of a port by name
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 732 "no port $name"
  }
  return [$bterm getNet]
}

# Flops other than macros, as the timer sees them
proc scan_flops { block } {
  set flops {}
  foreach register [all_registers] {
    set inst [sta::sta_to_db_inst $register]
    if { ![[$inst getMaster] isBlock] } {
      lappend flops $inst
    }
  }
  return $flops
}

# Swap every flop for its scan twin
proc swap_flops { block db } {
  set scan_enable [port_net $block scan_en]
  set swapped [dict create]
  foreach inst [scan_flops $block] {
    set master_name [[$inst getMaster] getName]
    if { [string match SDFH* $master_name] } {
      continue
    }
    if { ![regsub {^DFFHQN(x[0-9]+_)} $master_name {SDFH\1} twin_name] } {
      utl::error FLW 734 "[$inst getName] is a $master_name, which has no scan twin"
    }
    set twin [$db findMaster $twin_name]
    if { $twin eq "NULL" } {
      utl::error FLW 735 "$twin_name is not loaded"
    }

    # Replace the flop under its own name
    # odb refuses swapMaster between cells with different pin counts, so the flop is
    # recreated and its three pins reconnected.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if { $net ne "NULL" } {
        connect_pin $scan_flop $pin $net
      }
    }
    connect_pin $scan_flop SE $scan_enable
    dict incr swapped "$master_name -> $twin_name"
  }
  dict for {change count} $swapped {
    puts "scan: swapped $count $change"
  }
  puts "scan: SE of every scan flop on scan_en"
}

# Buffer between a port and the chain
# It is the same cell as the flow's own buffer on scan_en, placed in the first row under the
# pin for detailed placement to legalize.
proc port_buffer { block port_name } {
  set master ""
  foreach iterm [[port_net $block scan_en] getITerms] {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if { $cell ne "" && [get_property $cell is_buffer] } {
      set master [[$iterm getInst] getMaster]
    }
  }
  if { $master eq "" } {
    utl::error FLW 739 "scan_en has no port buffer to copy"
  }
  # Keep brackets out of the name, since a SPEF escapes them and the timer then loses the buffer
  set buffer [odb::dbInst_create $block $master "scan_buffer_[string map {\[ _ \] {}} $port_name]"]
  set pin [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set site [[lindex [$block getRows] 0] getSite]
  set x [expr {[$pin xMin] / [$site getWidth] * [$site getWidth]}]
  $buffer setLocation $x [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch the chains by location
proc stitch_chains { block db dbu } {
  set flops [scan_flops $block]
  set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
  foreach inst $flops {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      utl::error FLW 736 "[$inst getName] is not a scan flop"
    }
    if { [[$inst findITerm SI] getNet] ne "NULL" } {
      utl::error FLW 737 "[$inst getName] is already on a chain"
    }
  }

  # Cut the flops into vertical strips of equal count, west to east
  set located [lsort -real -index 1 [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]]
  set total [llength $located]
  set start 0
  set wire_total 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set strip [lrange $located $start [expr {$end - 1}]]
    set start $end

    # Order the strip as a loop from the south edge
    # The west half is walked north and the east half south, so that both chain ends come
    # back to the scan pins on the south edge.
    set half [expr {[llength $strip] / 2}]
    set north [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -real -decreasing -index 2 [lrange $strip $half end]]
    set order [concat $north $south]

    # Feed the first flop from scan_in
    set input_buffer [port_buffer $block "scan_in\[$chain\]"]
    set input_net [port_net $block "scan_in\[$chain\]"]
    if { $input_net eq "NULL" } {
      set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $input_net
    }
    connect_pin $input_buffer A $input_net
    set link [odb::dbNet_create $block "scan_chain_${chain}_in"]
    connect_pin $input_buffer Y $link

    # Link each flop's QN to the next flop's SI
    set previous {}
    foreach entry $order {
      lassign $entry inst x y
      connect_pin $inst SI $link
      set link [[$inst findITerm QN] getNet]
      if { $link eq "NULL" } {
        set link [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
        connect_pin $inst QN $link
      }
      if { $previous ne "" } {
        set wire_total [expr {$wire_total + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }

    # Drive scan_out from the last flop in place of the tie
    # A tie shared with other loads keeps them, and the port moves to a net of its own.
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set output_net [$output_port getNet]
    set drivers {}
    foreach iterm [$output_net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      }
    }
    foreach driver $drivers {
      if { ![string match TIELO* [[$driver getMaster] getName]] } {
        utl::error FLW 738 "scan_out\[$chain\] is driven by [$driver getName], not by a tie"
      }
    }
    if { [llength [$output_net getITerms]] > [llength $drivers] || [llength [$output_net getBTerms]] > 1 } {
      $output_port disconnect
      set output_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
      $output_port connect $output_net
    } else {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
    }
    set output_buffer [port_buffer $block "scan_out\[$chain\]"]
    connect_pin $output_buffer A $link
    connect_pin $output_buffer Y $output_net
    puts [format "scan: chain %2d has %4d flops" $chain [llength $order]]
  }
  puts [format "scan: %d flops on %d chains, %.0f um between neighbours" \
    $total $chain_count [expr {double($wire_total) / $dbu}]]
}

# Swap or stitch
set plain 0
set unplaced 0
foreach inst [scan_flops $block] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    incr plain
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $plain > 0 } {
  swap_flops $block $db
} elseif { $unplaced == 0 } {
  stitch_chains $block $db $dbu
} else {
  utl::error FLW 740 "$unplaced scan flops are not placed, so the chains cannot be stitched"
}
