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
CTS_GATE_SPAN = 40
MACRO_LEAD = 0.15

# Legal sites within this far, x and y in um
# The channels between SRAM pairs have six rows between the halos, two of
# them held by read registers. A clock gate copy or buffer added there may
# find its nearest free site beyond the halo or in the spine.
PLACE_MAX_DISPLACEMENT = 1000 400
MACRO_CLOCK_BUFFER = sg13g2_buf_2

# Repair after the tree, in ns
SETUP_MARGIN = 0.05
HOLD_MARGIN = 0.1
HOLD_BUFFER_PERCENT = 30

# Repair on global-route parasitics, in percent
GROUTE_SLEW_MARGIN = 10
GROUTE_CAP_MARGIN = 10

# Timing repair on the routed database, in ns
# Its own extraction reads up to 0.1 ns kinder than sign-off's.
ECO_SETUP_MARGIN = 0.15

# Pin fix on the routed database, in ns
# A delay cell adds about 0.35 ns at the slow corner, so a hold endpoint
# needs FIX_HOLD_SETUP_MARGIN of setup slack to take one. SRAM inputs over
# FIX_SRAM_SLEW get a buffer, 55 ps inside the macros' 0.595 ns limit.
FIX_HOLD_MARGIN = 0.04
FIX_HOLD_SETUP_MARGIN = 1.5
FIX_HOLD_CELL = sg13g2_dlygate4sd1_1
FIX_SRAM_SLEW = 0.54
FIX_SLEW_BUFFER = sg13g2_buf_4

# Routing
GROUTE_ADJUST_METAL2 = 0.5
GROUTE_ADJUST_METAL3 = 0.25
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_MARGIN = 30
ANTENNA_GLOBAL_ROUNDS = 0
ANTENNA_ROUNDS = 3
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ROUTE_SEED = 7
ROUTE_ITERATIONS = 64

# The SRAMs' LEFs name empty placeholder cells
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Hand-off views, one session a corner
VIEW_CORNERS = slow typ fast
TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Project checks against the specification
INSERTION_LIMIT = 3.0
SKEW_LIMIT = 0.6
LEAD_LIMIT = 0.2
CELLS_PLANNED = 69500
CELLS_TOLERANCE_PCT = 10
MACROS_PLANNED = 14
UTILIZATION_PCT = 46
UTILIZATION_TOLERANCE_PCT = 0.5
UNCOUNTED_CELLS = sg13g2_antennanp
FLOORPLAN_ODB = $(BUILD)/2_1_outline.odb
CHAIN_REPORT = $(BUILD)/reports/scan_chains.txt
SIGNOFF_OUT = build/signoff/ucluelet_llc

# OpenROAD and KLayout keep to eight cores
BACK_CPUS = 0-7
BACK_OPENROAD = taskset -c $(BACK_CPUS) $(OPENROAD)

BACK_STAGE = BUILD=$(BACK) python3 flow/stage.py
BACK_COMMON = flow/settings/common.mk flow/common.tcl flow/back.mk $(FUNC_SDC)

.PHONY: cts groute route eco fix finish views back checks check-clock check-scan check-reset check-size signoff signoff-base

cts: $(PLACED_STAGE)
	@mkdir -p $(BACK)/reports
	@$(BACK_STAGE) cts --inputs $(PLACED_ODB) $(BACK_COMMON) flow/cts.tcl \
	  --outputs $(BACK)/9_cts.odb -- $(BACK_OPENROAD) flow/cts.tcl

groute: cts
	@$(BACK_STAGE) groute --after cts --inputs $(BACK_COMMON) flow/global_route.tcl \
	  --outputs $(BACK)/10_groute.odb -- $(BACK_OPENROAD) flow/global_route.tcl

route: groute
	@$(BACK_STAGE) route --after groute --inputs $(BACK_COMMON) flow/detail_route.tcl \
	  --outputs $(BACK)/10_route.odb -- $(BACK_OPENROAD) flow/detail_route.tcl

eco: route
	@$(BACK_STAGE) eco --after route --inputs $(BACK_COMMON) flow/extract.tcl flow/eco_timing.tcl flow/eco_report.tcl \
	  --outputs $(BACK)/10_eco.odb -- sh -c 'EXTRACT_ODB=$(BACK)/10_route.odb EXTRACT_PREFIX=$(BACK)/eco_before \
	  $(BACK_OPENROAD) flow/extract.tcl && \
	  REPORT_ODB=$(BACK)/10_route.odb REPORT_SPEF=$(BACK)/eco_before REPORT_LABEL=before $(BACK_OPENROAD) flow/eco_report.tcl && \
	  $(BACK_OPENROAD) flow/eco_timing.tcl && \
	  EXTRACT_ODB=$(BACK)/10_eco.odb EXTRACT_PREFIX=$(BACK)/eco_after $(BACK_OPENROAD) flow/extract.tcl && \
	  REPORT_ODB=$(BACK)/10_eco.odb REPORT_SPEF=$(BACK)/eco_after REPORT_LABEL=after $(BACK_OPENROAD) flow/eco_report.tcl'

# The timing repair on the routed database stays out of the chain. On run 11
# it fixed the fast-corner hold misses (-0.011 ns) but its delay cells on the
# tag write data took setup from +0.109 to -0.258 ns and the tag macros' input
# slew to 1.16 ns. The fix below edits only the listed pins.
fix: route
	@$(BACK_STAGE) fix --after route --inputs $(BACK_COMMON) $(SHIFT_SDC) flow/extract.tcl \
	  flow/route_fix_select.tcl flow/route_fix.tcl --outputs $(BACK)/10_fix.odb -- sh -c '\
	  rm -f $(BACK)/reports/fix_*_*.txt && \
	  EXTRACT_ODB=$(BACK)/10_route.odb EXTRACT_PREFIX=$(BACK)/fix_before $(BACK_OPENROAD) flow/extract.tcl && \
	  for mode in func shift; do \
	    FIX_CORNER=fast FIX_MODE=$$mode FIX_ODB=$(BACK)/10_route.odb FIX_SPEF_PREFIX=$(BACK)/fix_before \
	      $(BACK_OPENROAD) flow/route_fix_select.tcl || exit 1; \
	  done && \
	  FIX_CORNER=slow FIX_MODE=func FIX_ODB=$(BACK)/10_route.odb FIX_SPEF_PREFIX=$(BACK)/fix_before \
	    $(BACK_OPENROAD) flow/route_fix_select.tcl && \
	  FIX_ODB=$(BACK)/10_route.odb $(BACK_OPENROAD) flow/route_fix.tcl'

finish: fix
	@$(BACK_STAGE) finish --after fix --inputs $(BACK_COMMON) flow/finish.tcl \
	  --outputs $(BACK)/11_final.odb $(BACK)/$(DESIGN).gds -- env FINISH_ODB=$(BACK)/10_fix.odb $(BACK_OPENROAD) flow/finish.tcl

views: $(foreach corner,$(VIEW_CORNERS),views-$(corner))

views-%: finish
	@$(BACK_STAGE) views-$* --after finish --inputs $(BACK_COMMON) $(SHIFT_SDC) flow/views.tcl \
	  --outputs $(BACK)/views/$(DESIGN)_$*.lib $(BACK)/views/$(DESIGN)_$*.spef -- \
	  env VIEW_CORNER=$* $(BACK_OPENROAD) flow/views.tcl

back: views

# Core clock over every sink, at each corner on the extracted views
check-clock: views
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in \
	    slow) cell=$(SLOW_LIB); macros="$(MACRO_SLOW_LIBS)";; \
	    typ) cell=$(TYP_LIB); macros="$(MACRO_TYP_LIBS)";; \
	    fast) cell=$(FAST_LIB); macros="$(MACRO_FAST_LIBS)";; \
	  esac; \
	  CORNER=$$corner CELL_LIB=$$cell MACRO_LIBS="$$macros" ODB=$(BACK)/11_final.odb SDC=$(FUNC_SDC) \
	    SPEF=$(BACK)/views/$(DESIGN)_$$corner.spef $(BACK_OPENROAD) flow/checks/clock_tree.tcl \
	    > $(BACK)/reports/clock_$$corner.log 2>&1 || status=1; \
	  sed -n '/register and/,$$p' $(BACK)/reports/clock_$$corner.log; \
	done; exit $$status

check-scan: finish
	NETLIST=$(BACK)/$(DESIGN).v WORK=$(BACK)/scan python3 flow/checks/scan_shift.py

check-reset: finish
	NETLIST=$(BACK)/$(DESIGN).v WORK=$(BACK)/reset python3 flow/checks/reset_state.py

check-size: $(PLACED_STAGE)
	$(OPENROAD_PYTHON) flow/checks/size.py

checks: check-clock check-scan check-reset check-size

# Rebuild to GDS, then the sign-off run and the project's own checks, for the
# base and for each change after freeze.
# The levels run side by side once the base is routed: the base signs off
# while the first change is built on its database, and the first change signs
# off while the second is built. The changes' OpenROAD runs keep their thread
# count and may use every core (ECO_CPUS), since the base's sign-off leaves
# most idle. The base's output is kept in its own log and shown at the end.
SIGNOFF_BASE_LOG = $(dir $(SIGNOFF_OUT))base.log
signoff: views
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@$(MAKE) --no-print-directory signoff-base > $(SIGNOFF_BASE_LOG) 2>&1 & base=$$!; \
	status=0; \
	$(MAKE) -k -j2 --no-print-directory signoff-eco1 signoff-eco2 || status=1; \
	wait $$base || status=1; \
	echo "== base: sign-off run and checks ($(SIGNOFF_BASE_LOG))"; cat $(SIGNOFF_BASE_LOG); \
	exit $$status

# The run compares its main figures with runs/signoff.csv. Once a layout's
# figures are accepted, `make signoff-record` runs every level again with
# --record, gathers the changes' rows from their copies, and the file is
# committed.
SIGNOFF_RECORD =
signoff-base: views
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@status=0; \
	signoff run signoff/ucluelet_llc.toml --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

.PHONY: signoff-record
signoff-record:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_RECORD=--record || status=1; \
	for level in $(ECO_LEVELS); do \
	  grep -v "^$(DESIGN)_$$level," runs/signoff.csv > runs/signoff.csv.new; \
	  grep "^$(DESIGN)_$$level," $(ECO_BUILD)/$$level/src/runs/signoff.csv >> runs/signoff.csv.new || status=1; \
	  mv runs/signoff.csv.new runs/signoff.csv; \
	done; \
	exit $$status

include flow/handoff.mk
