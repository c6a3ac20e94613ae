# Closure's first routing with the tree rules' M1 and M2 spacing set to the layers' own

# Run with ODB (a 5_3_fillcell database), LAYERS (M1,M2 or empty), OUTDIR and THREADS set, in a
# session that has read the platform's LEF (probe ndr_fix on run g900_route2).
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Drop the tree rules' extra spacing on the listed layers
if { $::env(LAYERS) ne "" } {
  set changed 0
  foreach rule [$block getNonDefaultRules] {
    foreach name [split $::env(LAYERS) ,] {
      set layer [$tech findLayer $name]
      set layer_rule [$rule getLayerRule $layer]
      if { $layer_rule ne "NULL" } {
        $layer_rule setSpacing [$layer getSpacing]
        incr changed
      }
    }
  }
  puts "probe: set the spacing of $changed layer rules on $::env(LAYERS) to the layer minimum"
}

# Repeat the closure's routing calls with no changed net
remove_fillers
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(OUTDIR)/congestion.rpt
set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(OUTDIR)/drc.rpt -droute_end_iter 1 -verbose 1
