name,figure,value
camera_partition,bench_cycles,57894
camera_partition,bench_paint_latency_ns,43558
camera_partition,bench_sorted_latency_ns,94150
camera_partition,bench_three_pass_cycles,9
camera_partition,bench_two_pass_cycles,6
camera_partition,cell_area_um2,6053.95
camera_partition,core_area_um2,23800.4
camera_partition,die_area_um2,24658
camera_partition,excepted_endpoints,0
camera_partition,exceptions,10
camera_partition,hold_slack_ns,0.006403
camera_partition,period_ns,1
camera_partition,power_mw,47.043
camera_partition,setup_slack_ns,0.005723
camera_partition,synth_cells,37105
camera_partition,timed_endpoints,54047
camera_partition,wire_length_um,254659
hermit_ppu,bench_cycles,57894
hermit_ppu,bench_paint_latency_ns,43558
hermit_ppu,bench_sorted_latency_ns,94150
hermit_ppu,bench_three_pass_cycles,9
hermit_ppu,bench_two_pass_cycles,6
hermit_ppu,cell_area_um2,15264.4
hermit_ppu,core_area_um2,133841
hermit_ppu,die_area_um2,133841
hermit_ppu,excepted_endpoints,68244
hermit_ppu,exceptions,13
hermit_ppu,hold_slack_ns,0.006082
hermit_ppu,max_delays_ns,1
hermit_ppu,multicycles,7
hermit_ppu,period_ns,1
hermit_ppu,power_mw,242.027
hermit_ppu,setup_slack_ns,0.006166
hermit_ppu,synth_cells,87832
hermit_ppu,timed_endpoints,177558
hermit_ppu,wire_length_um,932066
