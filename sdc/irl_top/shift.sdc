# SCAN SHIFT
set clock_period 10000
set scan_enable 1
set test_enable 1

source [file join [file dirname [info script]] common.sdc]
