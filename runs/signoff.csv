name,figure,value
sf_slice,bench_idle_latency_cycles,7
sf_slice,bench_lookups_per_cycle,1
sf_slice,bench_random_lookups_per_cycle,0.9443
sf_slice,cell_area_um2,7228.94
sf_slice,core_area_um2,33241.6
sf_slice,die_area_um2,34868.2
sf_slice,excepted_endpoints,1156
sf_slice,exceptions,11
sf_slice,hold_slack_ns,0.00634
sf_slice,max_delays_ns,1
sf_slice,period_ns,1
sf_slice,power_mw,59.2534
sf_slice,setup_slack_ns,0.014261
sf_slice,synth_cells,40371
sf_slice,timed_endpoints,37302
sf_slice,wire_length_um,425924
sf_slice-eco1,bench_idle_latency_cycles,7
sf_slice-eco1,bench_lookups_per_cycle,1
sf_slice-eco1,bench_random_lookups_per_cycle,0.9443
sf_slice-eco1,cell_area_um2,7231.97
sf_slice-eco1,core_area_um2,33241.6
sf_slice-eco1,die_area_um2,34868.2
sf_slice-eco1,excepted_endpoints,1156
sf_slice-eco1,exceptions,11
sf_slice-eco1,hold_slack_ns,0.00634
sf_slice-eco1,max_delays_ns,1
sf_slice-eco1,period_ns,1
sf_slice-eco1,power_mw,59.1948
sf_slice-eco1,setup_slack_ns,0.014123
sf_slice-eco1,synth_cells,40689
sf_slice-eco1,timed_endpoints,37310
sf_slice-eco1,wire_length_um,426631
sf_slice_8533,bench_idle_latency_cycles,7
sf_slice_8533,bench_lookups_per_cycle,1
sf_slice_8533,bench_random_lookups_per_cycle,0.9443
sf_slice_8533,cell_area_um2,7792.25
sf_slice_8533,core_area_um2,33241.6
sf_slice_8533,die_area_um2,34868.2
sf_slice_8533,excepted_endpoints,1380
sf_slice_8533,exceptions,11
sf_slice_8533,hold_slack_ns,0.003788
sf_slice_8533,max_delays_ns,0.9375
sf_slice_8533,period_ns,0.9375
sf_slice_8533,power_mw,62.2377
sf_slice_8533,setup_slack_ns,0.028494
sf_slice_8533,synth_cells,42055
sf_slice_8533,timed_endpoints,38344
sf_slice_8533,wire_length_um,443864
