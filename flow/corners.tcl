# From the clock tree on, the flow repairs setup at the slow corner and hold
# at both. The SRAMs' single view serves every corner.
proc load_database_corners {odb} {
  global platform root macro_masters partitions
  read_db $odb
  define_corners slow fast
  foreach corner {slow fast} {
    set kit [dict get {slow SS fast FF} $corner]
    foreach vt {LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_*.lib.gz] 0]
      }
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_*.lib] 0]
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
    foreach partition $partitions {
      read_liberty -corner $corner $root/build/$partition/final/${partition}_$corner.lib
    }
  }
  set_dont_use [get_lib_cells $::flow_dont_use]
  if {![delay_cells_for_hold_only]} {
    unset_dont_use [get_lib_cells */HB*]
  }
}

# A level with delay_cells_for_hold_only keeps the HB delay cells out of
# every repair but hold's. Freed for the whole session, they were taken as
# repeaters too: the routed ECO stage's repair_design put an HB1xp67 on an
# 80 um wire of the fill bus, whose far end then read 0.38 ns at SS (run
# r21). The resizer fixes its list of repeaters at its first use in a
# session, with the delay cells barred from the start; hold repair reads the
# free cells at each call.
proc delay_cells_for_hold_only {} {
  return [expr {[info exists ::delay_cells_for_hold_only] && $::delay_cells_for_hold_only}]
}

proc repair_hold {args} {
  if {![delay_cells_for_hold_only]} {
    return [repair_timing -hold {*}$args]
  }
  unset_dont_use [get_lib_cells */HB*]
  set status [catch {repair_timing -hold {*}$args} result options]
  set_dont_use [get_lib_cells */HB*]
  return -options $options $result
}

# Weak and odd-size cells stay out of repair, as in synthesis. The HB delay
# cells are left free for hold repair (with delay_cells_for_hold_only, for
# hold repair alone).
set flow_dont_use {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7* */ICG* */SDF* */DFF* */DHL* */DLL*}
