# Ucluelet-LLC implementation flow
include flow/settings/common.mk
include flow/settings/synth.mk
include flow/settings/floorplan.mk
include flow/settings/place.mk
include flow/settings/scan.mk
include flow/settings/repair.mk
export

BUILD = build/flow
STAGE = python3 flow/stage.py
OPENROAD = openroad -no_init -exit -threads $(THREADS)
OPENROAD_PYTHON = openroad -python -no_init -exit -threads $(THREADS)
COMMON = flow/settings/common.mk flow/common.tcl

.PHONY: ci synth floorplan pins grid place scan repair detail flow picture fix-picture eco1-picture eco2-picture ci-flow check-floorplan model clean-flow run

synth:
	@mkdir -p $(BUILD)/reports
	@$(STAGE) synth --inputs $(RTL_FILES) $(COMMON) flow/settings/synth.mk flow/synth.tcl flow/synth_odb.tcl \
	  --outputs $(BUILD)/1_synth.odb -- \
	  sh -c 'yosys -q -l $(BUILD)/logs/yosys.log -c flow/synth.tcl && $(OPENROAD) flow/synth_odb.tcl'

floorplan: synth
	@$(STAGE) floorplan --after synth --inputs $(COMMON) flow/settings/floorplan.mk flow/floorplan.tcl \
	  flow/floorplan.py flow/scan_swap.py --outputs $(BUILD)/2_floorplan.odb -- \
	  sh -c '$(OPENROAD) flow/floorplan.tcl && $(OPENROAD_PYTHON) flow/floorplan.py && $(OPENROAD_PYTHON) flow/scan_swap.py'

pins: floorplan
	@$(STAGE) pins --after floorplan --inputs $(COMMON) flow/settings/floorplan.mk flow/pins.py \
	  --outputs $(BUILD)/3_pins.odb -- $(OPENROAD_PYTHON) flow/pins.py

grid: pins
	@$(STAGE) grid --after pins --inputs $(COMMON) flow/settings/floorplan.mk flow/grid.tcl \
	  --outputs $(BUILD)/4_grid.odb -- $(OPENROAD) flow/grid.tcl

place: grid
	@$(STAGE) place --after grid --inputs $(COMMON) flow/settings/place.mk flow/place.tcl $(FUNC_SDC) \
	  --outputs $(BUILD)/5_place.odb -- $(OPENROAD) flow/place.tcl

scan: place
	@$(STAGE) scan --after place --inputs $(COMMON) flow/settings/scan.mk flow/scan_stitch.py flow/timing.tcl \
	  $(FUNC_SDC) $(SHIFT_SDC) --outputs $(BUILD)/6_scan.odb -- \
	  sh -c '$(OPENROAD_PYTHON) flow/scan_stitch.py && \
	  TIMING_ODB=6_scan.odb TIMING_SDC=$(FUNC_SDC) TIMING_REPORT=scan_func $(OPENROAD) flow/timing.tcl && \
	  TIMING_ODB=6_scan.odb TIMING_SDC=$(SHIFT_SDC) TIMING_REPORT=scan_shift $(OPENROAD) flow/timing.tcl'

repair: scan
	@$(STAGE) repair --after scan --inputs $(COMMON) flow/settings/repair.mk flow/repair.tcl $(FUNC_SDC) \
	  --outputs $(BUILD)/7_repair.odb -- $(OPENROAD) flow/repair.tcl

detail: repair
	@$(STAGE) detail --after repair --inputs $(COMMON) flow/detail.tcl flow/timing.tcl \
	  $(FUNC_SDC) $(SHIFT_SDC) --outputs $(BUILD)/8_detail.odb -- \
	  sh -c '$(OPENROAD) flow/detail.tcl && \
	  TIMING_ODB=8_detail.odb TIMING_SDC=$(FUNC_SDC) TIMING_REPORT=detail_func $(OPENROAD) flow/timing.tcl && \
	  TIMING_ODB=8_detail.odb TIMING_SDC=$(SHIFT_SDC) TIMING_REPORT=detail_shift $(OPENROAD) flow/timing.tcl'

flow: detail

check-floorplan: scan
	CHECK_ODB=$(BUILD)/6_scan.odb $(OPENROAD_PYTHON) flow/checks/floorplan_check.py

# Layout picture of the placed design
PICTURE ?= $(BUILD)/reports/placed.png
picture: detail
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/8_detail.def -rd picture=$(PICTURE) -rd width=1600 -rd height=1080

# Picture of the cells that the routed-database fix added
FIX_PICTURE ?= build/back/reports/route_fix.png
fix-picture: finish
	klayout -zz -r flow/fix_picture.py -rd def_file=build/back/$(DESIGN).def -rd picture=$(FIX_PICTURE) \
	  -rd width=1500 -rd height=1010 -rd macro_lefs="$(MACRO_LEFS)"

# Where each change after freeze put its cells, against the database it started from
ECO_PICTURE_START_eco1 = build/back/$(DESIGN).def
ECO_PICTURE_START_eco2 = build/eco1/$(DESIGN).def
eco1-picture eco2-picture: %-picture: %
	klayout -zz -r flow/eco_picture.py -rd def_file=build/$*/$(DESIGN).def -rd start_def=$(ECO_PICTURE_START_$*) \
	  -rd level=$* -rd picture=runs/$*.png -rd width=1500 -rd height=1010 -rd macro_lefs="$(MACRO_LEFS)"

# Checks of every landing: lock, design, bench, and the flow through global placement
ci:
	bash scripts/ci.sh

ci-flow:
	bash flow/ci.sh

model:
	$(MAKE) -C model model

clean-flow:
	rm -rf $(BUILD)/keys

# A command in the flow's environment, for work by hand
run:
	$(CMD)
include flow/back.mk
include flow/checks.mk
include flow/eco.mk
