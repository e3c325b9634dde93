===============================
Ucluelet-LLC integration notes
===============================

The chip places four copies of this block, one per core, each as a hard macro built flat in IHP
SG13G2. This note says what the chip needs from the block's views and what the block needs from the
chip. The protocol rules that the cores, the interconnect and the memory controller must keep are
in the Integration section of the Ucluelet-LLC interface document, and the behaviour at every port
is specified there.

Views
=====

Each revision (the base and each change after netlist freeze) is handed over as one set of views,
built by ``make views`` from the routed database.

=================  ===============================================================
View               Contents
=================  ===============================================================
GDS                the block with its fill, streamed from the final database
LEF                abstract with pins, obstructions on Metal1 to Metal5 and TopMetal1
Liberty            one file per corner (slow, typical, fast), each written alone
Netlist            Verilog of the final database, scan included
SPEF               extracted parasitics per corner
SDC                the func and shift constraints the block was signed off with
Pin order          the pins of each edge in order, as a text table
=================  ===============================================================

The Liberty views are written in a separate session for each corner, because a session with
several corners loaded gives the fast view the slow clock-to-output and hides hold misses at the
chip level.

Pins and layers
===============

The interconnect channels (req, wbk, rsp) are on the north edge over the central spine, the memory
controller channels (mem_rd, mem_fill, mem_wb) on the south edge, and snp, the AHB-Lite port, hclk
and hresetn on the west edge. rst_n, test_mode, scan_en, scan_in and scan_out are on the east edge.
clk is on the east edge within 100 um of the southeast corner, next to the chip's clock generator,
so the chip's clock route to the block stays short.

Signals use Metal1 to Metal5. The block's grid uses Metal5 and TopMetal1, and its VDD and VSS pins
are TopMetal1 stripes. TopMetal2 is left empty for the chip, which joins the block's TopMetal1
stripes from TopMetal2 with its own vias.

Clocks and resets
=================

clk runs at 120 MHz and hclk at 50 MHz. They are asynchronous, and the block synchronises every
crossing itself. The core clock's insertion delay inside the block is held to at most 3.0 ns and
its skew to at most 0.6 ns, so the chip can balance the four slices against its other clk sinks by
the latency in the Liberty view.

rst_n and hresetn are asserted asynchronously and released through two-flop synchronisers inside
the block, so the chip may release them at any time. Their minimum lengths are four cycles of their
own clock. In test, test_mode bypasses both reset synchronisers, and scan_en shifts nine mux-D
chains (chains 0 to 7 on clk, chain 8 on hclk) at 25 MHz.

Port timing
===========

The block was signed off with these delays outside it, measured from the mean clock arrival at its
port registers. Every port is driven from or captured in a register, and every port is budgeted
against a sg13g2_buf_4 driver and a 20 fF load.

=======================================  ==================
Ports                                    Outside the block
=======================================  ==================
req_*, wbk_*, rsp_*                      3.3 ns
snp_*                                    3.75 ns
mem_rd_*, mem_fill_*, mem_wb_*           4.2 ns
ahb_*                                    10 ns (hclk)
scan_*, test_mode                        25% of the period
=======================================  ==================

Supply
======

The specification allows 3% static drop per rail for the whole path from the chip's bumps to the
cells. The chip's grid and the block's own grid share it, so the block's share must be agreed with
the chip before sign-off. The block's own drop is measured with its TopMetal1 pins as the sources.
