# Top parasitics for one power corner

set corner $::env(POWER_CORNER)
set spef $::env(POWER_SPEF)
set rules $::env(POWER_RULES)
set model $::env(POWER_RULES_MODEL)

foreach input [list $::env(POWER_DB) $rules] {
    if {![file exists $input]} {
        puts "power extract: ERROR $input is missing"
        exit 2
    }
}
set_thread_count $::env(POWER_THREADS)

# Read the routed top and its cell timing views
foreach lib [concat $::env(POWER_LIBS) $::env(POWER_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(POWER_DB)

# Extract with the model of the rules that serves this corner
define_process_corner -ext_model_index $model $rules
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $spef]
write_spef $spef.partial
file rename -force $spef.partial $spef
puts "power extract: $corner parasitics of the top from $::env(POWER_DB), model $model of $rules, in $spef"
