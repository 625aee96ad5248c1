# Bad input for the floorplan check: the placed DEF with dec_state[0] moved to the south edge

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bpin [lindex [[$block findBTerm {dec_state[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [[$box getTechLayer] getName]
set width [expr {double([$box getDX]) / $dbu}]
set depth [expr {double([$box getDY]) / $dbu}]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set bottom [expr {double([[$block getDieArea] yMin]) / $dbu}]
place_pin -pin_name {dec_state[0]} -layer $layer -location [list $x [expr {$bottom + $depth / 2}]] \
  -pin_size [list $width $depth]

write_def $::env(OUTPUT_DEF)
