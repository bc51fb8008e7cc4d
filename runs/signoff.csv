name,figure,value
defect_screen,bench_beats_per_cycle,1
defect_screen,bench_cycles,9913
defect_screen,bench_page_count_latency,6
defect_screen,bench_scan_cycles,533
defect_screen,cell_area_um2,10972.6
defect_screen,core_area_um2,33627.3
defect_screen,die_area_um2,34500.7
defect_screen,excepted_endpoints,8
defect_screen,exceptions,10
defect_screen,hold_slack_ns,0.005019
defect_screen,max_delays_ns,13
defect_screen,period_ns,1
defect_screen,power_mw,83.0654
defect_screen,setup_slack_ns,0.010789
defect_screen,synth_cells,61842
defect_screen,timed_endpoints,59268
defect_screen,wire_length_um,424255
