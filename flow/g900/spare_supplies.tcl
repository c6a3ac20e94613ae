# Spare supply check

# Stop on any spare with an open supply pin, since global_connect skips dont_touch cells and
# a spare left open now would reach sign-off unpowered.
set open_pins {}
set checked 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  incr checked
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { $checked == 0 } {
  utl::error FLW 761 "no spare cells to check"
}
if { [llength $open_pins] > 0 } {
  utl::error FLW 762 "[llength $open_pins] spare supply pins are open: [lrange $open_pins 0 9]"
}
puts "spares: supplies of $checked spare cells connected"
