name,figure,value
wqu_refill,cell_area_um2,1581.33
wqu_refill,core_area_um2,6006.96
wqu_refill,die_area_um2,6368.54
wqu_refill,hold_slack_ns,0.002552
wqu_refill,period_ns,1.111
wqu_refill,power_mw,28.2755
wqu_refill,setup_slack_ns,0.046292
wqu_refill,wire_length_um,87657
