name,figure,value
valga_acq,bench_cycles,201176
valga_acq,bench_cycles_per_hypothesis,8192
valga_acq,cell_area_um2,384516
valga_acq,core_area_um2,4.39487e+06
valga_acq,die_area_um2,4.45977e+06
valga_acq,excepted_endpoints,2176
valga_acq,exceptions,15
valga_acq,hold_slack_ns,0.076109
valga_acq,max_delays_ns,12
valga_acq,period_ns,12.207
valga_acq,power_mw,92.3869
valga_acq,setup_slack_ns,1.23276
valga_acq,synth_cells,21779
valga_acq,timed_endpoints,40588
valga_acq,wire_length_um,1.25556e+06
valga_acq_compact,bench_cycles,201176
valga_acq_compact,bench_cycles_per_hypothesis,8192
valga_acq_compact,cell_area_um2,387843
valga_acq_compact,core_area_um2,3.09171e+06
valga_acq_compact,die_area_um2,3.14463e+06
valga_acq_compact,excepted_endpoints,2254
valga_acq_compact,exceptions,15
valga_acq_compact,hold_slack_ns,0.059565
valga_acq_compact,max_delays_ns,12
valga_acq_compact,period_ns,12.207
valga_acq_compact,power_mw,91.9446
valga_acq_compact,setup_slack_ns,1.50938
valga_acq_compact,synth_cells,21750
valga_acq_compact,timed_endpoints,40704
valga_acq_compact,wire_length_um,1.41981e+06
valga_acq_eco,bench_cycles,201176
valga_acq_eco,bench_cycles_per_hypothesis,8192
valga_acq_eco,cell_area_um2,389815
valga_acq_eco,core_area_um2,4.39487e+06
valga_acq_eco,die_area_um2,4.45977e+06
valga_acq_eco,excepted_endpoints,2212
valga_acq_eco,exceptions,15
valga_acq_eco,hold_slack_ns,0.075914
valga_acq_eco,max_delays_ns,12
valga_acq_eco,period_ns,12.207
valga_acq_eco,power_mw,92.5041
valga_acq_eco,setup_slack_ns,1.23276
valga_acq_eco,synth_cells,21875
valga_acq_eco,timed_endpoints,40690
valga_acq_eco,wire_length_um,1.27924e+06
valga_acq_fast,bench_cycles,201263
valga_acq_fast,bench_cycles_per_hypothesis,8192
valga_acq_fast,cell_area_um2,405835
valga_acq_fast,core_area_um2,4.39487e+06
valga_acq_fast,die_area_um2,4.45977e+06
valga_acq_fast,excepted_endpoints,2268
valga_acq_fast,exceptions,15
valga_acq_fast,hold_slack_ns,0.061222
valga_acq_fast,max_delays_ns,10
valga_acq_fast,period_ns,10.172
valga_acq_fast,power_mw,108.799
valga_acq_fast,setup_slack_ns,0.841269
valga_acq_fast,synth_cells,24416
valga_acq_fast,timed_endpoints,41944
valga_acq_fast,wire_length_um,1.37561e+06
valga_acq_metal,bench_cycles,201176
valga_acq_metal,bench_cycles_per_hypothesis,8192
valga_acq_metal,cell_area_um2,389815
valga_acq_metal,core_area_um2,4.39487e+06
valga_acq_metal,die_area_um2,4.45977e+06
valga_acq_metal,excepted_endpoints,2254
valga_acq_metal,exceptions,15
valga_acq_metal,hold_slack_ns,0.075743
valga_acq_metal,max_delays_ns,12
valga_acq_metal,period_ns,12.207
valga_acq_metal,power_mw,92.5258
valga_acq_metal,setup_slack_ns,1.23276
valga_acq_metal,synth_cells,21750
valga_acq_metal,timed_endpoints,40706
valga_acq_metal,wire_length_um,1.28234e+06
