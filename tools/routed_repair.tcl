# Routed repair of the layout tool

# Repair setup and hold on extracted wires, route the changed nets and extract again. A round that loses
# is taken back by the tool.
repair_routed_timing -setup_margin $setup_margin_routed -hold_margin $hold_margin_routed \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -droute_end_iter $route_iterations -or_seed $route_seed]
