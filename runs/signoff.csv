name,figure,value
rainy_avg,bench_idle_from_ns,6023.5
rainy_avg,bench_idle_to_ns,26024.1
rainy_avg,bench_load_from_ns,9968
rainy_avg,bench_load_to_ns,36679
rainy_avg,bench_rx_msps,57.504
rainy_avg,cell_area_um2,954099
rainy_avg,core_area_um2,4.14257e+06
rainy_avg,die_area_um2,4.23304e+06
rainy_avg,excepted_endpoints,12925
rainy_avg,exceptions,23
rainy_avg,hold_slack_ns,0.041939
rainy_avg,max_delays_ns,8.695
rainy_avg,period_ns,8.695
rainy_avg,power_mw,57.8139
rainy_avg,setup_slack_ns,0.192505
rainy_avg,synth_cells,93707
rainy_avg,timed_endpoints,45929
rainy_avg,wire_length_um,3.21065e+06
