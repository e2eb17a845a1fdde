# laypnr settings that the layout stages source once the design is loaded

# No crosstalk cures
# laypnr buffers nets that switching neighbours could disturb (RSZ-9970,
# RSZ-9972). No limit of ours asks for it, and at a top level it can cost
# thousands of buffers and route overflow.
set_signoff_parts -noise_cures 0

# Slack beyond the target given back for area, at the levels that a grade
# names in PNR_SPEND_SLACK (the folder names of their results)
if {[info exists ::env(PNR_SPEND_SLACK)] && [file tail $::env(RESULTS)] in [split $::env(PNR_SPEND_SLACK) ,]} {
    set_opt_config -spend_slack 1
}


# Repair on the extracted routes, for a stage that asks for it: the router
# extracts, repairs setup, hold and limits, routes the changes and extracts
# again, and takes back a round that made things worse.
proc repair_on_routes {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer Metal2 -top_routing_layer Metal5]
}
