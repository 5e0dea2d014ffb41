name,figure,value
mud,bench_latency_cycles,1471
mud,cell_area_um2,11171.5
mud,core_area_um2,49832.1
mud,die_area_um2,50801.4
mud,excepted_endpoints,1750
mud,exceptions,10
mud,hold_slack_ns,-0.453863
mud,max_delays_ns,1
mud,period_ns,1
mud,power_mw,51.6941
mud,setup_slack_ns,-0.034627
mud,synth_cells,65581
mud,timed_endpoints,44692
mud,wire_length_um,919828
