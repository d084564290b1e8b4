name,figure,value
prs_top-base,bench_pixels_per_clock,1
prs_top-base,cell_area_um2,12647.3
prs_top-base,core_area_um2,40857.2
prs_top-base,die_area_um2,41740.5
prs_top-base,excepted_endpoints,0
prs_top-base,exceptions,1
prs_top-base,hold_slack_ns,0.009211
prs_top-base,period_ns,0.8889
prs_top-base,power_mw,53.9573
prs_top-base,setup_slack_ns,0.030515
prs_top-base,synth_cells,91174
prs_top-base,timed_endpoints,62120
prs_top-base,wire_length_um,575407
prs_top-eco,bench_pixels_per_clock,1
prs_top-eco,cell_area_um2,12680.7
prs_top-eco,core_area_um2,40857.2
prs_top-eco,die_area_um2,41740.5
prs_top-eco,eco_disturbance,261
prs_top-eco,excepted_endpoints,0
prs_top-eco,exceptions,1
prs_top-eco,hold_slack_ns,0.005184
prs_top-eco,period_ns,0.8889
prs_top-eco,power_mw,54.037
prs_top-eco,setup_slack_ns,0.004834
prs_top-eco,synth_cells,90511
prs_top-eco,timed_endpoints,62280
prs_top-eco,wire_length_um,579071
