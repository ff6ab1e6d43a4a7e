# Stage 4: repair, detailed placement and the placed timing report
source [file dirname [info script]]/common.tcl
load_database $build/4_1_gpl.odb
read_flow_sdc
set_layer_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
estimate_parasitics -placement

# Port buffers before repair.
# The routed ECO used to add these, and then rerouted the whole block.
set buffered [buffer_ports]
puts "place: [llength $buffered] ports buffered: $buffered"

# Repeaters in a region of their own down the south channel, one on every
# net between the refill's fill pins and the band (channel_repeaters). With
# the channel closed to repair, those nets crossed the bank row unbuffered:
# 120 of the 210 pins over the slew limit at sign-off (run r16). Opened, the
# repair put 527 buffers there whose nets turned into u_bank1 (run r14).
# The region is exclusive, so repair and clock buffers stay out of it. The
# repeaters are not dont_touch: repair could then buffer no net into them.
if {[info exists channel_repeaters]} {
  lassign $channel_repeaters partition pin_patterns area cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $area x0 y0 x1 y1
  set region [odb::dbRegion_create $block channel_repeaters]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap v $area {expr {round($v * $dbu)}}]
  set group [odb::dbGroup_create $region channel_repeaters]
  set band_floor [expr {[lindex $register_area 1] * $dbu}]

  # The global placer's timing repair has already buffered most of these
  # nets, with buffers over the banks that legalize to either side of the row.
  # Those buffers go, and each net gets one repeater in the channel. The few
  # inside u_fill_bus stay, since remove_buffers does not find hierarchical
  # names.
  set gone {}
  set seen {}
  set nets {}
  foreach iterm [[$block findInst $partition] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string_matches [[$iterm getMTerm] getName] $pin_patterns]} continue
    set pending [list $net]
    set far 0
    while {[llength $pending]} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach other [$current getITerms] {
        set inst [$other getInst]
        if {$inst eq [$iterm getInst] || [$other getSigType] in {POWER GROUND}} continue
        set through [expr {[regexp {(^|/)place[0-9]+$} [$inst getName]]
          && [string match BUF* [[$inst getMaster] getName]]}]
        if {$through && [$inst getName] ni $seen} {
          lappend seen [$inst getName]
          if {[string first / [$inst getName]] < 0} {
            lappend gone [$inst getName]
          }
          foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && [$pin getNet] ne $current && [$pin getSigType] ni {POWER GROUND}} {
              lappend pending [$pin getNet]
            }
          }
        } elseif {!$through && [lindex [$inst getLocation] 1] >= $band_floor} {
          set far 1
        }
      }
    }
    if {$far} {
      lappend nets $iterm
    }
  }
  # remove_buffers with a name that matches nothing removes every buffer
  if {[llength $gone]} {
    set count [llength [$block getInsts]]
    remove_buffers {*}$gone
    if {$count - [llength [$block getInsts]] != [llength $gone]} {
      error "place: [llength $gone] placer buffers to remove, [expr {$count - [llength [$block getInsts]]}] removed"
    }
  }
  puts "place: [llength $gone] placer buffers removed from $partition's $pin_patterns nets"

  set step [expr {($y1 - $y0) / max(1, [llength $nets])}]
  set index 0
  foreach iterm $nets {
    set net [$iterm getNet]
    set label [string map {[ _ ] _} [[$iterm getMTerm] getName]]
    set location [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $step * ($index + 0.5)}]]
    if {[$iterm isOutputSignal]} {
      set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
    } else {
      set loads [get_pins $partition/[[$iterm getMTerm] getName]]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name channel_repeater_$label -net_name ${label}_repeated]
    set inst [sta::sta_to_db_inst $buffer]
    $group addInst $inst
    incr index
  }
  puts "place: [llength $nets] channel repeaters on $partition's $pin_patterns nets"
}

# The SDC sets no fanout limit; this one gives scan_en and rst_n buffer trees.
set_max_fanout 32 [current_design]
repair_design
repair_setup -repair_tns 100 -max_passes 200

if {[llength $sparse_cells]} {
  set_placement_padding -instances [get_cells $sparse_cells] -left $sparse_padding -right $sparse_padding
}
legalize_outside_repair_blockages
optimize_mirroring

# Legalization moves cells: one more repair pass on what it disturbed
estimate_parasitics -placement
repair_setup -repair_tns 100 -max_passes 50
legalize_outside_repair_blockages
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

source $root/flow/report.tcl
save 4_place
