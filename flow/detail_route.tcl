# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 10_global_route

set report_dir $layout_dir/reports
file mkdir $report_dir

# Route
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
stage_step after_detailed_route
puts "router violations: [router_markers $report_dir/route_check.rpt]"
puts "antenna violations: [check_antennas]"

# Fill every row
# Fillers of each threshold voltage are offered, so every gap matches the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

save_stage 11_detail_route
