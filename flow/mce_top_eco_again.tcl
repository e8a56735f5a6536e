# a second round on the first one's routed layout, where routing the first round's changes had moved
# some paths by up to 80 ps from its estimate
set ::env(ECO_FROM) 5_3_eco
set ::env(ECO_STAGE) 5_4_eco
set ::env(ECO_VT_SWAP) 1
set ::env(ECO_WIDE_NETS) 1
source $::env(FLOW_DIR)/mce_top_eco.tcl
