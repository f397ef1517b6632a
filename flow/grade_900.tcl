# 900 MHz grade: layout settings read after flow/config.tcl
# Only the 900 MHz levels read this file. The core clock's period comes from their design
# description (design_900.json) through the constraints.
