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
# A BUFx10 left by repair at placement drove 58 mux selects over the lane field, and routed, its far pins had up
# to 325 ps of slew at FF against 320 in the first run of release 1.2 (317 ps in release 1.1).
set max_fanout 40
set feedthrough_buffer BUFx4f_ASAP7_75t_L   ;# at the input pin (flow/lib/feedthroughs.tcl)
# Spare cells (flow/lib/spares.tcl), 20 um from any register and clear of the front edge's pin field
set spare_pitch 15      ;# um
set spare_reach 20      ;# um
set spare_clearance 2.0 ;# um from the banks
set spare_edge 4.0      ;# um from the die edge
set spare_control {ctl* bank_*}
set spare_control_flops 25

# CLOCK TREE
set clock_layers M4-M6
set hold_margin 10      ;# ps, since hold inside a block reads 4 to 6 ps worse in flat timing
set clock_balance_gap 20   ;# ps before the registers' mean, about half a leaf buffer's delay at SS
# From the clock tree on, the SDC is read again once the parasitics are in (flow/lib/repair.tcl, PORT BUDGETS).
set port_reference_with_parasitics 1

# ROUTING
# Over the bank columns only M5 and M6 are free, and M6 carries every feedthrough and the first column's
# pins across the second. Those layers are derated little, since they have no pin access there.
set route_adjustments {M2-M4 0.15 M5-M6 0.05}
set block_gds {}

# ECO
# Release 1.2 asks for +10 ps of setup at SS and +8 ps of hold in the slice.
set eco_setup_margin 15   ;# ps
set eco_hold_margin 10    ;# ps
