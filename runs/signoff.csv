name,figure,value
sau,bench_atomic_latency,12
sau,bench_atomic_rate,4
sau,bench_same_float_rate,0.333
sau,bench_same_int_rate,1
sau,bench_store_cycles,2
sau,cell_area_um2,10751.7
sau,core_area_um2,87616.8
sau,die_area_um2,88959.8
sau,excepted_endpoints,0
sau,exceptions,2
sau,hold_slack_ns,-0.019807
sau,period_ns,1.176
sau,power_mw,189.95
sau,setup_slack_ns,-0.247737
sau,synth_cells,46600
sau,timed_endpoints,63146
sau,wire_length_um,747273
sau_bank,cell_area_um2,4625.3
sau_bank,core_area_um2,9363.95
sau_bank,die_area_um2,9806.83
sau_bank,excepted_endpoints,0
sau_bank,exceptions,2
sau_bank,hold_slack_ns,0.001639
sau_bank,period_ns,1.176
sau_bank,power_mw,39.8981
sau_bank,setup_slack_ns,0.010838
sau_bank,synth_cells,21428
sau_bank,timed_endpoints,28024
sau_bank,wire_length_um,236608
sau_pack,cell_area_um2,3428.34
sau_pack,core_area_um2,5519.64
sau_pack,die_area_um2,5935.81
sau_pack,excepted_endpoints,0
sau_pack,exceptions,2
sau_pack,hold_slack_ns,0.002222
sau_pack,period_ns,1.176
sau_pack,power_mw,11.5987
sau_pack,setup_slack_ns,0.016861
sau_pack,synth_cells,27758
sau_pack,timed_endpoints,9394
sau_pack,wire_length_um,180693
