# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# The first flavour gives the flops, tie cells and clock buffers.
set vt_flavors {L R SL}
set site asap7sc7p5t

set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# LIBERTY BY CORNER
foreach corner {SS TT FF} {
  set lib_files($corner) {}
  foreach vt $vt_flavors {
    lappend lib_files($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# MACROS
# The kit gives these a typical view only.
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256}

# CELL CHOICE
# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and later swapped for SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set abc_load 3.898   ;# fF, four BUFx2 inputs
set tap_distance 25   ;# um, the kit allows 30 from any cell
