read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# a record buffer turned on its side
set buffer [lindex [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]] 1]
set inst [$block findInst $buffer]
$inst setPlacementStatus PLACED
$inst setOrient R90
puts "spoiled: $buffer turned to R90"

# a detector pin moved to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {det_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
puts "spoiled: det_data\[0\] moved to the east edge"

# a fifth record buffer, and the die a row taller
odb::dbInst_create $block [[$block findInst $buffer] getMaster] spoiled_buffer
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]]
puts "spoiled: a fifth record buffer added, die 0.27 um taller"

write_db $::env(SPOILED_DB)
