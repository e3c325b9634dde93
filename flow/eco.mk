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
# through the real path of the build folder where that is a link to a cache.
# Where build is a folder of the checkout, as in a clean checkout, the copies
# lie beside the checkout in CHECKOUT.eco, and build/LEVEL/src links to them.
ECO_ROOT = $(shell mkdir -p $(ECO_BUILD) && cd $(ECO_BUILD) && pwd -P)
ECO_COPIES = $(if $(filter $(CURDIR)/%,$(ECO_ROOT)),$(CURDIR).eco,$(ECO_ROOT))

BACK_OPENROAD_PYTHON = taskset -c $(BACK_CPUS) $(OPENROAD_PYTHON)

# Placement of a change's new logic: the global placer spreads it among the
# held cells of the base before repair, and again, with the repair's cells,
# before the legaliser. With the places that the mean of each cell's
# neighbours gives and the legaliser alone, some cells moved over 200 um and
# the state loop read -5.47 ns at placement; spread at a target density of
# 0.7 it read -2.83 ns, and at 0.95, which moves the cells less, -1.42 ns
# (trials on run 12's database).
ECO_GLOBAL_PLACE = 1
ECO_GLOBAL_DENSITY = 0.95

# Both spreads are timing-driven: at each of the placer's steps a virtual
# repair finds the worst paths, whose nets then weigh more, and every change
# of that repair is taken back (-keep_resize_below_overflow 0), so the base
# keeps its cells. With -skip_io the placer ran no timing-driven step, so the
# option is left out then; the ports are placed already and stay. On run 32's
# database the first change's legalised placement read -1.171 ns against
# -1.452 ns and the state loop -0.09 ns against -0.29 ns (trial runs 40 and 37).
# In the session that makes the change, the spread lost the wires of 3,494 of
# 78,734 routed nets, more than the 2,602 that the change touches (runs 41 and
# 42), so it runs on a copy in a session of its own (flow/eco/spread.py), and
# the stage stops if a spread loses any wire.
ECO_TIMING_DRIVEN = 1

# The spread of the repaired logic is undone where it costs more slow-corner
# setup than this, in ns. It cost the first change 0.19 ns on run 21, where it
# is kept, and the second change 2.75 ns on run 23, whose new flops lay far
# from their leaves, and nothing on runs 26 and 27.
ECO_SPREAD_LOSS = 0.5

# Strings of setup-repair buffers, each driving only the next, are removed
# and setup is sized again. With the owner compares ahead of the state select
# (run 31), setup repair left strings of up to 17 buf_2, 1.7 ns on the worst
# path of the legalised placement, which then read -1.691 ns. Without them it
# read -1.452 ns (trial on run 30's database).
ECO_REMOVE_STRINGS = 1

# Touched nets beside clock wires routed again at twice the spacing, for the
# second change: on runs 20, 23 and 27 its wires beside clock nets of the base
# pushed a clock pin over the slew limit. Given to all 484 touched nets before
# the detailed route (run 26), the rule made that route take 4,238 s instead
# of 431 s, so only the nets that run ECO_SPACING_RUN um or more on the track
# next to a clock wire after the first route get it now, and are routed again.
# The first change reroutes about 2,500 nets and keeps the stock spacing.
ECO_ROUTE_SPACING_eco1 = 0
ECO_ROUTE_SPACING_eco2 = 1
ECO_SPACING_RUN = 1

# Repair of a routed change after its antennas, in ns. A net with a load over
# ECO_FIX_SLEW, 5% inside the cells' 2.507 ns limit at the slow corner, gets a
# buffer on the free place nearest its driver, within ECO_FIX_REACH um; hold
# and SRAM inputs take the base's FIX_ values.
ECO_FIX_SLEW = 2.38
ECO_FIX_NET_BUFFER = sg13g2_buf_4
ECO_FIX_REACH = 100

# Sizing of the change's own cells on the extracted parasitics of the routed
# change, up to ECO_FIX_SIZE_ITERATIONS moves of setup repair, with every cell
# of the revision it starts from held; and a buffer beside each drive-1 cell of
# that revision that drives a cell of the change with over ECO_FIX_DRIVE_SLEW
# ns of slew and negative setup slack at the slow corner, or each cell of the
# change with no larger size in the kit over ECO_FIX_UNSIZED_SLEW ns. On run 32's routed
# first change, sizing took 93 cells up in 26 s, and the slow corner read
# -1.655 ns (TNS -401.0 ns) on the same parasitics against -1.672 ns (TNS
# -460.1 ns); 13 nets of the base's small cells took a buffer (run 35).
ECO_FIX_SIZE_ITERATIONS = 600
ECO_FIX_DRIVE_SLEW = 0.5

# A buffer beside a cell of the change that has no larger size costs a cell
# against the change's goal and some 0.15 ns of its own. On run 49's first
# change eight such cells drove over 0.5 ns, from 0.54 to 1.03 ns, and a buffer
# at each took the change from 2,732 to 2,740 cells; only the xnor2_1 on the
# worst paths, at 1.03 ns, drove a slew at which the next cell's delay doubles.
ECO_FIX_UNSIZED_SLEW = 0.9

# Cores of a change's OpenROAD runs, apart from the base's, since make
# signoff builds and signs off the changes while the base signs off.
# Stage keys include the command, so the base's stages keep BACK_CPUS.
ECO_CPUS = 0-14
ECO_OPENROAD = taskset -c $(ECO_CPUS) $(OPENROAD)
ECO_OPENROAD_PYTHON = taskset -c $(ECO_CPUS) $(OPENROAD_PYTHON)

.PHONY: eco1 eco2 eco1-source eco2-source

eco1-source: finish
eco2-source: eco1

# Patched copy of the sources
eco1-source eco2-source:
	@mkdir -p $(ECO_BUILD)/$(@:-source=)/reports $(ECO_COPIES)/$(@:-source=)/src
	@[ "$(ECO_COPIES)" = "$(ECO_ROOT)" ] || ln -sfn $(ECO_COPIES)/$(@:-source=)/src $(ECO_BUILD)/$(@:-source=)/src
	@BUILD=$(ECO_BUILD)/$(@:-source=) $(STAGE) source --inputs eco/apply.sh $(ECO_PATCHES_$(@:-source=)) \
	  $(RTL_FILES) design.json --outputs $(ECO_BUILD)/$(@:-source=)/src/design.json -- \
	  eco/apply.sh $(@:-source=) $(ECO_COPIES)/$(@:-source=)/src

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
	@BUILD=$(ECO_BUILD)/$@ $(STAGE) apply --after locate --inputs $(BACK_COMMON) flow/eco/apply.py flow/eco/spread.py flow/eco/spacing.py \
	  --outputs $(ECO_BUILD)/$@/10_detail.odb -- sh -c '\
	  env BACK=$(ECO_BUILD)/$@ ECO_START_ODB=$(ECO_START_$@) ECO_EDITS=$(ECO_BUILD)/$@/edits.json \
	    ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) ECO_GLOBAL_PLACE=$(ECO_GLOBAL_PLACE) ECO_GLOBAL_DENSITY=$(ECO_GLOBAL_DENSITY) \
	    ECO_TIMING_DRIVEN=$(ECO_TIMING_DRIVEN) \
	    ECO_SPREAD_LOSS=$(ECO_SPREAD_LOSS) ECO_REMOVE_STRINGS=$(ECO_REMOVE_STRINGS) $(ECO_OPENROAD_PYTHON) flow/eco/apply.py && \
	  env BACK=$(ECO_BUILD)/$@ ECO_ROUTE_SPACING=$(ECO_ROUTE_SPACING_$@) ECO_SPACING_RUN=$(ECO_SPACING_RUN) \
	    $(ECO_OPENROAD_PYTHON) flow/eco/spacing.py'
	@BUILD=$(ECO_BUILD)/$@ $(STAGE) antenna --after apply --inputs $(BACK_COMMON) flow/eco/antenna.tcl flow/eco/diodes.tcl \
	  --outputs $(ECO_BUILD)/$@/10_route.odb -- sh -c '\
	  BACK=$(ECO_BUILD)/$@ $(ECO_OPENROAD) flow/eco/antenna.tcl || \
	  BACK=$(ECO_BUILD)/$@ ANTENNA_BY_HAND=1 $(ECO_OPENROAD) flow/eco/antenna.tcl'
	@BUILD=$(ECO_BUILD)/$@ $(STAGE) fix --after antenna --inputs $(BACK_COMMON) $(SHIFT_SDC) flow/eco.mk \
	  flow/extract.tcl flow/route_fix_select.tcl flow/eco/fix_select.tcl flow/eco/fix.tcl flow/eco/diodes.tcl \
	  flow/eco/start_cells.py --outputs $(ECO_BUILD)/$@/10_fix.odb -- sh -c '\
	  rm -f $(ECO_BUILD)/$@/reports/fix_*_*.txt && \
	  python3 flow/eco/start_cells.py $(ECO_BUILD)/$@/start.json $(ECO_BUILD)/$@/start_cells.txt && \
	  EXTRACT_ODB=$(ECO_BUILD)/$@/10_route.odb EXTRACT_PREFIX=$(ECO_BUILD)/$@/fix_before $(ECO_OPENROAD) flow/extract.tcl && \
	  for mode in func shift; do \
	    BACK=$(ECO_BUILD)/$@ FIX_CORNER=fast FIX_MODE=$$mode FIX_ODB=$(ECO_BUILD)/$@/10_route.odb \
	      FIX_SPEF_PREFIX=$(ECO_BUILD)/$@/fix_before $(ECO_OPENROAD) flow/eco/fix_select.tcl || exit 1; \
	  done && \
	  BACK=$(ECO_BUILD)/$@ FIX_CORNER=slow FIX_MODE=func FIX_ODB=$(ECO_BUILD)/$@/10_route.odb \
	    FIX_SPEF_PREFIX=$(ECO_BUILD)/$@/fix_before $(ECO_OPENROAD) flow/eco/fix_select.tcl && \
	  { BACK=$(ECO_BUILD)/$@ ECO_LEVEL=$@ $(ECO_OPENROAD) flow/eco/fix.tcl || \
	    BACK=$(ECO_BUILD)/$@ ECO_LEVEL=$@ ANTENNA_BY_HAND=1 $(ECO_OPENROAD) flow/eco/fix.tcl; }'
	@BUILD=$(ECO_BUILD)/$@ $(STAGE) finish --after fix --inputs $(BACK_COMMON) flow/finish.tcl \
	  --outputs $(ECO_BUILD)/$@/11_final.odb $(ECO_BUILD)/$@/$(DESIGN).gds -- env BACK=$(ECO_BUILD)/$@ \
	  FINISH_ODB=$(ECO_BUILD)/$@/10_fix.odb $(ECO_OPENROAD) flow/finish.tcl
	@python3 -c 'import json; summary = json.load(open("$(ECO_BUILD)/$@/reports/eco_summary.json")); \
	  print("$@:", ", ".join(f"{key} {summary[key]}" for key in ("cells_added", "cells_moved", "cells_removed", \
	  "nets_rerouted", "router_violations")))'
	@cat $(ECO_BUILD)/$@/reports/eco_antenna.txt $(ECO_BUILD)/$@/reports/eco_fix.txt

# A trial of another way of building a change: the edit list again with
# ECO_LOCATE_OPTIONS, and the edits placed and repaired with ECO_REPAIR_ROUNDS,
# up to the slack of the legalised placement (reports/trial.json); nothing is
# routed. It reads the inputs that the change's own locate stage wrote, so it
# runs after `make eco1` or `make eco2` and leaves their stages alone.
ECO_TRIAL_NAME = trial
ECO_LOCATE_OPTIONS =
ECO_REPAIR_ROUNDS = 1
.PHONY: eco1-trial eco2-trial
eco1-trial eco2-trial: %-trial:
	@mkdir -p $(ECO_BUILD)/$*-$(ECO_TRIAL_NAME)/reports $(ECO_BUILD)/$*-$(ECO_TRIAL_NAME)/logs
	python3 flow/eco/locate.py --liberty $(SLOW_LIB) --start $(ECO_BUILD)/$*/start.json \
	  --synth $(ECO_BUILD)/$*/synth.json --generic-old $(ECO_BUILD)/$*/generic_before.json \
	  --generic-new $(ECO_BUILD)/$*/generic_after.json --prefix $* --work $(ECO_BUILD)/$*-$(ECO_TRIAL_NAME)/proofs \
	  --edits $(ECO_BUILD)/$*-$(ECO_TRIAL_NAME)/edits.json $(ECO_LOCATE_OPTIONS) \
	  > $(ECO_BUILD)/$*-$(ECO_TRIAL_NAME)/logs/locate.log 2>&1
	env BACK=$(ECO_BUILD)/$*-$(ECO_TRIAL_NAME) ECO_START_ODB=$(ECO_START_$*) \
	  ECO_EDITS=$(ECO_BUILD)/$*-$(ECO_TRIAL_NAME)/edits.json ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) ECO_TRIAL=1 ECO_SPREAD_LOSS=$(ECO_SPREAD_LOSS) \
	  ECO_REMOVE_STRINGS=$(ECO_REMOVE_STRINGS) \
	  ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) $(ECO_OPENROAD_PYTHON) flow/eco/apply.py \
	  > $(ECO_BUILD)/$*-$(ECO_TRIAL_NAME)/logs/apply.log 2>&1
	@cat $(ECO_BUILD)/$*-$(ECO_TRIAL_NAME)/reports/trial.json

ECO_LEVELS = eco1 eco2

# Views of a revision, one session a corner as for the base
ECO_VIEWS = $(foreach level,$(ECO_LEVELS),$(addprefix $(level)-views-,$(VIEW_CORNERS)))
.PHONY: eco1-views eco2-views $(ECO_VIEWS)

$(addprefix eco1-views-,$(VIEW_CORNERS)): eco1-views-%: eco1
$(addprefix eco2-views-,$(VIEW_CORNERS)): eco2-views-%: eco2
$(ECO_VIEWS):
	@BUILD=$(ECO_BUILD)/$(firstword $(subst -, ,$@)) $(STAGE) views-$(lastword $(subst -, ,$@)) --after finish \
	  --inputs $(BACK_COMMON) $(SHIFT_SDC) flow/views.tcl \
	  --outputs $(ECO_BUILD)/$(firstword $(subst -, ,$@))/views/$(DESIGN)_$(lastword $(subst -, ,$@)).lib \
	  $(ECO_BUILD)/$(firstword $(subst -, ,$@))/views/$(DESIGN)_$(lastword $(subst -, ,$@)).spef -- \
	  env BACK=$(ECO_BUILD)/$(firstword $(subst -, ,$@)) VIEW_CORNER=$(lastword $(subst -, ,$@)) \
	  $(ECO_OPENROAD) flow/views.tcl

eco1-views eco2-views: %-views: $(foreach corner,$(VIEW_CORNERS),%-views-$(corner))

# Project checks on a revision's own database, netlist and views
.PHONY: $(foreach check,clock scan reset loop eco-size,$(foreach level,$(ECO_LEVELS),check-$(check)-$(level))) \
  check-eco-size checks-eco1 checks-eco2 signoff-eco1 signoff-eco2 signoff-run-eco1 signoff-run-eco2

check-clock-eco1 check-clock-eco2: check-clock-%: %-views
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in \
	    slow) cell=$(SLOW_LIB); macros="$(MACRO_SLOW_LIBS)";; \
	    typ) cell=$(TYP_LIB); macros="$(MACRO_TYP_LIBS)";; \
	    fast) cell=$(FAST_LIB); macros="$(MACRO_FAST_LIBS)";; \
	  esac; \
	  CORNER=$$corner CELL_LIB=$$cell MACRO_LIBS="$$macros" ODB=$(ECO_BUILD)/$*/11_final.odb SDC=$(FUNC_SDC) \
	    SPEF=$(ECO_BUILD)/$*/views/$(DESIGN)_$$corner.spef $(ECO_OPENROAD) flow/checks/clock_tree.tcl \
	    > $(ECO_BUILD)/$*/reports/clock_$$corner.log 2>&1 || status=1; \
	  sed -n '/register and/,$$p' $(ECO_BUILD)/$*/reports/clock_$$corner.log; \
	done; exit $$status

# Chains are traced again on the revision, since the change stitches new flops in
check-scan-eco1 check-scan-eco2: check-scan-%: %
	CHAINS_ODB=$(ECO_BUILD)/$*/11_final.odb CHAIN_REPORT=$(ECO_BUILD)/$*/reports/scan_chains.txt \
	  $(ECO_OPENROAD_PYTHON) flow/eco/chains.py
	NETLIST=$(ECO_BUILD)/$*/$(DESIGN).v CHAIN_REPORT=$(ECO_BUILD)/$*/reports/scan_chains.txt \
	  WORK=$(ECO_BUILD)/$*/scan python3 flow/checks/scan_shift.py

check-reset-eco1 check-reset-eco2: check-reset-%: %
	NETLIST=$(ECO_BUILD)/$*/$(DESIGN).v WORK=$(ECO_BUILD)/$*/reset python3 flow/checks/reset_state.py

check-loop-eco1 check-loop-eco2: check-loop-%: %-views-slow
	STATE_LOOP_LIBS="$(SLOW_LIB) $(MACRO_SLOW_LIBS)" STATE_LOOP_ODB=$(ECO_BUILD)/$*/11_final.odb \
	  STATE_LOOP_SPEF=$(ECO_BUILD)/$*/views/$(DESIGN)_slow.spef STATE_LOOP_SDC=$(FUNC_SDC) \
	  $(ECO_OPENROAD) flow/checks/state_loop.tcl > $(ECO_BUILD)/$*/reports/state_loop.log 2>&1; \
	  status=$$?; grep -v '^\[' $(ECO_BUILD)/$*/reports/state_loop.log | sed -n '/^state loop:/,/^Startpoint/p;/^loop cells/,$$p'; \
	  exit $$status

# A summary may be given by hand, for instance a case from tests/cases
ECO_SUMMARY = $(ECO_BUILD)/$*/reports/eco_summary.json
check-eco-size-eco1 check-eco-size-eco2: check-eco-size-%:
	python3 flow/eco/size_check.py $(ECO_SUMMARY) $(ECO_CELL_LIMIT)

check-eco-size: check-eco-size-eco1 check-eco-size-eco2

checks-eco1 checks-eco2: checks-%: check-clock-% check-scan-% check-reset-% check-loop-% check-eco-size-%

# Sign-off of a revision runs in its patched copy, whose configuration names
# the copy's design.json and reaches the databases through a link named build.
# The [frozen] exceptions are written there from the revision's edit list. The
# run compares its figures with the copy's runs/signoff.csv, which starts as the
# checkout's. `make signoff-record` records them there and gathers the rows.
ECO_SIGNOFF_OUT = $(ECO_ROOT)/signoff/$(DESIGN)_$*
signoff-run-eco1 signoff-run-eco2: signoff-run-%: %-views
	@ln -sfn $(ECO_ROOT) $(ECO_BUILD)/$*/src/build
	@cd $(ECO_BUILD)/$*/src && python3 $(CURDIR)/flow/eco/frozen_table.py $* $(realpath $(ECO_START_$*))
	@mkdir -p $(dir $(ECO_SIGNOFF_OUT)) $(ECO_BUILD)/$*/src/runs
	@cp runs/signoff.csv $(ECO_BUILD)/$*/src/runs/signoff.csv
	cd $(ECO_BUILD)/$*/src && signoff run signoff/$(DESIGN)_$*.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_RECORD)

signoff-eco1 signoff-eco2: signoff-%: %-views
	@status=0; \
	$(MAKE) --no-print-directory signoff-run-$* || status=1; \
	$(MAKE) -k --no-print-directory checks-$* || status=1; \
	exit $$status

# Hand-off views of a revision, as `make handoff` writes them for the base,
# into build/handoff/eco1 and build/handoff/eco2. The folders are given on the
# command line, since make exports the base's, and an exported value would
# win over their defaults in handoff.mk.
.PHONY: handoff-eco1 handoff-eco2
handoff-eco1 handoff-eco2: handoff-%: %
	@$(MAKE) --no-print-directory handoff HANDOFF_NAME=$* HANDOFF_ODB=$(ECO_BUILD)/$*/11_final.odb \
	  HANDOFF_GDS=$(ECO_BUILD)/$*/$(DESIGN).gds HANDOFF_DIR=build/handoff/$* HANDOFF_WORK=build/handoff/work/$*
