# Clock tree of the lane

# Clock wires are estimated on M5, where the trunks run, and the tree is
# built of large buffers, so that the lane stays within its 200 ps of the
# insertion budget.
export PRE_CTS_TCL = $(LANE_FLOW_DIR)/cts_wires.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Port delays count from the mean clock arrival, which is known only once the
# tree stands, so timing is repaired in our own step after it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW_DIR)/cts_repair.tcl
export LANE_SDC_FILE = $(SDC_FILE)

# Margins (ps)
# Flat timing at the top sees hold inside the lane 4 to 6 ps worse than the
# lane alone, so hold keeps twice that in hand.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12
