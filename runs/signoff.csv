name,figure,value
ldec_engine,bench_row_cycles,3459
ldec_engine,cell_area_um2,5440.88
ldec_engine,core_area_um2,21462.7
ldec_engine,die_area_um2,22100.5
ldec_engine,excepted_endpoints,0
ldec_engine,exceptions,2
ldec_engine,hold_slack_ns,0.005629
ldec_engine,period_ns,1
ldec_engine,power_mw,61.6819
ldec_engine,setup_slack_ns,0.006196
ldec_engine,synth_cells,35509
ldec_engine,timed_endpoints,20606
ldec_engine,wire_length_um,462298
ldec_engine_final,bench_row_cycles,3459
ldec_engine_final,cell_area_um2,5632.11
ldec_engine_final,core_area_um2,21462.7
ldec_engine_final,die_area_um2,22100.5
ldec_engine_final,excepted_endpoints,0
ldec_engine_final,exceptions,2
ldec_engine_final,hold_slack_ns,0.004897
ldec_engine_final,period_ns,1
ldec_engine_final,power_mw,61.8943
ldec_engine_final,setup_slack_ns,0.005921
ldec_engine_final,synth_cells,37001
ldec_engine_final,timed_endpoints,20806
ldec_engine_final,wire_length_um,473593
