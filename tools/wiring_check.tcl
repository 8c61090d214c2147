# Wiring check of a routed database

source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(WIRING_DB)

# List every open, dead end, ring and joint by metal alone, and fail on any
set faults [check_wiring -verbose]
puts "wiring faults: $faults"
if {$faults != 0} {
  error "$faults wiring faults in $::env(WIRING_DB)"
}
