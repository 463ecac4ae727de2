# the ECO's repair prices area low, since the change is a few dozen cells: at the default price laypnr stopped
# 31.6 ps short on the mended retention paths of the r23 base
set_opt_config -area_per_period 30
