===============================
Ucluelet-LLC integration notes
===============================

The chip places four copies of this block, one per core, each as a hard macro built flat in IHP
SG13G2. The die is 2,980.505 by 2,000.435 um. This note says what the chip needs from the block's
views and what the block needs from the chip. The protocol rules that the cores, the interconnect
and the memory controller must keep are in the Integration section of the Ucluelet-LLC interface
document, and the behaviour at every port is specified there.

Views
=====

Each revision (the base and each change after netlist freeze) is handed over as one folder of
views, built by ``make handoff`` from the routed database into ``build/handoff/NAME``. The base is
the default. ``make handoff-eco1`` and ``make handoff-eco2`` write the two revisions after freeze
from ``build/eco1`` and ``build/eco2``; any other revision names its own database, GDS and name::

    make handoff HANDOFF_NAME=eco1 HANDOFF_ODB=PATH/final.odb HANDOFF_GDS=PATH/ucluelet_llc.gds

The database and GDS are copied first, so every view of a revision comes from the same snapshot.
The sizes are those of the base revision, built from the database of run 12.

==========================  ========  ==================================================================
File                        Size      Contents
==========================  ========  ==================================================================
ucluelet_llc.gds            102 MB    the flow's GDS with fill, copied unchanged
ucluelet_llc.lef            166 kB    abstract with the pins and obstructions on every occupied layer
ucluelet_llc_CORNER.lib     746 kB    timing model of one corner (slow, typ, fast), func mode
ucluelet_llc.v              10.5 MB   Verilog of the final database, scan included, fill cells left out
ucluelet_llc_CORNER.spef    93 MB     extracted parasitics of one corner
func.sdc, shift.sdc         456 kB    constraints of each mode, standalone (see Constraints)
ucluelet_llc_pins.csv       72 kB     every pin with its direction, edge, order, layer and position
==========================  ========  ==================================================================

The three corners are slow (1.08 V, 125 C), typ (1.2 V, 25 C) and fast (1.32 V, -40 C). The kit's
extraction rules are nominal only, so the slow SPEF scales every capacitance by 1.12 and the fast
one by 0.88. Each timing model is written in an OpenROAD session with only its own corner loaded,
because a session with several corners gives the fast model the slow clock-to-output and hides
hold misses at the chip. The models are written without a driving cell on the inputs, since the
timing model would otherwise count the block's assumed driver into every arc.

On 7 cores with ``make -j2``, the base revision of run 10 took 5 minutes 14 seconds. Run 12's took
7 minutes 25 seconds on 8 cores shared with a sign-off run.

========================  ========
Step                      Seconds
========================  ========
netlist, LEF and SPEF     37
pin table                 2
func SDC with its check   183
shift SDC with its check  183
each timing model         45 to 49
========================  ========

Pins and layers
===============

The block has 1,005 signal pins. The interconnect channels are on the north edge over the central
spine and the memory controller channels on the south edge, both on Metal4. The snoop channel, the
AHB-Lite port, hclk and hresetn are on the west edge, and the clock, resets and test pins on the
east edge, both on Metal5. clk sits 50 um above the southeast corner, next to the chip's clock
generator, so the chip's clock route to the block stays short.

=====  =================================================  ======  =====  =========================
Edge   Ports in order                                     Layer   Pins   Span (um)
=====  =================================================  ======  =====  =========================
north  req, wbk, rsp                                      Metal4  507    x from 805.9 to 2,173.9
south  mem_rd, mem_fill, mem_wb                           Metal4  344    x from 806.4 to 2,173.4
west   snp, ahb, hclk, hresetn                            Metal5  132    y from 129.4 to 1,870.3
east   clk, rst_n, test_mode, scan_en, scan_in, scan_out  Metal5  22     y from 50.0 to 1,835.0
=====  =================================================  ======  =====  =========================

Within a channel the ports follow in alphabetical order, each bus with its lowest bit first. The pin
table ``ucluelet_llc_pins.csv`` of each revision is written from its database and is the reference
for the exact order. Its order column counts from the west end of the north and south edges and from
the south end of the east and west edges, and positions are the centres of the pin shapes in the
block's coordinates. Signal pins are 0.2 by 1.0 um on Metal4 and 1.0 by 0.2 um on Metal5, each
touching the die edge. The VDD and VSS pins are the TopMetal1 stripes over the block, listed with
the edge ``area``.

Clocks and resets
=================

clk runs at 120 MHz and hclk at 50 MHz. They are asynchronous, and the block synchronises every
crossing itself. Inside the block the core clock's insertion delay is held to at most 3.0 ns and
its skew to at most 0.6 ns. Run 10 measured an insertion of 2.248 ns at the slow corner and 1.023
ns at the fast corner. The timing models carry this latency on their clock pins, so the chip can
balance the four slices against its other clk sinks from the Liberty views.

rst_n and hresetn are asserted asynchronously and released through two-flop synchronisers inside
the block, so the chip may release them at any time. The minimum length is four cycles of the
reset's own clock (33 ns for rst_n, 80 ns for hresetn). rst_n must be the reset of the chip's whole
core clock domain, as the Integration section of the interface document says. In test,
test_mode bypasses both reset synchronisers, and scan_en shifts nine mux-D chains (chains 0 to 7 on
clk, chain 8 on hclk) at 25 MHz. Both must be held at 0 in functional operation.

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

Constraints
===========

At the chip level the block is timed from its timing models, and the chip's own SDC constrains
the paths between the slices and their neighbours. The models are written in func mode, with
test_mode and scan_en at 0, so they hold no arcs from those two pins. Shift timing across the
block's edge must therefore be checked flat, with the netlist and SPEF of the revision.

For a flat or block-level run, use the revision's ``func.sdc`` and ``shift.sdc``. Each is written
by the timer from the mode's own constraints on that revision's layout, with every value resolved
and nothing sourced. Port delays count from the clock arrival at one named register of the block
(``-reference_pin``), the one nearest the mean arrival at all three corners, so the same file
serves every corner. The build reads each file back alone and requires the same slack as the
mode's own SDC, by path group and corner and at every port. A revision must use its own files,
because the reference register can change with the layout.

Supply
======

The block has one supply, VDD at 1.2 V nominal with VSS, and no power switch. Its grid consists of
the Metal1 cell rails, Metal5 stripes over the supply pins of each SRAM and full-height TopMetal1
stripes, 2.2 um wide. The TopMetal1 stripes are 75.6 um apart for each net, and the nets alternate
every 37.8 um, with VSS at x = 33.76 + 75.6 k um and VDD at x = 71.56 + 75.6 k um (k from 0 to 38).
Two short extra VDD pieces lie at x = 40.22 um.

The block assumes that the chip feeds it from horizontal TopMetal2 straps, 2.2 um wide and 75.6 um
apart for each net, as the OpenROAD platform of this kit lays them out. In the block's coordinates
the VSS straps lie at y = 36.28 + 75.6 k um and the VDD straps at y = 74.08 + 75.6 k um (k from 0 to
25), so each net has 26 straps over the block. The chip places a TopVia2 array wherever a strap
crosses a TopMetal1 stripe of its own net, which gives 1,014 VSS and 1,020 VDD feed points. A chip
grid at another pitch or offset must be checked again with sign-off.

The specification allows a static drop of 3% per rail from the chip's bumps to the cells, and the
drops of the chip and the block add. Sign-off measures the block's share with ideal sources at the
strap crossings above, at the typical corner with the 122.6 mW of the workload.

=====  ==================  ======  ================================================================
Rail   Drop                Limit   Run
=====  ==================  ======  ================================================================
VDD    0.104% (1.25 mV)    3%      run 12, clean-checkout ``make signoff`` with the strap feed
VSS    0.101% (1.22 mV)    3%      run 12, clean-checkout ``make signoff`` with the strap feed
=====  ==================  ======  ================================================================

Fed over the whole length of its TopMetal1 pins instead, the block dropped 0.183% on VDD in the
sign-off of run 10, where the strap feed gave 0.185%, so the strap pitch above costs it almost
nothing. We reserve 0.2% per rail for
the block, which leaves 2.8% for the chip's grid and bumps down to the crossings.

Routing over the block
======================

The LEF abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole block, so the chip routes
over it on TopMetal2 alone. The supply straps above take 2.2 um in every 37.8 um there, and chip
signals may use the rest. The chip must place no via down to TopMetal1 over the block except the
TopVia2 arrays on the strap crossings.
