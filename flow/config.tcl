# PBCH decoder layout settings

# Design and inputs
set design pbch_decoder
set platform_dir $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set netlist $::env(NETLIST)
set sdc_file constraints/func.sdc
set shift_sdc_file constraints/shift.sdc

# Technology and cells
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group [list INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib] {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}
foreach master $macro_masters {
  lappend cell_lefs $platform_dir/lef/$master.lef
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}

# Typical and fast corners
# The SRAM and register file views are typical only, so every corner takes the same ones.
set corner_libs [dict create slow $slow_libs]
foreach {corner tag} {typical TT fast FF} {
  set libs {}
  foreach vt {R L SL} {
    foreach group [list INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz AO_${vt}VT_${tag}_nldm_211120.lib.gz OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib] {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach master $macro_masters {
    lappend libs $platform_dir/lib/NLDM/$master.lib
  }
  dict set corner_libs $corner $libs
}

# Cells that repairs may not use
# The small xp cells crowd the pins on M1, DFFHQx4 and the falling-edge flops have no scan twin,
# and clock gates come only from the RTL.
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFL* DHL* DLL* ICG*}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Floorplan
# Cells (with their scan twins), taps and macros fill this share of the core at first placement.
set target_utilization 0.52
set utilization_band 0.015
set core_aspect 1.3
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macro keep-outs
# Rows stop this far from every macro edge. Tapcell drops a row piece whose length in whole
# sites, less two sites, is under row_min_width, so the shortest piece kept is 262 sites (14.148 um).
set macro_keepout_x 0.540
set macro_keepout_y 0.540
set row_min_width 14.0

# Macro pin edges
# No M3 or M5 track may run closer to a macro pin edge than these, outside and inside the pin.
# Tracks 1 and 8 nm outside, and 2 to 13 nm inside, drew routing faults.
set pin_track_layers {M3 M5}
set pin_track_outside 0.012
set pin_track_inside 0.015

# Pin-side halos
# Each holds five BUFx2 hold buffers (0.0729 um2) per switching input pin at 60% fill:
# fakeregfile_128x64 has 80 such pins on 33.6 um (1.45 um), fakeram_256x64 has 74 on 42 um
# (1.07 um) and fakeram7_128x64 has 73 on 21.6 um (2.05 um). The write masks are tied and need none.
set pin_halo [dict create fakeregfile_128x64 1.458 fakeram_256x64 1.080 fakeram7_128x64 2.052]
set channel_width 14.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pins {llr_* clk rst_n scan_in* scan_en test_mode}
set east_pins {res_* reg_* scan_out*}

# Power grid
set rail_width 0.018
set mesh_m5 {width 0.120 spacing 0.072 pitch 2.160 offset 1.080}
set mesh_m6 {width 0.288 spacing 0.096 pitch 4.320 offset 1.080}
set strap_m7 {width 0.544 spacing 0.576 pitch 14.400 offset 11.200}
set strap_m8 {width 1.600 spacing 2.000 pitch 14.400 offset 4.000}
set strap_m9 {width 1.600 spacing 2.000 pitch 14.400 offset 4.000}
set macro_m5 {width 0.120 spacing 0.072 pitch 2.160 offset 0.540}
# V6 cuts need 45 nm of space under the rules deck, more than the default arrays leave, and V8
# cuts are spread to the pitch that the kit's sign-off wants. At a cut pitch of 78 nm the V6
# arrays still broke that spacing 3,793 times at sign-off.
set cut_pitch_v6 {0.340 0.080}
set cut_pitch_v8 0.114

# Port buffers
# Every switching port gets a buffer of its own, in RVT like the constraints' port driver.
set port_buffer BUFx2_ASAP7_75t_R

# Placement and routing layers
# Signals stay within M1 to M7 and leave M1 to the cell pins.
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7

# Spare cells
# The share counts against the final cell area, which the clock tree, hold cells and timing
# repair raise after the spare stage: 6,880 um2 at global placement became about 7,540 um2
# routed (+9.6%) with hold repaired by delay cells, against +14.7% before. The stage therefore
# sizes for the placed area times spare_area_growth. A cluster with its tie cell takes 1.37 um2,
# so about 113 clusters over some 17,000 um2 of rows, a pitch near 12 um, under the 20 um limit.
set spare_share 0.02
set spare_area_growth 1.12
set spare_pitch_limit 20.0
set spare_cells {
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  xor XOR2x2_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R
  mux_inv INVx1_ASAP7_75t_R
  inv_a INVx1_ASAP7_75t_R
  inv_b INVx1_ASAP7_75t_R
  flop_a SDFHx1_ASAP7_75t_R
  flop_b SDFHx1_ASAP7_75t_R
}
set tie_low_cell TIELOx1_ASAP7_75t_R

# Scan
set scan_chains_core 7
set scan_chain_port 7

# Clock tree
# Clock wires are estimated on M5, which carries the trunks, rather than at the platform's
# mean of 51 ohm/um. The three coarse gates stand beside the root at the die centre.
set clock_gates {u_cg_front/u_cell u_cg_combiner/u_cell u_cg_decoder/u_cell}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60

# Macro clocks
# Pins of one clock gate within this distance share a spoke of the gate's macro branch.
set macro_group_radius 30.0
set macro_spoke_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Constant nets
# Repair leaves a net alone that a tie cell holds constant, but sign-off checks its slew. A
# buffer or inverter fed by a tie cell that drives more loads than this takes the x3 size.
set constant_fanout_limit 16

# A1 hook drivers
# Sizes for the drivers of A1's hook nets, by net pattern, and for the term those drivers share.
set hook_driver_sizes {
  {u_regs/sticky_clear_strobe\[*\]} {NOR2x2 INVx3}
}
set hook_drivers_fixed 0

# Timing repair
# The macros' inputs need about 50 ps of hold at every corner, which their branch's lead and
# the repair meet. The margins cover the gap between estimated and extracted wires. Sign-off read
# 334 ps of slew where the flow's estimate had kept under the 320 ps limit, so slew repair
# keeps 10% of every limit in hand.
set setup_margin 20
set hold_margin 15
set slew_margin 10

# Test pins free for the slew repair on global routes
set route_slew_free_ports {scan_en}

# Hold delay cells
# HB4xp67 gives about the hold delay of three BUFx2 (42 against 14 ps at FF, 1.4 fF) in half
# their area. The delay cells are freed only for the repairs that pad hold.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing
# Global routing keeps a quarter of every signal layer's tracks for the detailed router, as
# the platform does.
set route_adjustment 0.25
set rc_rules $platform_dir/rcx_patterns.rules

# Routed timing fixes
# A fix round runs only where the routed design misses setup or hold by more than these.
set eco_setup_limit 0
set eco_hold_limit 0

# Fill
# Plain fillers only, since decaps placed after routing can break spacing to the wires. Each
# threshold flavour needs its own, because a filler takes the implant of its neighbours.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Speed grade
# A grade other than the released 800 MHz one names its own settings file, which is read last
# and may change any setting above or add the steps that only that grade runs.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
