# Settings of the router's own, kept with the tools
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
