name,figure,value
pcr_engine,bench_report_cycles,9120
pcr_engine,bench_sustained_pct,95.5
pcr_engine,cell_area_um2,14997.7
pcr_engine,core_area_um2,40645.4
pcr_engine,die_area_um2,41540.8
pcr_engine,excepted_endpoints,35283
pcr_engine,exceptions,12
pcr_engine,hold_slack_ns,0.00489
pcr_engine,max_delays_ns,10.9
pcr_engine,period_ns,0.9
pcr_engine,power_mw,100.522
pcr_engine,setup_slack_ns,0.011344
pcr_engine,synth_cells,104657
pcr_engine,timed_endpoints,60253
pcr_engine,wire_length_um,597184
pcr_engine-eco,bench_report_cycles,9120
pcr_engine-eco,bench_sustained_pct,95.5
pcr_engine-eco,cell_area_um2,14997.7
pcr_engine-eco,core_area_um2,40645.4
pcr_engine-eco,die_area_um2,41540.8
pcr_engine-eco,excepted_endpoints,35283
pcr_engine-eco,exceptions,12
pcr_engine-eco,hold_slack_ns,0.00607
pcr_engine-eco,max_delays_ns,10.9
pcr_engine-eco,period_ns,0.9
pcr_engine-eco,power_mw,100.523
pcr_engine-eco,setup_slack_ns,0.011344
pcr_engine-eco,synth_cells,104922
pcr_engine-eco,timed_endpoints,60253
pcr_engine-eco,wire_length_um,597411
