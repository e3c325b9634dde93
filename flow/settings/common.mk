# Design and kit
DESIGN = ucluelet_llc
RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Kit SRAMs: data, check, tag and state arrays
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
         RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
MACRO_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Cells the tools never pick; the clock gate and the slow flop come only from the RTL
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Repair never picks the smallest buffer: on a routed wire of 200 fF it took
# over a nanosecond a stage, and its chains made the worst paths of run 10.
REPAIR_DONT_USE_CELLS = $(DONT_USE_CELLS) sg13g2_buf_1

# Slew that repair holds every net to at the slow corner, in ns
REPAIR_MAX_SLEW = 0.8

# Late derate of the state loop's logic in repair, for its 1.0 ns reserve
STATE_LOOP_DERATE = 1.2

# Runs repeat exactly only at a fixed thread count
THREADS = 8

# Constraints by mode
FUNC_SDC = flow/constraints/func.sdc
SHIFT_SDC = flow/constraints/shift.sdc
