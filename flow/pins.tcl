# Pin placement

source [file join [file dirname [info script]] settings.tcl]
open_stage 2_macros

# Die height in um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]

# Ports by interface, each bus in bit order
proc port_names {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  lsort -command compare_bits $names
}
proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}
}

# Find the top of the macro row, so that east pins stay beside the logic above it
set macro_top 0.0
set macro_left [expr {double([$die xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, double([[$inst getBBox] yMax]) / $dbu)}]
    set macro_left [expr {min($macro_left, double([[$inst getBBox] xMin]) / $dbu)}]
  }
}
set east_floor [expr {$macro_top + $macro_halo_y}]

# Detector stream on the west edge, above the macro row where a macro stands at that edge
set west_region left:*
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
if {$macro_left - $core_left < $bank_channel} {
  set west_region [format "left:%.3f-%.3f" $east_floor $die_height]
}
set west_groups {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser* s_axis_tdata*}
foreach pattern $west_groups {
  set_io_pin_constraint -pin_names [port_names $pattern] -region $west_region -group -order
}

# Demapper stream on the east edge
set east_groups {m_axis_tvalid m_axis_tlast m_axis_tuser* m_axis_tdata*}
foreach pattern $east_groups {
  set_io_pin_constraint -pin_names [port_names $pattern] \
    -region [format "right:%.3f-%.3f" $east_floor $die_height] -group -order
}

# Core clock in the middle of the north edge, where its tree starts nearest to all registers
set die_width [expr {double([$die dx]) / $dbu}]
set_io_pin_constraint -pin_names clk \
  -region [format "top:%.3f-%.3f" [expr {$die_width / 2 - 4.0}] [expr {$die_width / 2 + 4.0}]]

# AHB-Lite, fabric clock, resets and test on the north edge
set north_groups {
  ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hreadyout ahb_hresp ahb_haddr* ahb_hwdata* ahb_hrdata*
  rst_n hclk hresetn scan_en test_mode scan_in* scan_out*
}
foreach pattern $north_groups {
  set_io_pin_constraint -pin_names [port_names $pattern] -region top:* -group -order
}

# Check that every port has a side
set placed_names {}
foreach pattern [concat $west_groups $east_groups $north_groups clk] {
  lappend placed_names {*}[port_names $pattern]
}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_names} {
    error "port [get_full_name $port] has no edge"
  }
}

# Place the pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

save_stage 3_pins
