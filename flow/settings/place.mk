# Global placement
PLACE_DENSITY = 0.60
PLACE_TIMING_DRIVEN = 1
PLACE_ROUTABILITY_DRIVEN = 0

# Registers placed beside the gate that drives them, by name
PLACE_NEAR_DRIVER = ^rsp_(data|err)\W

# Buffer between an SRAM output and its read register
READ_BUFFER = sg13g2_buf_4
