name,figure,value
tex_sampler,bench_clean_latency_cycles,8
tex_sampler,bench_throughput_pct,100
tex_sampler,cell_area_um2,6195.3
tex_sampler,core_area_um2,33605.6
tex_sampler,die_area_um2,34405.5
tex_sampler,excepted_endpoints,1400
tex_sampler,exceptions,8
tex_sampler,hold_slack_ns,0.008229
tex_sampler,max_delays_ns,10.941
tex_sampler,period_ns,0.941
tex_sampler,power_mw,117.078
tex_sampler,setup_slack_ns,0.006292
tex_sampler,synth_cells,41843
tex_sampler,timed_endpoints,22720
tex_sampler,wire_length_um,448317
tex_sampler_eco,bench_clean_latency_cycles,8
tex_sampler_eco,bench_throughput_pct,100
tex_sampler_eco,cell_area_um2,6196.88
tex_sampler_eco,core_area_um2,33605.6
tex_sampler_eco,die_area_um2,34405.5
tex_sampler_eco,excepted_endpoints,1400
tex_sampler_eco,exceptions,8
tex_sampler_eco,hold_slack_ns,0.009053
tex_sampler_eco,max_delays_ns,10.941
tex_sampler_eco,period_ns,0.941
tex_sampler_eco,power_mw,116.425
tex_sampler_eco,setup_slack_ns,0.013752
tex_sampler_eco,synth_cells,41472
tex_sampler_eco,timed_endpoints,22720
tex_sampler_eco,wire_length_um,448493
