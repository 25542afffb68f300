name,figure,value
gse,bench_column_requests_per_kcycle,1000
gse,bench_dense_lines_per_kcycle,500
gse,bench_gather_elements_per_kcycle,2000
gse,bench_read_bursts_accepted_per_kcycle,1000
gse,bench_read_to_line_cycles,10
gse,bench_read_to_line_from_presentation_cycles,11
gse,bench_sparse_scatter_elements_per_kcycle,102
gse,bench_wc_merges_per_kcycle,500
gse,cell_area_um2,27169.5
gse,core_area_um2,64651.2
gse,die_area_um2,69242.2
gse,excepted_endpoints,836
gse,exceptions,16
gse,hold_slack_ns,-0.130341
gse,max_delays_ns,1.25
gse,period_ns,1.25
gse,power_mw,97.7046
gse,setup_slack_ns,-0.56166
gse,synth_cells,145012
gse,timed_endpoints,108399
gse,wire_length_um,2.50793e+06
