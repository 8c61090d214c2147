# Layout settings of the spare-cell base
# Read after flow/settings.tcl. Each value that differs from release 1.1's is set here, by stage, with its reason.

set spare_dir [file dirname [file normalize [info script]]]
source [file join $spare_dir .. flow spare_cells.tcl]

proc spare_file {variable} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "$variable names no file"
  }
  return $::env($variable)
}

# Global placement: spare-cell groups are placed and fixed first, so the logic is placed around them
# SPARE_REGIONS gives the boxes of the register file, the counters and the estimator chain in release 1.1's
# layout (scripts/spare_regions.py), where the grid is denser.
proc stage_step_before_global_place {} {
  spare_groups_place [file join $::spare_dir mix.txt] [spare_file SPARE_REGIONS]
}

# Scan stitching: each spare flip-flop is clocked from a gated branch of its domain, and so joins its chains
proc stage_step_before_scan_stitch {} {
  spare_flops_clock
}

# Global and detailed routing: the die margin keeps release 1.1's port wiring, as in the 1.2 GHz grade
source [file join $spare_dir .. flow margin_copy.tcl]
# The router can reach a moved pin from the track beside it, on the margin's side, and leave a stub back to the
# pin that ends in a dead end once the pin is put back. The copied wire then starts at the router's via instead.
set margin_join_ends 1
proc stage_step_before_global_route {} {
  margin_hold_begin [spare_file MARGIN_WIRES]
}
proc stage_step_after_detailed_route {} {
  margin_hold_end [spare_file MARGIN_WIRES]
}

# Abstract: obstructions in the die margin from the unmerged shapes, as in the 1.2 GHz grade
set abstract_exact_margin 1
