name,figure,value
prs_top-base,bench_pixels_per_clock,1
prs_top-base,cell_area_um2,12650.8
prs_top-base,core_area_um2,40857.2
prs_top-base,die_area_um2,41740.5
prs_top-base,excepted_endpoints,0
prs_top-base,exceptions,1
prs_top-base,hold_slack_ns,0.006235
prs_top-base,period_ns,0.8889
prs_top-base,power_mw,46.8843
prs_top-base,setup_slack_ns,0.017627
prs_top-base,synth_cells,91065
prs_top-base,timed_endpoints,63257
prs_top-base,wire_length_um,583829
prs_top-eco,bench_pixels_per_clock,1
prs_top-eco,cell_area_um2,12684.4
prs_top-eco,core_area_um2,40857.2
prs_top-eco,die_area_um2,41740.5
prs_top-eco,eco_disturbance,261
prs_top-eco,excepted_endpoints,0
prs_top-eco,exceptions,1
prs_top-eco,hold_slack_ns,0.005981
prs_top-eco,period_ns,0.8889
prs_top-eco,power_mw,46.9557
prs_top-eco,setup_slack_ns,0.022612
prs_top-eco,synth_cells,86321
prs_top-eco,timed_endpoints,63417
prs_top-eco,wire_length_um,588005
