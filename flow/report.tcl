# Stage timing and a picture of the layout
set reports $build/reports
file mkdir $reports
if {![info exists stage]} {
  set stage place
}

set worst [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set loop_slack ""
if {[info exists cursor_loop_pins]} {
  set loop_path [find_timing_paths -to [get_pins $cursor_loop_pins] -path_delay max]
  set loop_slack [format %.1f [get_property $loop_path slack]]
  report_checks -to [get_pins $cursor_loop_pins] -path_delay max -format full \
    -fields {fanout cap slew} -digits 1 > $reports/${stage}_cursor_loop.txt
}

set lines [list "level $level" \
  "worst slack [sta::format_time $worst 1] ps" \
  "total negative slack [sta::format_time $tns 1] ps" \
  "worst hold slack [sta::format_time $hold 1] ps"]
if {$loop_slack ne ""} {
  lappend lines "cursor loop slack $loop_slack ps"
}
if {$stage ne "place"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend lines "clock $name mean latency [format %.1f [mean_clock_arrival $name slow]] ps at slow"
  }
}
# The flow leaves scan_en and test_mode free, and its worst slack is often on
# paths from them, which sign-off holds constant in both modes. The slack
# with both held as each sign-off mode holds them is reported beside it.
if {[llength [get_ports -quiet scan_en]] && [llength [get_ports -quiet test_mode]]} {
  foreach {mode value} {func 0 shift 1} {
    set_case_analysis $value [get_ports {scan_en test_mode}]
    lappend lines "$mode mode (scan_en and test_mode at $value): worst slack\
      [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}
lappend lines "utilization [format %.1f [expr {100 * [report_area]}]]% outside macros and halos"
set summary [open $reports/${stage}_timing.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew input_pin} -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew input_pin} -digits 1 > $reports/${stage}_hold.txt
report_tns > $reports/${stage}_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
if {$stage ne "place"} {
  report_clock_skew > $reports/${stage}_skew.txt
  report_clock_min_period >> $reports/${stage}_skew.txt
}

# There is no display: Qt renders off screen.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 500 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/${level}_$stage.png
