# Hand-off views of one revision
# The base revision is the default. A revision after netlist freeze names its
# own database, GDS and name, for example
#   make handoff HANDOFF_NAME=eco1 HANDOFF_ODB=build/eco1/final.odb HANDOFF_GDS=build/eco1/ucluelet_llc.gds
HANDOFF_NAME ?= base
HANDOFF_ODB ?= $(BACK)/11_final.odb
HANDOFF_GDS ?= $(BACK)/$(DESIGN).gds
HANDOFF_DIR ?= build/handoff/$(HANDOFF_NAME)
HANDOFF_WORK ?= build/handoff/work/$(HANDOFF_NAME)
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_SDC_func = $(FUNC_SDC)
HANDOFF_SDC_shift = $(SHIFT_SDC)

# Cores and threads, the flow's unless given
HANDOFF_CPUS ?= $(BACK_CPUS)
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON = taskset -c $(HANDOFF_CPUS) openroad -python -no_init -exit -threads $(HANDOFF_THREADS)

# Stage keys, logs and times of a revision stay out of its delivery folder
HANDOFF_STAGE = BUILD=$(HANDOFF_WORK) python3 flow/stage.py
HANDOFF_COMMON = flow/settings/common.mk flow/back.mk flow/handoff.mk

.PHONY: handoff handoff-copy handoff-layout handoff-pins

handoff: $(foreach corner,$(HANDOFF_CORNERS),handoff-lib-$(corner)) \
         $(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(mode)) handoff-pins
	@ls -l $(HANDOFF_DIR)

# Database and GDS of the revision, copied once so that every view comes from
# the same snapshot even if the flow writes a new database meanwhile
handoff-copy:
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@$(HANDOFF_STAGE) handoff-copy --inputs $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_COMMON) \
	  --outputs $(HANDOFF_WORK)/$(DESIGN).odb $(HANDOFF_DIR)/$(DESIGN).gds -- \
	  sh -c 'cp $(HANDOFF_ODB) $(HANDOFF_WORK)/$(DESIGN).odb && cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN).gds'

# Netlist, abstract and the parasitics of every corner
handoff-layout: handoff-copy
	@$(HANDOFF_STAGE) handoff-layout --after handoff-copy --inputs $(HANDOFF_COMMON) flow/handoff_layout.tcl \
	  --outputs $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) -- \
	  $(HANDOFF_OPENROAD) flow/handoff_layout.tcl

handoff-pins: handoff-copy
	@$(HANDOFF_STAGE) handoff-pins --after handoff-copy --inputs $(HANDOFF_COMMON) flow/handoff_pins.py \
	  --outputs $(HANDOFF_DIR)/$(DESIGN)_pins.csv -- $(HANDOFF_PYTHON) flow/handoff_pins.py

# Constraints of one mode, resolved on this layout, then read back alone and
# held to the same slack as the mode's own SDC
handoff-sdc-%: handoff-layout
	@$(HANDOFF_STAGE) handoff-sdc-$* --after handoff-layout \
	  --inputs $(HANDOFF_COMMON) $(HANDOFF_SDC_$*) flow/handoff_corners.tcl flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl \
	  --outputs $(HANDOFF_DIR)/$*.sdc -- \
	  sh -c 'HANDOFF_MODE=$* HANDOFF_SDC=$(HANDOFF_SDC_$*) $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl && \
	  HANDOFF_MODE=$* $(HANDOFF_OPENROAD) flow/handoff_sdc_check.tcl'

# Timing model of one corner, alone in its session
handoff-lib-%: handoff-sdc-func
	@$(HANDOFF_STAGE) handoff-lib-$* --after handoff-sdc-func --inputs $(HANDOFF_COMMON) flow/handoff_liberty.tcl \
	  --outputs $(HANDOFF_DIR)/$(DESIGN)_$*.lib -- \
	  env HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff_liberty.tcl

# Sign-off feed points from the chip's TopMetal2 straps, written into the
# [power] table of the sign-off configuration
CHIP_STRAP_WIDTH = 2.2
CHIP_STRAP_PITCH = 75.6
CHIP_STRAP_OFFSET = 13.6
POWER_SOURCES_ODB ?= $(BACK)/11_final.odb
POWER_SOURCES_CONFIG = signoff/$(DESIGN).toml

.PHONY: power-sources
power-sources:
	$(HANDOFF_PYTHON) flow/power_sources.py
