name,figure,value
jcu,cell_area_um2,9797.98
jcu,core_area_um2,26323.8
jcu,die_area_um2,27048.9
jcu,hold_slack_ns,-0.039721
jcu,period_ns,1
jcu,power_mw,48.5174
jcu,setup_slack_ns,0.013993
jcu,synth_cells,66090
jcu,wire_length_um,357868
