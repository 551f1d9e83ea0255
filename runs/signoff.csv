name,figure,value
courser_spa,bench_model_beats_per_kcycle,1000
courser_spa,cell_area_um2,12116.9
courser_spa,core_area_um2,46574.4
courser_spa,die_area_um2,47515.6
courser_spa,excepted_endpoints,20699
courser_spa,exceptions,15
courser_spa,hold_slack_ns,0.004687
courser_spa,max_delays_ns,0.7
courser_spa,period_ns,0.889
courser_spa,power_mw,105.159
courser_spa,setup_slack_ns,0.020532
courser_spa,synth_cells,68883
courser_spa,timed_endpoints,50103
courser_spa,wire_length_um,783419
