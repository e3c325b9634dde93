# Scan chains: 0 to 7 on clk, 8 on hclk, stitched in bands across the die
SCAN_CHAINS = clk:0,1,2,3,4,5,6,7 hclk:8
SCAN_BANDS = 16
