name,figure,value
rainy_avg,bench_idle_from_ns,6023.5
rainy_avg,bench_idle_to_ns,26024.1
rainy_avg,bench_load_from_ns,10038
rainy_avg,bench_load_to_ns,36749
rainy_avg,bench_rx_msps,57.504
rainy_avg,cell_area_um2,908223
rainy_avg,core_area_um2,4.05524e+06
rainy_avg,die_area_um2,4.14478e+06
rainy_avg,excepted_endpoints,12350
rainy_avg,exceptions,23
rainy_avg,hold_slack_ns,0.050032
rainy_avg,max_delays_ns,8.695
rainy_avg,period_ns,8.695
rainy_avg,power_mw,56.5626
rainy_avg,setup_slack_ns,0.389563
rainy_avg,synth_cells,91309
rainy_avg,timed_endpoints,42717
rainy_avg,wire_length_um,3.04868e+06
