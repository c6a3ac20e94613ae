# Placement checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set failures {}

# Check cell legality
puts "Checking placement legality"
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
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
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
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
    if {$x % $grid || $y % $grid} {
        lappend failures "$name at ($x, $y) is off the manufacturing grid of $grid"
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

# Check every supply pin for a supply net of its kind
puts "Checking supply pins"
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$loose < 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr loose
        }
    }
}
if {$loose} {
    lappend failures "$loose supply pins are not on a supply net"
}

# Check the grid of each supply net
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    puts "Checking the grid of [$net getName]"
    if {[catch {check_power_grid -net [$net getName]} message]} {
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
