# Layout settings of the 1.2 GHz speed grade
# Read after flow/settings.tcl. Each value that differs from release 1.1's is set here, by stage, with its reason.

# Constraints of each mode: constraints/func_1200.sdc and constraints/shift_1200.sdc, with the core clock at 833 ps
set mode_sdc_suffix _1200

# Global and detailed routing: the die margin keeps release 1.1's port wiring
# Release 1.1's router used the margin for its own routes, and a new layout's router uses it elsewhere, so the
# grade's abstract would obstruct margin that release 1.1's leaves open to the chip. The grade routes inside the
# core only and takes release 1.1's wiring from each pin to the core edge (flow/margin_copy.tcl), from the
# element list that scripts/margin_wires.py writes of release 1.1's final DEF (MARGIN_WIRES).
source [file join [file dirname [info script]] .. flow margin_copy.tcl]
proc margin_wires_file {} {
  if {![info exists ::env(MARGIN_WIRES)] || ![file exists $::env(MARGIN_WIRES)]} {
    error "MARGIN_WIRES names no element list of release 1.1's port wiring"
  }
  return $::env(MARGIN_WIRES)
}
proc stage_step_before_global_route {} {
  margin_hold_begin [margin_wires_file]
}
proc stage_step_after_detailed_route {} {
  margin_hold_end [margin_wires_file]
}

# Abstract: obstructions in the die margin from the unmerged shapes
# The merged obstructions of release 1.1's abstract close gaps between its margin wires and its core wires near
# the edge. The grade has the same margin wires beside other core wires, so merging would reach other parts of
# the margin (0.005 um2 on M5 in a trial); the unmerged shapes are release 1.1's margin wires alone.
set abstract_exact_margin 1
