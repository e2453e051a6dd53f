# SYNTHESIS
set top vpu_slice
set rtl_files [concat rtl/vpu_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/vpu_pkg.sv]]
set blackboxes {}
set clock_period 1000
set abc_flavors {L R}   ;# SLVT only where repair needs it, to stay under 28%

# FLOORPLAN
set routing_layers M2-M6
set supply_layer M6
set block_lefs {}
set block_libs {}
set side 75.6           ;# um, square outline for 52% utilization at synthesis
set core_margin 1.08
set synthesis_utilization 52.0   ;# percent, cells and macros over the core
set placed_utilization_max 70.0
set macro_halo 2.0
set column_gap 10.0     ;# logic between the two bank columns
# M6 straps, which the edge pins must leave free
set strap_width 0.288
set strap_spacing 0.096
set strap_pitch 5.4
set strap_offset 0.513

# PLACEMENT
set scan_chains 4
set place_density 0.62
set place_modes {-timing_driven -routability_driven}
set cell_padding 1      ;# sites
set setup_margin 20     ;# ps

# CLOCK TREE
set clock_layers M4-M6
set hold_margin 10      ;# ps, since hold inside a block reads 4 to 6 ps worse in flat timing

# ROUTING
# Over the bank columns only M5 and M6 are free, and M6 carries every feedthrough and the first column's
# pins across the second. Those layers are derated little, since they have no pin access there.
set route_adjustments {M2-M4 0.15 M5-M6 0.05}
set block_gds {}
