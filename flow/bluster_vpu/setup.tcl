# SYNTHESIS
set top bluster_vpu
set rtl_files [concat rtl/vpu_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/vpu_pkg.sv]]
set blackboxes {vpu_slice}   ;# hardened, placed from its own abstract
set clock_period 1000
set abc_flavors {L R SL}

# FLOORPLAN
set routing_layers M2-M7
set supply_layer M9
set block_lefs {build/vpu_slice/vpu_slice.lef}
set block_libs {build/vpu_slice/vpu_slice_CORNER.lib}
set spine 39.96          ;# um, 740 sites
set channel_x 10.044     ;# S2 to S3, 186 sites
set channel_y 10.8       ;# S1 to S2, which keeps slice pins on the M4 and M6 tracks
set south_west 101.52    ;# holds the two staging buffers, at least 96
set outer_strip 4.32     ;# top rows beside S0 and S3, 3.24 um after the halo
set notch_strip 10.044   ;# top rows between S1 and the notch
set placed_utilization_max 70.0
set macro_halo 1.08
set buffer_escape 8.64   ;# um from the staging buffers' pin edge to the spine, 6.6 needed
set buffer_bottom 2.16   ;# on the M4 pitch and the row height
set buffer_gap 2.88      ;# between the two staging buffers
# M5 strap pairs (0.312 um) every 5.4 um, placed so that the nearest to a slice edge on the top's side is 1.46 um
# away (S0's and S1's back edges) and S3's back edge has 2.2 um
set m5_strap_offset 2.544

# PLACEMENT
set scan_chains 6
set place_density 0.62
# Routability mode never settled on the spine (see runs/), so the top is placed for timing alone.
set place_modes {-timing_driven}
set cell_padding 1      ;# sites
set setup_margin 20     ;# ps
# Spare cells (flow/lib/spares.tcl), 40 um from any register and clear of the channels between slices
set spare_pitch 34      ;# um
set spare_reach 40      ;# um
set spare_clearance 6.0 ;# um from macros and slices
set spare_edge 4.0      ;# um from the die edge
set spare_control {u_seq.* u_cmd_queue.* u_regs.* u_dma.*}
set spare_control_flops 150
# In the third pass timing repair left a BUFx24 driving 84 loads over 10 x 20 um (a select of the command queue's
# second entry). Routed, its wire delay was 103 ps and its far loads had 345 ps of slew against 320: the worst setup
# path of the routed top ran through it, and it was the only net over its slew limit. 52 nets had more than 64.
set max_fanout 64
# The staging buffers are clocked by their own copy of a leaf buffer, about 38 ps after the flops that write them
# at FF, against a hold time of 50 ps. After routing, their write data lost up to 18 ps of hold against global
# route (-6.2 ps at FF in the third pass, at two wd_in pins whose paths had no cell for the ECO to swap). Their
# inputs have about 600 ps of setup slack, so hold repair gives them 20 ps more than the other endpoints.
# The command queue macro (fakeregfile_64x64) has the same cause: its two clock pins, 25 fF each, hang on a copy of
# a leaf buffer at the end of a 24-pin level-5 net, and at FF it was clocked 52 ps after the registers that write it
# in the clean build of release 1.0, against a 50 ps hold time. The last setup pass at SS then sped up a hold buffer
# that its write data shares with the sequencer's issue logic, and sign-off read +2.1 ps of hold there. Its inputs
# have about 680 ps of setup slack. The copy of the leaf buffer now stands beside the leaf (CLOCK TREE), and the
# margin stays for what routing takes.
set memory_hold_margin 20  ;# ps, on top of hold_margin
set memory_hold_masters {fakeram7_64x256 fakeregfile_64x64}

# CLOCK TREE
set clock_layers M4-M7
set clock_balance_gap 20   ;# ps before the registers' mean, about half a leaf buffer's delay at SS
# Masters that the memories' clock buffers may take, beside their leaf buffers (flow/lib/cts.tcl)
set memory_clock_masters {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# A hold margin of 15 ps, tried for the -1.9 ps that flat timing read from S1 to the spine in the second pass,
# took 2,532 hold buffers at FF (1,259 at 10 ps) and left setup at SS -101.7 ps before the setup pass and +3.3 ps
# after it (+21.8 ps at 10 ps), so it stays at 10 ps.
set hold_margin 10      ;# ps
# With both corners in one session, clk_ctrl takes the slow corner's latency up to its gate at the fast corner
# too, which shows hold misses of 400 ps that do not exist. A stage that asks for both repairs at SS alone, and
# after global routing hold is fixed at FF and setup at SS, each in a session of its own.
if {[info exists corners]} {
  set corners {SS}
}

# ROUTING
# The kit's list of cells not to use bars the HB delay cells with every *xp* cell. The hold passes after global
# route may use them: in the fourth pass 2,318 BUFx2 hold buffers, 1,140 of them in the spine beside the staging
# buffers' pins, left the router at 3,600 markers there after three passes. From the clock tree database at FF,
# hold repair needed 3,590 BUFx2 or 1,748 HB4xp67.
set hold_cells {HB*_ASAP7_75t_R}
# In a build of release 1.4 the FF pass put 263 ps of hold buffers (two HB4xp67 and a BUFx2) on the output of a
# command queue register, ahead of its fanout to the queue macro's write data, and its 22 setup paths to the
# response and DMA registers ended at -23.2 ps after the setup pass. Register outputs within this slack of setup
# at SS are held while func hold is repaired, so that the buffers go on the branches that need them. At 100 ps the
# same register was not held: the two HB4xp67 alone add 224 ps, so its paths were still more than 100 ps from setup
# before the pass, and they ended at -22.8 ps. The slack covers a chain of that length. Held so, the pass put its
# buffers on the next nets of the same path, ahead of a net that the macro's wdata_in[4] shares with those setup
# paths (+8.7 ps after the setup pass). The setup-critical nets in the fan-in of memory inputs are held too, and a
# memory input that misses hold on such a net gets a buffer of its own first.
set hold_protect_slack 300   ;# ps
set memory_split_cell BUFx2_ASAP7_75t_R
set route_adjustments {M2-M7 0.25}
# From the clock tree on, the SDC is read again once the parasitics are in, so that its port delays take the
# reference register that sign-off takes (flow/lib/repair.tcl, PORT BUDGETS).
set port_reference_with_parasitics 1
set block_gds {build/vpu_slice/6_final.gds}

# ECO
# Release 1.1 asks for +20 ps of setup at SS and +5 ps of hold at SS and FF after the ECO. The setup swaps go on to
# 25 ps, the hold passes leave alone the cells of every path within 35 ps of setup, and they swap for hold up to
# 6 ps.
set eco_setup_margin 25   ;# ps
set eco_hold_margin 6     ;# ps
