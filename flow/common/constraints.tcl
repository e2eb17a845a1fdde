# Constraints for the layout

# A warning while the constraints are read means that one of them matches
# nothing or does nothing, so the stage stops there.
tee -variable sdc_messages [list read_sdc $::env(SDC)]
if {[regexp -line {^\[WARNING STA-.*$} $sdc_messages warning]} {
    error "constraints: $warning"
}
