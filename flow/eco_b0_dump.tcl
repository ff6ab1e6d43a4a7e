# Connectivity of a bank netlist or database as plain lines, for
# flow/eco_b0_patch.py. DUMP_SOURCE is a synthesized netlist (.v) or a
# database (.odb); DUMP_OUT is the file written.
source [file dirname [info script]]/common.tcl
set source $::env(DUMP_SOURCE)

if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
                 $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef] {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  read_verilog $source
  link_design wqu_bank
}

set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

# Instances: name, master, place and status; then one line a signal pin
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out "I\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    puts $out "P\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  puts $out "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}

# Nets with their type, so that clock nets can be told apart
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  puts $out "N\t[$net getName]\t[$net getSigType]"
}
close $out
puts "dump: [llength [$block getInsts]] instances to $::env(DUMP_OUT)"
