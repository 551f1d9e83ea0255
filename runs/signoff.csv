name,figure,value
courser_spa,bench_model_beats_per_kcycle,1000
courser_spa,cell_area_um2,12101.9
courser_spa,core_area_um2,46574.4
courser_spa,die_area_um2,47515.6
courser_spa,excepted_endpoints,20688
courser_spa,exceptions,15
courser_spa,hold_slack_ns,0.005009
courser_spa,max_delays_ns,0.7
courser_spa,period_ns,0.889
courser_spa,power_mw,105.634
courser_spa,setup_slack_ns,0.021096
courser_spa,synth_cells,69464
courser_spa,timed_endpoints,50071
courser_spa,wire_length_um,783095
