# PBCH decoder power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, a mesh on M5 and M6, and straps on M8 and M9 that are the block's supply pins.
# M6 and M8 both run east-west, so M7 straps join them. Joined directly, M6 met M8 only where
# a line of one net happened to lie under a strap of the same net (three straps in ten), and the
# drop reached 3.2% in the north band on VDD and 2.5% in the south band on VSS.
define_pdn_grid -name core -voltage_domains Core -pins {M8 M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer setting} [list M5 $mesh_m5 M6 $mesh_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $setting width] -spacing [dict get $setting spacing] \
    -pitch [dict get $setting pitch] -offset [dict get $setting offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# Macro grids
# M5 straps cross the M4 supply stripes of every SRAM and register file and meet the core M6 above.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains Core -starts_with POWER \
  -halo [list $macro_keepout_x $macro_keepout_y $macro_keepout_x $macro_keepout_y]
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_m5 width] -spacing [dict get $macro_m5 spacing] \
  -pitch [dict get $macro_m5 pitch] -offset [dict get $macro_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check that every supply shape reaches the pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
