name,figure,value
sfn_echo,bench_extract_cycles,8
sfn_echo,bench_symbol_cycles,19244
sfn_echo,bench_writeback_cycles,3
sfn_echo,cell_area_um2,1.80532e+06
sfn_echo,core_area_um2,4.35694e+06
sfn_echo,die_area_um2,4.39262e+06
sfn_echo,excepted_endpoints,85632
sfn_echo,exceptions,15
sfn_echo,hold_slack_ns,0.047795
sfn_echo,max_delays_ns,8.68
sfn_echo,period_ns,8.68
sfn_echo,power_mw,57.1384
sfn_echo,setup_slack_ns,0.001092
sfn_echo,synth_cells,145989
sfn_echo,timed_endpoints,91664
sfn_echo,wire_length_um,7.03895e+06
