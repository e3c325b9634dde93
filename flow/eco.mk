# Functional changes after netlist freeze
# Each change is made on the routed database of the revision before it, from a
# patched copy of the sources that eco/apply.sh builds.
ECO_BUILD = build
ECO_START_eco1 = $(BACK)/11_final.odb
ECO_START_eco2 = $(ECO_BUILD)/eco1/11_final.odb
ECO_BEFORE_eco1 = $(RTL_DIR)
ECO_BEFORE_eco2 = $(ECO_BUILD)/eco1/src/rtl
ECO_PATCHES_eco1 = eco/eco1_rtl.patch
ECO_PATCHES_eco2 = eco/eco1_rtl.patch eco/eco2_rtl.patch
ECO_CELL_LIMIT = 300
ECO_SCRIPTS = flow/eco/netlist.py flow/eco/locate.py flow/eco/dump_db.py flow/eco/generic.tcl \
  flow/eco/netlist_json.tcl

# eco/apply.sh refuses a folder inside the repository, so the copy is written
# through the real path of the build folder, which is a link to a cache.
ECO_ROOT = $(realpath $(ECO_BUILD))

BACK_OPENROAD_PYTHON = taskset -c $(BACK_CPUS) $(OPENROAD_PYTHON)

.PHONY: eco1 eco2 eco1-source eco2-source

eco1-source: finish
eco2-source: eco1

# Patched copy of the sources
eco1-source eco2-source:
	@mkdir -p $(ECO_BUILD)/$(@:-source=)/reports
	@BUILD=$(ECO_BUILD)/$(@:-source=) $(STAGE) source --inputs eco/apply.sh $(ECO_PATCHES_$(@:-source=)) \
	  $(RTL_FILES) design.json --outputs $(ECO_BUILD)/$(@:-source=)/src/design.json -- \
	  eco/apply.sh $(@:-source=) $(ECO_ROOT)/$(@:-source=)/src

# Its synthesis, the edit list, the edits with an incremental route, and the
# final views as the base revision writes them. The file lists are passed on,
# since the exported ones name the sources before the change.
eco1 eco2: %: %-source
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD)/$@/synth RTL_DIR=$(ECO_BUILD)/$@/src/rtl \
	  RTL_FILES="$(sort $(wildcard $(ECO_BUILD)/$@/src/rtl/*.sv))"
	@BUILD=$(ECO_BUILD)/$@ $(STAGE) locate --after source --inputs $(ECO_START_$@) $(ECO_BUILD)/$@/synth/1_synth.v \
	  $(COMMON) flow/settings/synth.mk $(ECO_SCRIPTS) --outputs $(ECO_BUILD)/$@/edits.json -- sh -c '\
	  ECO_START_ODB=$(ECO_START_$@) ECO_NETLIST_JSON=$(ECO_BUILD)/$@/start.json $(OPENROAD_PYTHON) flow/eco/dump_db.py && \
	  ECO_SYNTH_NETLIST=$(ECO_BUILD)/$@/synth/1_synth.v ECO_SYNTH_JSON=$(ECO_BUILD)/$@/synth.json \
	    yosys -q -c flow/eco/netlist_json.tcl && \
	  $(MAKE) --no-print-directory run RTL_FILES="$(sort $(wildcard $(ECO_BEFORE_$@)/*.sv))" \
	    CMD="ECO_GENERIC_JSON=$(ECO_BUILD)/$@/generic_before.json yosys -q -c flow/eco/generic.tcl" && \
	  $(MAKE) --no-print-directory run RTL_FILES="$(sort $(wildcard $(ECO_BUILD)/$@/src/rtl/*.sv))" \
	    CMD="ECO_GENERIC_JSON=$(ECO_BUILD)/$@/generic_after.json yosys -q -c flow/eco/generic.tcl" && \
	  python3 flow/eco/locate.py --liberty $(SLOW_LIB) --start $(ECO_BUILD)/$@/start.json \
	    --synth $(ECO_BUILD)/$@/synth.json --generic-old $(ECO_BUILD)/$@/generic_before.json \
	    --generic-new $(ECO_BUILD)/$@/generic_after.json --prefix $@ --work $(ECO_BUILD)/$@/proofs \
	    --edits $(ECO_BUILD)/$@/edits.json'
	@BUILD=$(ECO_BUILD)/$@ $(STAGE) apply --after locate --inputs $(BACK_COMMON) flow/eco/apply.py flow/eco/antenna.tcl \
	  --outputs $(ECO_BUILD)/$@/10_route.odb -- sh -c '\
	  BACK=$(ECO_BUILD)/$@ ECO_START_ODB=$(ECO_START_$@) ECO_EDITS=$(ECO_BUILD)/$@/edits.json \
	    ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) $(BACK_OPENROAD_PYTHON) flow/eco/apply.py && \
	  BACK=$(ECO_BUILD)/$@ $(BACK_OPENROAD) flow/eco/antenna.tcl'
	@BUILD=$(ECO_BUILD)/$@ $(STAGE) finish --after apply --inputs $(BACK_COMMON) flow/finish.tcl \
	  --outputs $(ECO_BUILD)/$@/11_final.odb $(ECO_BUILD)/$@/$(DESIGN).gds -- env BACK=$(ECO_BUILD)/$@ \
	  FINISH_ODB=$(ECO_BUILD)/$@/10_route.odb $(BACK_OPENROAD) flow/finish.tcl
	@python3 -c 'import json; summary = json.load(open("$(ECO_BUILD)/$@/reports/eco_summary.json")); \
	  print("$@:", ", ".join(f"{key} {summary[key]}" for key in ("cells_added", "cells_moved", "cells_removed", "nets_rerouted")))'
	@cat $(ECO_BUILD)/$@/reports/eco_antenna.txt
