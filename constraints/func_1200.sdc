# Sawatch-PNC 1.2 GHz grade, functional mode

set sdc_mode func
set core_period 833
source [file join [file dirname [info script]] sawatch_pnc.sdc]
