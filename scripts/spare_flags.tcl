# Spare flags of a routed database

read_db $::env(SPARE_DB)
set prefix $::env(SPARE_PREFIX)
set block [ord::get_db_block]

# List every instance and net of the prefix with its dont_touch flag
set out [open $::env(SPARE_FLAGS) w]
puts $out "kind\tname\tmaster\tdont_touch"
set count 0
foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]]} continue
    puts $out "instance\t[$inst getName]\t[[$inst getMaster] getName]\t[$inst isDoNotTouch]"
    incr count
}
foreach net [$block getNets] {
    if {![string match ${prefix}* [$net getName]]} continue
    puts $out "net\t[$net getName]\t-\t[$net isDoNotTouch]"
}
close $out
puts "spare flags: $count instances of $prefix in $::env(SPARE_FLAGS)"
