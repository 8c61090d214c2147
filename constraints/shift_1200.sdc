# Sawatch-PNC 1.2 GHz grade, scan shift mode

set sdc_mode shift
set core_period 833
source [file join [file dirname [info script]] sawatch_pnc.sdc]
