# Clock tree preparation

# Take the macros' clock pins off the clock net
# The tree builder would put the eight macros on a tree of their own and clock them well ahead
# of the registers around them. They are joined to the register tree once it is built.
set ::lq_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::lq_macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Clock tree preparation: [llength $::lq_macro_clock_pins] macro clock pins taken off the clock net"
if {[llength $::lq_macro_clock_pins] != 16} {
    error "expected 16 macro clock pins, found [llength $::lq_macro_clock_pins]"
}
