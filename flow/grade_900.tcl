# 900 MHz grade settings

# Slew repair before routing
# Case analysis holds test_mode as well as scan_en, so the nets that only test_mode drives
# escaped every repair before the eco stage. Both are freed on global routes.
set route_slew_free_ports {scan_en test_mode}

# Spare cells
# The first 900 MHz layout grew from 6,883 um2 of cells at the spare stage to 7,566 um2 routed
# (1.099), which left the spares at 2.03%. Sizing for 1.16 keeps the share near 2.1%, above the
# floor with room for another 2% of growth.
set spare_area_growth 1.16

# A1 hook drivers
# The repair on global routes sizes every cell together for slack and area, and in one
# 900 MHz layout it took the clear-strobe drivers back to NOR2x1 and their shared term to
# INVx1, since A0 gives the strobes no load. They are held at the sizes chosen for A1's load.
set hook_drivers_fixed 1
