name,figure,value
jalap_fec,bench_burst_cycles,6886
jalap_fec,cell_area_um2,554948
jalap_fec,core_area_um2,4.94366e+06
jalap_fec,die_area_um2,5.03938e+06
jalap_fec,excepted_endpoints,308
jalap_fec,exceptions,12
jalap_fec,hold_slack_ns,0.03144
jalap_fec,max_delays_ns,37.5
jalap_fec,period_ns,12.5
jalap_fec,power_mw,97.3184
jalap_fec,setup_slack_ns,0.442769
jalap_fec,synth_cells,51894
jalap_fec,timed_endpoints,45212
jalap_fec,wire_length_um,2.78942e+06
jalap_fec_compact,bench_burst_cycles,6886
jalap_fec_compact,cell_area_um2,559603
jalap_fec_compact,core_area_um2,3.92769e+06
jalap_fec_compact,die_area_um2,4.01305e+06
jalap_fec_compact,excepted_endpoints,308
jalap_fec_compact,exceptions,12
jalap_fec_compact,hold_slack_ns,0.069181
jalap_fec_compact,max_delays_ns,37.5
jalap_fec_compact,period_ns,12.5
jalap_fec_compact,power_mw,97.6522
jalap_fec_compact,setup_slack_ns,0.255718
jalap_fec_compact,synth_cells,51894
jalap_fec_compact,timed_endpoints,45212
jalap_fec_compact,wire_length_um,2.93596e+06
