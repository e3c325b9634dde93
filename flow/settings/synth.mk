# ABC maps for delay against the core clock, in ps
ABC_PERIOD_PS = 8333
ABC_SCRIPT = +strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c
ABC_DRIVER = sg13g2_buf_4
ABC_LOAD_FF = 6.0
TIE_HIGH = sg13g2_tiehi L_HI
TIE_LOW = sg13g2_tielo L_LO

# Writeback buffer depth, 2 to 6
WB_DEPTH = 2
