# Libraries and worst slacks for the hand-off SDC's generator and its check

# The kit's clock gates time CLK to GCLK by a default arc and two falling arcs
# with conditions on ENA and SE. With scan_en held at 1 the timer takes the
# falling arc's condition as met and drops the default arc, so no rising edge
# passes a clock gate in shift mode and the registers behind the gates fall
# out of the mean clock arrival (the refill's shift reference moved 15 ps and
# the top's 40 ps, runs r14 and r16). The gates are read without those
# conditions, which gives shift mode the same reference registers as func
# mode, as in sign-off's own shift timing.
proc clock_gates_unconditional {source target} {
  set input [open $source]
  set output [open $target w]
  set cell ""
  set pin ""
  set in_timing 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)} $line -> pin]} {
      set in_timing 0
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set in_timing 1
    } elseif {[regexp {^\s*internal_power\s*\(} $line]} {
      set in_timing 0
    }
    if {[string match ICG* $cell] && $pin eq "GCLK" && $in_timing
        && [regexp {^\s*(when|sdf_cond)\s*:} $line]} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
}

proc read_slow_libraries {platform libs work} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    set sequential [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
    set copy $work/[file tail $sequential]
    clock_gates_unconditional $sequential $copy
    read_liberty $copy
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# Worst setup and hold slack in ps, over every path and over the port paths
proc worst_slacks {} {
  set found [dict create setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]]
  dict for {key value} $found {
    dict set found $key [format %.4f [sta::time_sta_ui $value]]
  }
  set inputs [list -from [all_inputs -no_clocks]]
  set outputs [list -to [all_outputs]]
  foreach {key side ends} [list input_setup max $inputs input_hold min $inputs \
                             output_setup max $outputs output_hold min $outputs] {
    set worst ""
    foreach path [find_timing_paths {*}$ends -path_delay $side] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    dict set found $key [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
  }
  return $found
}
