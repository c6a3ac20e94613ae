# Spare cells of the 900 MHz grade

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Cluster contents
# AO22 with the inverter serves as the 2:1 mux, since the library has none.
set cluster_cells {
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  xor2 XOR2x2_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]

# Cluster sites in um
# The configuration unit by the west edge gets a cluster every 8 um of height, and each of
# those a spare scan flop. The queue and the operand band by the east edge get a grid of 12 or
# 9 um by 16 um. Nothing goes into the macro columns or their channel.
set sites {}
for {set y 58} {$y <= 138} {incr y 8} {
  lappend sites [list config 4.5 $y]
}
foreach y {8 24 40 56 72 88 104 120 136 152 168} {
  foreach x {16 28 40 52 62} {
    lappend sites [list queue $x $y]
  }
  foreach x {99 108} {
    lappend sites [list operand $x $y]
  }
}

# Nets shared by the spare flops
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_reference [$block findInst {u_config.logic_reset$_DFF_P_}]
if { $clock_reference eq "NULL" } {
  utl::error FLW 760 "no configuration reset flop to take the spare flops' clock from"
}
set clock_net [[$clock_reference findITerm CLK] getNet]

# Place one cluster
# Cells go side by side in one row from the site, snapped to the row and site grid, and
# detailed placement legalizes them with the rest.
set spares {}
set spare_flops {}
set area 0.0
set index 0
foreach site_entry $sites {
  lassign $site_entry region x_um y_um
  set x [expr {[$core xMin] + int(($x_um * $dbu - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + int(($y_um * $dbu - [$core yMin]) / $row_height) * $row_height}]

  set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
  set tie_net [odb::dbNet_create $block spare_${index}_tie_lo]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set x [expr {$x + [$tie_master getWidth]}]
  lappend spares $tie

  foreach {kind master_name} $cluster_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${index}_$kind]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    lappend spares $inst
  }

  # Spare scan flop, left to the tree and the chains
  if { $region eq "config" } {
    set flop [odb::dbInst_create $block $flop_master spare_flop_$index]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    lappend spare_flops $flop
  }
  incr index
}

# Connect supplies before dont_touch, which global_connect skips
global_connect
source $::env(LQ_GRADE_DIR)/spare_supplies.tcl

# Protect the spare gates and ties
foreach inst $spares {
  $inst setDoNotTouch 1
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach net [$block getNets] {
  if { [string match spare_*_tie_lo [$net getName]] } {
    $net setDoNotTouch 1
  }
}
puts [format "spares: %d clusters, %d gates and ties, %.1f um2, %d scan flops" \
  $index [llength $spares] $area [llength $spare_flops]]

# Stitch the chains, spare flops included
source $::env(PROJECT_DIR)/flow/scan_insert.tcl
