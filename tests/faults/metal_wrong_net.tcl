# Deliberate test bug for sign-off's fault check: the metal ECO's drop flag
# nand2 takes the lost record on both inputs, so a dropped frame no longer
# sets the flag. Runs in sign-off's copy of the project, on its database.
set database build/orfs/results/ihp-sg13g2/porthole_rx/base_eco_metal/6_final.odb
read_db $database
set block [ord::get_db_block]

set net [$block findNet eco_metal_drop_set]
if {$net eq "NULL"} {
  error "no net eco_metal_drop_set in $database"
}
set spare ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set spare [$iterm getInst]
  }
}
if {$spare eq ""} {
  error "eco_metal_drop_set has no driver"
}

$spare setDoNotTouch 0
set lost [[$spare findITerm A] getNet]
[$spare findITerm B] disconnect
[$spare findITerm B] connect $lost
write_db $database
puts "metal_wrong_net: [$spare getName]/B moved to [$lost getName]"
