name,figure,value
mud,bench_latency_cycles,1471
mud,cell_area_um2,9976.8
mud,core_area_um2,49832.1
mud,die_area_um2,50801.4
mud,excepted_endpoints,12026
mud,exceptions,13
mud,hold_slack_ns,0.003539
mud,max_delays_ns,1
mud,period_ns,1
mud,power_mw,48.9774
mud,setup_slack_ns,0.010935
mud,synth_cells,65508
mud,timed_endpoints,44387
mud,wire_length_um,463760
mud_errors_clear,bench_latency_cycles,1471
mud_errors_clear,cell_area_um2,10625.7
mud_errors_clear,core_area_um2,49832.1
mud_errors_clear,die_area_um2,50801.4
mud_errors_clear,excepted_endpoints,11978
mud_errors_clear,exceptions,13
mud_errors_clear,hold_slack_ns,0.003781
mud_errors_clear,max_delays_ns,1
mud_errors_clear,period_ns,1
mud_errors_clear,power_mw,49.8498
mud_errors_clear,setup_slack_ns,0.008948
mud_errors_clear,synth_cells,65734
mud_errors_clear,timed_endpoints,44314
mud_errors_clear,wire_length_um,461655
