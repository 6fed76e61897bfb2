# Hash bank, release 1.9 (flow variant eco4): release 1.5's bank laid out again with the slot request
# mend, by release 1.5's settings, in its outline and with its pins and spare count

include $(dir $(lastword $(MAKEFILE_LIST)))wide.mk
export ECO4_CONFIG = $(BANK_FLOW_DIR)/eco4.mk

# Clock tree
# Release 1.5's two pads at the root of ring_clk made this bank's ring_clk port registers 54.6 ps
# later than release 1.4's at SS in the first layout (clk 12.4 ps), so the pads are left out.
export WIDE_CLOCK_PADS = ring_clk BUFx4_ASAP7_75t_L 0


# Route fix on the finished bank (macro_edge_route.tcl)
# Sign-off's routing check of the first layout found one M4 spacing fault, a via of net1149 beside
# the east pin edge of u_desc.g_regfile[0], between the regfile's M4 obstruction and its outline.
export ROUTE_FIX_NETS = net1149
