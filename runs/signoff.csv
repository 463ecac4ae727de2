name,figure,value
slc_data,cell_area_um2,5957.05
slc_data,core_area_um2,24741.8
slc_data,die_area_um2,25436.2
slc_data,hold_slack_ns,-0.030824
slc_data,period_ns,0.689
slc_data,setup_slack_ns,-1.9e-05
slc_data,synth_cells,26400
