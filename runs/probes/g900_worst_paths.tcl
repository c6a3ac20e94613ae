# Worst setup and hold paths at SS on a global-route database, read as sign-off reads it

# Read the slow corner and the database
set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach group [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                       OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                       SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
        read_liberty $library_dir/asap7sc7p5t_$group
    }
}
read_liberty $library_dir/fakeregfile_64x64.lib
read_db $::env(LQ_ODB)

# Read the parasitics, the constraints and the parasitics again
set ::clock_tree_built 1
source ./flow/setup.tcl
source ./flow/g900/rc_fit.tcl
estimate_parasitics -global_routing
read_sdc ./constraints/g900_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Report the worst paths
report_checks -path_delay max -format full_clock_expanded -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -digits 1 -fields {slew cap fanout}
