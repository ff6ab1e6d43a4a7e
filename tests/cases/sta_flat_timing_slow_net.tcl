# The net into one cursor loop flop of u_bank2 is made half a nanosecond
# slower than the worst setup slack of the design, so that this endpoint fails
# and leads the list however the rest of the design times.
# Expected: -> u_bank2/u_cursor/d1_c_base_q\[0\]
set endpoint [get_pins {u_bank2/u_cursor/d1_c_base_q\[0\]$_DFF_P_/D}]
set pins [[$endpoint net] connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[$pin is_driver]} {
    set driver $pin
  }
}
$pins finish

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
sta::set_assigned_delay -net -max -from $driver -to $endpoint [expr {max(0.0, -$worst) + 500}]
