source flow/lib/open.tcl
read_db $build_dir/2_floorplan.odb
read_constraints constraints/$block.func.sdc

source flow/$block/pdn.tcl

# SUPPLY CHECK
# Every instance must have both supply pins on a net, and each net must reach every instance through the grid.
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/power_grid_$net.rpt
}

write_db $build_dir/3_pdn.odb
