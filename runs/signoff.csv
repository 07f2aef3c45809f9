name,figure,value
sardonyx_are,bench_entries_per_cycle,3.873
sardonyx_are,bench_peak_entries_per_cycle,3.999
sardonyx_are,cell_area_um2,21968
sardonyx_are,core_area_um2,87832.5
sardonyx_are,die_area_um2,88633.7
sardonyx_are,excepted_endpoints,59316
sardonyx_are,exceptions,9
sardonyx_are,hold_slack_ns,0.007754
sardonyx_are,max_delays_ns,14.9412
sardonyx_are,period_ns,0.94118
sardonyx_are,power_mw,174.885
sardonyx_are,setup_slack_ns,0.007617
sardonyx_are,synth_cells,112393
sardonyx_are,timed_endpoints,157706
sardonyx_are,wire_length_um,1.38575e+06
sardonyx_are_eco,bench_entries_per_cycle,3.879
sardonyx_are_eco,bench_peak_entries_per_cycle,3.999
sardonyx_are_eco,cell_area_um2,21719.3
sardonyx_are_eco,core_area_um2,87832.5
sardonyx_are_eco,die_area_um2,88633.7
sardonyx_are_eco,excepted_endpoints,216
sardonyx_are_eco,exceptions,10
sardonyx_are_eco,hold_slack_ns,0.00167
sardonyx_are_eco,max_delays_ns,14.9412
sardonyx_are_eco,period_ns,0.94118
sardonyx_are_eco,power_mw,175.019
sardonyx_are_eco,setup_slack_ns,0.001584
sardonyx_are_eco,synth_cells,109921
sardonyx_are_eco,timed_endpoints,127400
sardonyx_are_eco,wire_length_um,1.3698e+06
