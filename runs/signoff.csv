name,figure,value
lugger_iq,bench_issues_per_cycle,4
lugger_iq,bench_operands_per_cycle,8
lugger_iq,cell_area_um2,7549.33
lugger_iq,core_area_um2,20291.6
lugger_iq,die_area_um2,21573.7
lugger_iq,excepted_endpoints,0
lugger_iq,exceptions,2
lugger_iq,hold_slack_ns,0.008301
lugger_iq,period_ns,1.176
lugger_iq,power_mw,71.13
lugger_iq,setup_slack_ns,0.000849
lugger_iq,synth_cells,49227
lugger_iq,timed_endpoints,26724
lugger_iq,wire_length_um,543152
lugger_iq_900,bench_issues_per_cycle,4
lugger_iq_900,bench_operands_per_cycle,8
lugger_iq_900,cell_area_um2,7870.6
lugger_iq_900,core_area_um2,20291.6
lugger_iq_900,die_area_um2,21573.7
lugger_iq_900,excepted_endpoints,0
lugger_iq_900,exceptions,2
lugger_iq_900,hold_slack_ns,0.003869
lugger_iq_900,period_ns,1.111
lugger_iq_900,power_mw,75.6819
lugger_iq_900,setup_slack_ns,0.004476
lugger_iq_900,synth_cells,49227
lugger_iq_900,timed_endpoints,26746
lugger_iq_900,wire_length_um,538531
lugger_iq_900b,bench_issues_per_cycle,4
lugger_iq_900b,bench_operands_per_cycle,8
lugger_iq_900b,cell_area_um2,7870.6
lugger_iq_900b,core_area_um2,20291.6
lugger_iq_900b,die_area_um2,21573.7
lugger_iq_900b,excepted_endpoints,0
lugger_iq_900b,exceptions,2
lugger_iq_900b,hold_slack_ns,0.003869
lugger_iq_900b,period_ns,1.111
lugger_iq_900b,power_mw,75.6845
lugger_iq_900b,setup_slack_ns,0.004476
lugger_iq_900b,synth_cells,49554
lugger_iq_900b,timed_endpoints,26746
lugger_iq_900b,wire_length_um,538759
lugger_iq_eco,bench_issues_per_cycle,4
lugger_iq_eco,bench_operands_per_cycle,8
lugger_iq_eco,cell_area_um2,7577.14
lugger_iq_eco,core_area_um2,20291.6
lugger_iq_eco,die_area_um2,21573.7
lugger_iq_eco,excepted_endpoints,0
lugger_iq_eco,exceptions,2
lugger_iq_eco,hold_slack_ns,0.003034
lugger_iq_eco,period_ns,1.176
lugger_iq_eco,power_mw,71.1673
lugger_iq_eco,setup_slack_ns,0.000228
lugger_iq_eco,synth_cells,49227
lugger_iq_eco,timed_endpoints,26724
lugger_iq_eco,wire_length_um,543296
