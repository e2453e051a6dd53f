source flow/lib/open.tcl
read_db $build_dir/6_3_eco.odb

# PORT NET NAMES
# A port buffer leaves the port's old net, and its name, on the buffer's inner side. Written out, that name would
# join the inner net to the port, so each port's own net takes the port's name back.
set design [ord::get_db_block]
set renamed 0
foreach port [$design getBTerms] {
  set net [$port getNet]
  set name [$port getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set inner [$design findNet $name]
  if {$inner ne "NULL"} {
    $inner rename "[regsub -all {[][]} $name _]inner"
  }
  $net rename $name
  incr renamed
}
puts "final: $renamed port nets renamed"

# FILL
# The rows mix threshold flavours, and the placer wants a filler of each flavour's implant.
set fillers {}
foreach vt $vt_flavors {
  foreach cell $fill_cells {
    lappend fillers [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fillers $build_dir/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# GDS
# The kit's cells and the stream of each hardened block are merged into the routed DEF. The memories have no
# layout in the kit, so their cells stay empty. Paths are taken from the real folder, because the technology file
# finds its LEFs relative to the DEF.
set real_dir [file normalize $build_dir]
set lef_files [concat [list $tech_lef] $cell_lefs [lmap macro $macro_masters {file join $platform_dir lef $macro.lef}] $block_lefs]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $real_dir/klayout.lyt --lef-files {*}[lmap lef $lef_files {file normalize $lef}] --reference-dir $real_dir
set gds_files [lmap vt $vt_flavors {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$top -rd in_def=$real_dir/6_final.def -rd in_files=[join [concat $gds_files $block_gds]] \
  -rd seal_file= -rd out_file=$real_dir/6_final.gds -rd tech_file=$real_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stdout
