# Offset of one register behind its first skew buffer on the fitted global-route estimate at SS

# Run in the grade's flow environment with LQ_PROBE_DB naming a 5_1_grt database
# (make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/g900/config.mk WORK_HOME=... run
# RUN_SCRIPT=runs/probes/g900_offset_estimate.tcl). The pair below is release 1.1's worst offset.
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LQ_PROBE_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(LQ_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LQ_RC_FIT)
estimate_parasitics -global_routing

# Late and mid-latency offsets
foreach {register sink} {
    {g_port\[3\].u_port.left_count\[2\]\[3\]$_DFFE_PP_} lq_skew_buf_7923793
} {
    set clock_pin [get_pins "$register/CLK"]
    set sink_pin [get_pins "$sink/A"]
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    set sink_late [get_property $sink_pin arrival_max_rise]
    set sink_early [get_property $sink_pin arrival_min_rise]
    puts [format "probe: %s late %.1f early %.1f, sink late %.1f early %.1f, offset late %.1f mid %.1f" \
        $register $late $early $sink_late $sink_early [expr {$late - $sink_late}] \
        [expr {($late + $early) / 2 - ($sink_late + $sink_early) / 2}]]
}
