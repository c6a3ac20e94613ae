# Lugger-IQ power grid, 900 MHz grade

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Offset that centres a strap pattern on the core
# The first and last VDD and VSS pairs then stand equally far in from the core edges, so
# no rail end hangs out beyond its last strap.
proc centred_offset { layer width spacing pitch } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  set extent [expr {double($direction eq "VERTICAL" ? [$core dx] : [$core dy]) / $dbu}]
  set pair [expr {2 * $width + $spacing}]
  set offset [expr {fmod($extent - $pair, $pitch) / 2}]
  return [expr {round($offset / 0.054) * 0.054}]
}

# Core grid
# Cell rails on M1 and M2 climb to M5, M6 and M7 straps. The M9 straps of the M8 and M9 mesh
# are the block's supply pins, and lie exactly where the 850 MHz part has them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch} {
  M5 0.12 0.072 10.8
  M6 0.288 0.096 5.4
} {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [centred_offset $layer $width $spacing $pitch]
}

# M8 and M9 mesh
# The deck allows 2 um of width and wants 1 um of space beside wide metal (M8.W.5, M8.S.8 and
# the same on M9), so each rail takes nearly a third of both layers. The lowest VSS strap edge
# on M8 stays at 2.224 um, as in the 850 MHz part, and the M9 straps are centred.
add_pdn_stripe -grid core -layer M8 -width 1.88 -spacing 1.1 -pitch 6.0 -offset 1.004
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 \
  -offset [centred_offset M9 1.9 1.1 6.0] -extend_to_boundary

# M5 beside the macro columns
# The 850 MHz part's worst drops lay in the rows beside the macros, whose rails end at the macro
# halo 5 to 9 um from the nearest M5 strap, and in the east band. A pair of M5 straps in each
# such gap halves the length of rail that feeds those rows.
foreach x {64.1 84.6 98.9 107.1} {
  set core_x [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -number_of_straps 1 \
    -offset [expr {round(($x - $core_x) / 0.054) * 0.054}]
}

# M7 over the macro columns
# A macro draws several mA, which would otherwise run along M6 to the nearest M7 pair. The M7
# pitch is therefore the distance between the two columns, with a pair over each.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [[[ord::get_db_block] getCoreArea] xMin]
set column_x {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set column_x [lsort -integer -unique $column_x]
set m7_pitch [expr {double([lindex $column_x end] - [lindex $column_x 0]) / $dbu}]
set m7_pair [expr {3 * 0.544}]
set m7_offset [expr {fmod(double([lindex $column_x 0] - $core_x) / $dbu - $m7_pair / 2, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch \
  -offset [expr {round($m7_offset / 0.054) * 0.054}]

# Via arrays
# The DRC deck wants V6 cuts 45 nm apart and V8 cuts at a pitch of 114 nm, more than the
# technology LEF asks, so those two connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The register file macros have their supply on M4 rails, so M5 straps over each macro pick
# them up and meet the M6 straps of the core grid.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Resistance of M8 and M9
# The platform gives these layers none, which stops the flow's drop analysis, so they take the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
