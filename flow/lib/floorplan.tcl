source flow/lib/open.tcl
read_verilog $build_dir/1_synth.v
link_design $top
read_constraints constraints/$block.func.sdc
check_constraints

# OUTLINE, MACROS AND PINS
source flow/$block/floorplan.tcl

# MACRO CHECK
# An overlap, an off-grid origin or a macro outside the core stops the flow here.
set design [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$design getCoreArea]
set placed {}
foreach inst [$design getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# TAPS AND KEEP-OUTS
# Rows are cut back to each macro's halo, which keeps every cell out of it.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
source flow/lib/scan_swap.tcl

write_db $build_dir/2_floorplan.odb
