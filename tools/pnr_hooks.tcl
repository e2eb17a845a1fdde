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

