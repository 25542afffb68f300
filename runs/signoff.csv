name,figure,value
gse,bench_column_requests_per_kcycle,1000
gse,bench_dense_lines_per_kcycle,250
gse,bench_gather_elements_per_kcycle,2000
gse,bench_read_to_line_cycles,10
gse,bench_wc_merges_per_kcycle,250
gse,synth_cells,123195
