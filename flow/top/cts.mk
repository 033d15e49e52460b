# Clock trees of the top

# The lane clock reaches the lane pins through a spine of our own, and the
# tree builder builds only the trees of the top's own registers and of the
# encoder and ring clocks.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_spine.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# The ring head's ring_clk flops lie spread over the south-west, and with
# the tree builder's own cluster size one leaf buffer drove 18 of them over
# a 53 x 92 um box on 161 um of wire: 106.6 ps of clock slew at TT, against
# 60 ps (first sign-off of the routed top). Leaves span at most 40 um.
export CTS_CLUSTER_DIAMETER = 40

# Port delays count from the mean clock arrival, which is known only once the
# trees stand, so timing is repaired in our own step after them.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export TOP_SDC_FILE = $(SDC_FILE)

# The lane's own tree from its lane_clk pin to its flops, at the slow
# corner: 132 ps on average in the flat timing of layout 14, where its
# Liberty view gives 115 to 124 ps
export LANE_TREE_PS = 132

# The lane's other two trees at the slow corner, and its registers on each
# clock (late arrival, flat timing of the release layout), for matching the
# scan clock's branches on every register of each root
export LANE_FEC_TREE_PS = 152
export LANE_RING_TREE_PS = 71
export LANE_REGISTERS = lane_clk 1739 fec_clk 1823 ring_clk 161

# At the fast corner the lanes' flops come this far after the hub's
# registers (flat timing of the release layout), and the tributary outputs
# get hold cells for it (functional_repair.tcl).
export TRIB_LEAD_PS = 33

# The banks are clocked this far ahead of the lanes' flops.
export BANK_LEAD_PS = 50

# Skew that each tree of the tree builder may have, which leaves the rest of
# the 100 ps to a lane's own tree (up to 44 ps between its flops) and to the
# spine of the lane clock.
export TREE_SKEW_PS = 40

# Margins (ps)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
