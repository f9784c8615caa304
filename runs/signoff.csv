name,figure,value
pnm_echo,bench_echo_cycles,24692
pnm_echo,cell_area_um2,457261
pnm_echo,core_area_um2,3.62578e+06
pnm_echo,die_area_um2,3.70781e+06
pnm_echo,excepted_endpoints,2016
pnm_echo,exceptions,8
pnm_echo,hold_slack_ns,0.063313
pnm_echo,max_delays_ns,11.111
pnm_echo,period_ns,11.111
pnm_echo,power_mw,78.9915
pnm_echo,setup_slack_ns,0.713174
pnm_echo,synth_cells,33003
pnm_echo,timed_endpoints,29044
pnm_echo,wire_length_um,3.1549e+06
pnm_echo_eco1,bench_echo_cycles,24690
pnm_echo_eco1,cell_area_um2,479546
pnm_echo_eco1,core_area_um2,3.62578e+06
pnm_echo_eco1,die_area_um2,3.70781e+06
pnm_echo_eco1,excepted_endpoints,1986
pnm_echo_eco1,exceptions,8
pnm_echo_eco1,hold_slack_ns,0.074058
pnm_echo_eco1,max_delays_ns,12.5
pnm_echo_eco1,period_ns,12.5
pnm_echo_eco1,power_mw,94.3471
pnm_echo_eco1,setup_slack_ns,0.578401
pnm_echo_eco1,synth_cells,33234
pnm_echo_eco1,timed_endpoints,29929
pnm_echo_eco1,wire_length_um,3.03465e+06
