# Partition grid: rails on M1 and M2, straps on M5 and M6. The straps are the
# partition's supply pins, which the top reaches from M7.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins {M5 M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 stripes, joined by the M5 straps that cross them.
# A macro only a strap pitch or two wide (dense_strap_macros) gets M5 straps
# of its own every 1.08 um, which the core's M6 straps join.
set wide_macros {}
foreach master $macro_masters {
  if {$master ni $dense_strap_macros} {
    lappend wide_macros $master
  }
}
if {[llength $wide_macros]} {
  define_pdn_grid -name sram -macro -cells $wide_macros -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}
if {[llength $dense_strap_macros]} {
  define_pdn_grid -name sram_dense -macro -cells $dense_strap_macros -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid sram_dense -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid sram_dense -layers {M4 M5}
  add_pdn_connect -grid sram_dense -layers {M5 M6}
}

pdngen
