# Doctored tile for the skew check's negative test

set length 12
set buffer BUFx2_ASAP7_75t_L

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(DOCTOR_DB)
set block [ord::get_db_block]

# Pick the first register on clk and take its clock pin off the tree
set pin [lindex [all_registers -clock_pins] 0]
set name [get_full_name [get_property $pin instance]]
set inst [$block findInst $name]
set clock_pin [$inst findITerm [get_name $pin]]
set net [$clock_pin getNet]
set location [$inst getLocation]
$clock_pin disconnect

# Feed it through a chain of small buffers instead
set master [[ord::get_db] findMaster $buffer]
set previous $net
for {set i 0} {$i < $length} {incr i} {
    set cell [odb::dbInst_create $block $master doctor_delay_$i]
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
    set next [odb::dbNet_create $block doctor_clock_$i]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $next
    set previous $next
}
$clock_pin connect $previous
puts "doctor: $name/[get_name $pin] now hangs behind $length $buffer cells on [$net getName]"
write_db $::env(DOCTOR_OUT)
