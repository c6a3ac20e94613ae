# Spare with an open supply pin

# Run with LQ_ODB set to a placed database of the grade. The check must stop with FLW-762.
read_db $::env(LQ_ODB)
# Open one supply pin, with dont_touch cleared, since odb refuses to disconnect it otherwise
set inst [[ord::get_db_block] findInst spare_0_nand2]
$inst setDoNotTouch 0
[$inst findITerm VDD] disconnect
puts "spare test: spare_0_nand2/VDD disconnected"
set ::env(LQ_GRADE_DIR) [file normalize [file join [file dirname [info script]] .. .. flow g900]]
source $::env(LQ_GRADE_DIR)/spare_supplies.tcl
puts "spare test: the check passed an open supply pin"
exit 1
