name,figure,value
pnm_echo,bench_echo_cycles,24690
pnm_echo,cell_area_um2,479546
pnm_echo,core_area_um2,3.62578e+06
pnm_echo,die_area_um2,3.70781e+06
pnm_echo,excepted_endpoints,1984
pnm_echo,exceptions,8
pnm_echo,hold_slack_ns,0.073578
pnm_echo,max_delays_ns,12.5
pnm_echo,period_ns,12.5
pnm_echo,power_mw,94.3429
pnm_echo,setup_slack_ns,0.579329
pnm_echo,synth_cells,33280
pnm_echo,timed_endpoints,29925
pnm_echo,wire_length_um,3.03339e+06
