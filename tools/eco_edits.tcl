# Wiring check of the layout tool, for the ECO stages

# Count the opens, dead ends, rings and joints of the wiring by metal alone
proc count_wiring_faults {} {
    return [check_wiring]
}
