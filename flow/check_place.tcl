# Placement checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the detailed placement, or the database that LQ_PLACE_DB names
set database 3_place.odb
if {[info exists ::env(LQ_PLACE_DB)]} {
    set database $::env(LQ_PLACE_DB)
}
puts "Reading $database"
read_db $::env(RESULTS_DIR)/$database
source $::env(LAYER_PARASITICS_FILE)

# Databases from before detailed placement (3_1 to 3_4) have their cells off the sites and rails
set legalized [expr {![string match {3_[1-4]_*} $database]}]

set block [ord::get_db_block]
set failures {}

# Check cell legality
# Before detailed placement only the macros are checked, below.
if {$legalized} {
    puts "Checking placement legality"
    if {[catch {check_placement -verbose} message]} {
        lappend failures "check_placement: $message"
    }
} else {
    puts "Skipping cell legality, because $database is not legalized yet"
}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
puts "Checking [llength $macros] macros"
if {![llength $macros]} {
    lappend failures "no macro in the design"
}

# Check each macro's status, core and grid
# The kit's manufacturing grid is one database unit, so the macros are held to the site grid
# of the rows, counted from the core's corner.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set grid_x [$site getWidth]
set grid_y [$site getHeight]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIXED LOCKED FIRM}} {
        lappend failures "$name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$macro getLocation] x y
    if {($x - [$core xMin]) % $grid_x || ($y - [$core yMin]) % $grid_y} {
        lappend failures "$name at ($x, $y) is off the site grid of $grid_x by $grid_y"
    }
}

# Check macro pairs for overlap
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
            && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend failures "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# Supply pins that are not on a supply net of their kind
proc loose_supply_pins {insts} {
    set loose {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
    return $loose
}

# Check the fixed instances as the grid left them, then connect the rest
# Resizing connects the buffers that global placement and scan stitching add, so an earlier
# database gets the design's own connection rules here first.
set loose {}
if {!$legalized} {
    puts "Checking the supply pins of fixed instances"
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            lappend fixed $inst
        }
    }
    set loose [loose_supply_pins $fixed]
    puts "Connecting the other supply pins by the design's rules"
    global_connect
}

# Check every supply pin for a supply net of its kind
puts "Checking supply pins"
set loose [lsort -unique [concat $loose [loose_supply_pins [$block getInsts]]]]
foreach pin [lrange $loose 0 9] {
    puts "  $pin"
}
if {[llength $loose]} {
    lappend failures "[llength $loose] supply pins are not on a supply net"
}

# Check the grid of each supply net
# Before detailed placement only the fixed instances are held to the grid.
set grid_options [expr {$legalized ? {} : {-floorplanning}}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    puts "Checking the grid of [$net getName]"
    if {[catch {check_power_grid -net [$net getName] {*}$grid_options} message]} {
        lappend failures "check_power_grid [$net getName]: $message"
    }
}

# Report the verdict
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "Placement checks: [llength $failures] failed"
    exit 1
}
puts "Placement checks: all passed"
