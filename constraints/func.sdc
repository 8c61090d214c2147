# Sawatch-PNC functional mode

set sdc_mode func
source [file join [file dirname [info script]] sawatch_pnc.sdc]
