# SIGN-OFF HELPER
# The port delays count from the mean clock arrival through at_mean_arrival, which the sign-off command installs
# in its sdc.tcl. SIGNOFF_SDC_HELPER names that file where the command lies elsewhere.
set signoff_sdc_helper /opt/signoff/sdc.tcl
if {[info exists ::env(SIGNOFF_SDC_HELPER)] && $::env(SIGNOFF_SDC_HELPER) ne ""} {
    set signoff_sdc_helper $::env(SIGNOFF_SDC_HELPER)
}
if {![file isfile $signoff_sdc_helper]} {
    error "the sign-off SDC helper $signoff_sdc_helper is missing: install the sign-off command, or set SIGNOFF_SDC_HELPER to its sdc.tcl"
}
