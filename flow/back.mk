# Clock tree, routing, GDS and hand-off views
BACK = build/back
PLACED_STAGE = detail
PLACED_ODB = $(BUILD)/8_detail.odb

# Clock tree
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 100
CTS_BUF_DISTANCE = 400
CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUFFER = sg13g2_buf_16
CLOCK_GATES = sg13g2_slgcp_1
CTS_GATE_GROUP = 4
MACRO_LEAD = 0.1
MACRO_CLOCK_BUFFER = sg13g2_buf_2

# Repair after the tree, in ns
SETUP_MARGIN = 0.05
HOLD_MARGIN = 0.1
HOLD_BUFFER_PERCENT = 30

# Routing
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_MARGIN = 30
ANTENNA_ROUNDS = 3
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ROUTE_SEED = 7

# The SRAMs' LEFs name empty placeholder cells
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

BACK_STAGE = BUILD=$(BACK) python3 flow/stage.py
BACK_COMMON = flow/settings/common.mk flow/common.tcl flow/back.mk $(FUNC_SDC)

.PHONY: cts route finish views back

cts: $(PLACED_STAGE)
	@mkdir -p $(BACK)/reports
	@$(BACK_STAGE) cts --inputs $(PLACED_ODB) $(BACK_COMMON) flow/cts.tcl \
	  --outputs $(BACK)/9_cts.odb -- $(OPENROAD) flow/cts.tcl

route: cts
	@$(BACK_STAGE) route --after cts --inputs $(BACK_COMMON) flow/route.tcl \
	  --outputs $(BACK)/10_route.odb -- $(OPENROAD) flow/route.tcl
