# Routed edits and repair of the layout tool

# Hold repairs pad no end that already meets the margin, since the padding of the operand ports at the
# tree and at global route (release 1.1) outlasted every later stage
set ::hold_repair_options {-hold_missed_only}

# Open an edit session on the routed design, ahead of the edits
proc begin_routed_edits {} {
    follow_edits
}

# Place the edited cells, route the nets that changed and extract again
proc finish_routed_edits {} {
    set result [follow_edits -detailed \
        -route_args [list -droute_end_iter $::route_iterations -or_seed $::route_seed] \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]
    puts "routed edits: $result"
}

# Repair setup and hold on extracted wires, route the changed nets and extract again. A round that loses
# is taken back by the tool.
proc repair_on_routes {} {
    repair_routed_timing -setup_margin $::setup_margin_routed -hold_margin $::hold_margin_routed \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -hold_args $::hold_repair_options \
        -route_args [list -droute_end_iter $::route_iterations -or_seed $::route_seed]
}
