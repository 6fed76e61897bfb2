# Wire estimates for every stage
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires
# The platform takes clock wires at 51 ohm/um, a mean of the lower layers. Clock nets route on M4
# and M5 (19 to 20 ohm/um), so the estimate follows M5. Otherwise the tree is built and repaired
# against wires nearly three times slower than the ones it gets.
set_wire_rc -clock -layer M5
