# Flat setup and hold of wqu through every partition, one mode and corner
source [file dirname [info script]]/session.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORT_DIR)
file mkdir $reports

load_session $corner [input_file SDC]
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  puts "damage: [input_file DAMAGE]"
  source $::env(DAMAGE)
}

set failures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    lappend failures "no constrained $check path"
    puts "$check: no constrained path"
    continue
  }
  set tns [sta::total_negative_slack_cmd $side]
  puts [format "%s %s %s: WNS %s ps, TNS %s ps" $mode $corner $check [ps $worst] [ps $tns]]
  if {$worst < 0} {
    lappend failures "$check WNS [ps $worst] ps"
  }

  puts "worst $check paths (slack ps, startpoint -> endpoint):"
  set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 9] {
    puts [format "  %9.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 1 > $reports/${check}.rpt
}

if {[llength $failures]} {
  puts "FAIL: flat timing $mode $corner: [join $failures {, }]"
  exit 1
}
puts "PASS: flat timing $mode $corner"
