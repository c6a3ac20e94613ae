# Lugger-IQ power grid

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
# Cell rails on M1 and M2 climb to M5, M6 and M7 straps, which are only as dense as the
# static drop needs. The M9 straps of the M8 and M9 mesh are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch} {
  M5 0.12 0.072 10.8
  M6 0.288 0.096 5.4
  M8 1.6 1.6 10.8
  M9 1.6 1.6 21.6
} {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [centred_offset $layer $width $spacing $pitch] \
    {*}[expr {$layer eq "M9" ? "-extend_to_boundary" : ""}]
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
