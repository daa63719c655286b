name,figure,value
lds_partition,bench_atomic_lanes_per_cycle,8
lds_partition,bench_atomic_lanes_per_cycle_end_ns,1903.9
lds_partition,bench_atomic_lanes_per_cycle_start_ns,662.1
lds_partition,bench_atomic_units,2
lds_partition,bench_cycles,3021
lds_partition,bench_lanes_per_cycle,16
lds_partition,bench_lanes_per_cycle_end_ns,1113.7
lds_partition,bench_lanes_per_cycle_start_ns,323.4
lds_partition,bench_phase0_atomic_lanes_per_cycle,8
lds_partition,bench_phase1_atomic_lanes_per_cycle,8
lds_partition,bench_phase2_atomic_lanes_per_cycle,8
lds_partition,bench_phase3_atomic_lanes_per_cycle,8
lds_partition,cell_area_um2,4760.88
lds_partition,core_area_um2,15105.3
lds_partition,die_area_um2,15641
lds_partition,excepted_endpoints,0
lds_partition,exceptions,7
lds_partition,hold_slack_ns,0.006449
lds_partition,period_ns,1.176
lds_partition,power_mw,14.8194
lds_partition,setup_slack_ns,0.009677
lds_partition,synth_cells,33374
lds_partition,timed_endpoints,20227
lds_partition,wire_length_um,286782
lds_top,bench_atomic_lanes_per_cycle,8
lds_top,bench_atomic_lanes_per_cycle_end_ns,1903.9
lds_top,bench_atomic_lanes_per_cycle_start_ns,662.1
lds_top,bench_atomic_units,2
lds_top,bench_cycles,3021
lds_top,bench_lanes_per_cycle,16
lds_top,bench_lanes_per_cycle_end_ns,1113.7
lds_top,bench_lanes_per_cycle_start_ns,323.4
lds_top,bench_phase0_atomic_lanes_per_cycle,8
lds_top,bench_phase1_atomic_lanes_per_cycle,8
lds_top,bench_phase2_atomic_lanes_per_cycle,8
lds_top,bench_phase3_atomic_lanes_per_cycle,8
lds_top,cell_area_um2,8498.03
lds_top,core_area_um2,175564
lds_top,die_area_um2,175866
lds_top,excepted_endpoints,422
lds_top,exceptions,21
lds_top,hold_slack_ns,0.001667
lds_top,max_delays_ns,17.0552
lds_top,period_ns,1.176
lds_top,power_mw,145.06
lds_top,setup_slack_ns,0.000931
lds_top,synth_cells,32296
lds_top,timed_endpoints,92982
lds_top,wire_length_um,1.28827e+06
