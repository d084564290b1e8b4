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
