set block [ord::get_db_block]
set output $::env(ICC_FAULT_OUTPUT)

# Lane 0's bit 0 after its inverter in A0's release 1.1 netlist, given a spare inverter as one more load
set root [$block findNet _048949_]
set spare [$block findInst spare_00_inv_0]
$spare setDoNotTouch 0
[$block findNet spare_00_low] setDoNotTouch 0
set pin [$spare findITerm A]
$pin disconnect
$pin connect $root
puts "spare_00_inv_0/A moved to [$root getName]"

write_db $output
