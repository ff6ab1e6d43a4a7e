name,figure,value
wqu_bank,cell_area_um2,5251.56
wqu_bank,core_area_um2,11202.1
wqu_bank,die_area_um2,11664
wqu_bank,hold_slack_ns,-0.004316
wqu_bank,period_ns,1.111
wqu_bank,power_mw,34.9921
wqu_bank,setup_slack_ns,0.006925
wqu_bank,wire_length_um,228501
wqu_refill,cell_area_um2,1581.33
wqu_refill,core_area_um2,6006.96
wqu_refill,die_area_um2,6368.54
wqu_refill,hold_slack_ns,0.002552
wqu_refill,period_ns,1.111
wqu_refill,power_mw,28.2755
wqu_refill,setup_slack_ns,0.046292
wqu_refill,wire_length_um,87657
