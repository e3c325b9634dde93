# Core from 46% utilization of cells and macros, width to height 3:2
CORE_UTILIZATION = 46
CORE_ASPECT_RATIO = 0.6667
CORE_MARGIN = 20

# Macro keep-out and the channel between a facing pair. A pair's channel
# holds the 128 output registers and the input drivers of both macros, about
# 12,000 um2, which takes 20 um of rows along a macro at 75% density. With a
# halo on each side that is 100 um.
MACRO_HALO = 40
PAIR_CHANNEL = 100

# Macro roles by master, and bank and word from the instance path
DATA_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
CHECK_MASTER = RM_IHPSG13_1P_512x32_c2_bm_bist
TAG_MASTER = RM_IHPSG13_1P_256x64_c2_bm_bist
STATE_MASTER = RM_IHPSG13_2P_256x32_c2_bm_bist
DATA_NAME = g_bank\[(?P<bank>[01])\]\.g_slot_[ab]\[(?P<word>[0-3])\]
CHECK_NAME = g_bank\[(?P<bank>[01])\]\.u_check
TAG_NAME = tag_macro\[(?P<index>[01])\]
STATE_NAME = state_(?P<index>[01])

# Pins by side, in order along the edge
NORTH_PINS = req_* wbk_* rsp_*
SOUTH_PINS = mem_rd_* mem_fill_* mem_wb_*
WEST_PINS = snp_* ahb_* hclk hresetn
EAST_PINS = rst_n test_mode scan_en scan_in* scan_out*
CLOCK_PIN = clk
CLOCK_PIN_FROM_CORNER = 50
SIDE_PIN_MARGIN = 100
NORTH_SOUTH_LAYER = Metal4
EAST_WEST_LAYER = Metal5

# Supply grid. TopMetal1 stripes carry the block pins and meet the cell rails.
# Metal5 stripes cross the band of Metal4 supply pins along each SRAM's pin edge.
GRID_TOP_WIDTH = 2.2
GRID_TOP_PITCH = 75.6
GRID_TOP_OFFSET = 13.6
GRID_SRAM_WIDTH = 2.0
GRID_SRAM_SPACING = 2.0
GRID_SRAM_PITCH = 8.0
