# Damages a loaded bank database: rst_n moved to one track beside clk on the
# same layer. The floorplan check must fail on the pin spacing.
set block [ord::get_db_block]
set anchor [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set layer [$anchor getTechLayer]
set pitch [$layer getPitch]
foreach bpin [[$block findBTerm rst_n] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBox_destroy $box
  set x [expr {[$anchor xMin] + $pitch}]
  odb::dbBox_create $bpin $layer $x [$anchor yMin] [expr {$x + $width}] [expr {[$anchor yMin] + $height}]
}
