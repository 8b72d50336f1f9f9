name,figure,value
zircon_dpd,bench_measure_cycles,8205
zircon_dpd,cell_area_um2,9494.31
zircon_dpd,core_area_um2,32741.3
zircon_dpd,die_area_um2,32741.3
zircon_dpd,excepted_endpoints,4334
zircon_dpd,exceptions,20
zircon_dpd,hold_slack_ns,0.007746
zircon_dpd,max_delays_ns,0.88889
zircon_dpd,period_ns,0.88889
zircon_dpd,power_mw,73.1783
zircon_dpd,setup_slack_ns,0.041568
zircon_dpd,synth_cells,57639
zircon_dpd,timed_endpoints,41616
zircon_dpd,wire_length_um,436462
