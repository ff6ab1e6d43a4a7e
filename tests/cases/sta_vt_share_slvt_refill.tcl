# Every LVT cell of u_refill swapped for its SLVT twin.
# Expected: FAIL: SLVT share over .*wqu_refill \(u_refill\)
foreach inst [sta::network_leaf_instances] {
  if {[owner $inst] ne "u_refill"} continue
  set cell [[$inst cell] name]
  if {![string match *_ASAP7_75t_L $cell]} continue
  set twin [lindex [get_lib_cells -quiet */[string range $cell 0 end-1]SL] 0]
  if {$twin ne ""} {
    replace_cell $inst $twin
  }
}
