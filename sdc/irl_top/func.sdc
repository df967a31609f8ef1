# FUNCTIONAL
set clock_period 833
set scan_enable 0
set test_enable 0

source [file join [file dirname [info script]] common.sdc]
