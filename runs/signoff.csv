name,figure,value
sfn_echo,bench_extract_cycles,8
sfn_echo,bench_symbol_cycles,19244
sfn_echo,bench_writeback_cycles,3
sfn_echo,cell_area_um2,1.79212e+06
sfn_echo,core_area_um2,4.35694e+06
sfn_echo,die_area_um2,4.39262e+06
sfn_echo,excepted_endpoints,85640
sfn_echo,exceptions,15
sfn_echo,hold_slack_ns,-0.027972
sfn_echo,max_delays_ns,8.68
sfn_echo,period_ns,8.68
sfn_echo,power_mw,56.3031
sfn_echo,setup_slack_ns,-1.27528
sfn_echo,synth_cells,145709
sfn_echo,timed_endpoints,91602
sfn_echo,wire_length_um,6.91223e+06
