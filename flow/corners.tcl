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
  unset_dont_use [get_lib_cells */HB*]
}

# Weak and odd-size cells stay out of repair, as in synthesis. The HB delay
# cells are left free for hold repair.
set flow_dont_use {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7* */ICG* */SDF* */DFF* */DHL* */DLL*}
