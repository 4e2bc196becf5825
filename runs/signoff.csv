name,figure,value
jalap_fec,bench_burst_cycles,6886
jalap_fec,cell_area_um2,555006
jalap_fec,core_area_um2,4.94366e+06
jalap_fec,die_area_um2,5.03938e+06
jalap_fec,excepted_endpoints,308
jalap_fec,exceptions,12
jalap_fec,hold_slack_ns,0.036496
jalap_fec,max_delays_ns,37.5
jalap_fec,period_ns,12.5
jalap_fec,power_mw,118.889
jalap_fec,setup_slack_ns,1.01589
jalap_fec,synth_cells,51954
jalap_fec,timed_endpoints,45160
jalap_fec,wire_length_um,2.75902e+06
