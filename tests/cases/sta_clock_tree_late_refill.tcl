# The clock of u_refill arrives late, as if a delay cell had been left at its
# root: every clock pin of the partition gets a net delay that puts it 300 ps
# after the latest clock pin of the rest of the design.
# Expected: clk max insertion delay .* at u_refill/
set latest 0.0
set refill {}
dict for {name pin} $sinks {
  set times [arrivals $pin]
  if {![dict exists $times clk]} continue
  if {[owner [$pin instance]] eq "u_refill"} {
    lappend refill $pin [dict get $times clk]
  } else {
    set latest [expr {max($latest, [dict get $times clk])}]
  }
}
set earliest [tcl::mathfunc::min {*}[dict values $refill]]
set extra [expr {$latest - $earliest + 300}]

foreach {pin time} $refill {
  set pins [[$pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    set driver [$pins next]
    if {[$driver is_driver]} break
  }
  $pins finish
  set wire [expr {$time - [dict get [arrivals $driver] clk]}]
  sta::set_assigned_delay -net -from $driver -to $pin [expr {$wire + $extra}]
}
