# wqu, for synthesis, placement and repair
#
# scan_en and test_mode are left free, so the flow times function and shift
# paths together at the function period: it builds the scan-enable tree and
# repairs hold on the chains. Sign-off fixes both by mode in func.sdc and
# shift.sdc.
set sdc_dir [file dirname [info script]]

set clk_period 1111
source $sdc_dir/clocks.sdc

source $sdc_dir/driver.sdc
source $sdc_dir/load.sdc
source $sdc_dir/derate.sdc

source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set ring_ref [at_mean_arrival ring_clk]
source $sdc_dir/gpc.sdc
source $sdc_dir/axi.sdc
source $sdc_dir/ring.sdc
source $sdc_dir/reset.sdc
source $sdc_dir/scan.sdc

# The flow's own hold margin on the scan inputs, which sign-off holds to
# 0 ps of input delay: it read their hold 9 ps worse than the flow's report
# on the extracted layout and 14 ps worse than the global route's (run r14:
# -13.5 ps at SS, -4.7 and +1.0 ps), so the flow repairs them against 25 ps
# less.
set_input_delay {*}$clk_ref -min -25 $core_scan_in
set_input_delay {*}$ring_ref -min -25 [get_ports {scan_in[68]}]

# The partitions' views carry one clock-to-output delay per arc, taken from
# the slow side of the partition's own analysis, so at FF they read hold at
# the top about 12 ps better than flat timing does: u_bank1/rsp0_data[59]
# into its lane register reads +5.3 ps through the view and -7.2 ps flat
# (run r17). The flow repairs every path from a partition against 10 ps more
# than the rest.
set_min_delay 10 -from [get_cells {u_bank0 u_bank1 u_bank2 u_bank3 u_refill}] -to [all_registers -data_pins]
