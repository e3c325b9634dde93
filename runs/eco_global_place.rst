Changes after freeze spread by the global placer, runs 18 and 19
================================================================

Runs 18 and 19 build the first change on run 12's routed database and the second on the first,
from the working build, with commit 9547f59: the global placer spreads each change's new logic
among the held cells of the base, diodes go beside the violating pin, a fix stage repairs the
routed change on its extracted parasitics after its antennas, and a new flop on a net inside the
clock tree goes next to that net's buffer. The figures are sign-off's (``make signoff-eco1`` and
``make signoff-eco2``) and the project's checks on the same databases.

Where the first change's time went
----------------------------------

On run 17 the change's new cells were legalised on the free site nearest the mean of their
neighbours, with every cell of the base held. Near the state macros the nearest free site lay up
to 224 um away, so small gates drove 100 to 205 fF with up to 1.42 ns of slew, and the state loop
missed by 7.569 ns. ``global_placement -skip_initial_place`` at a target density of 0.95 spreads
the new logic among the held cells before repair, and again with the repair's cells before the
legaliser; the trials are in :doc:`eco_first_change_trials`. On run 18 the worst loop path has
no stage over 0.81 ns, and what is left is depth: 52 cells between ``state_loop.bypass_1`` and
``state_loop.written_1[1]``, 44 of them the change's own cells or its repair buffers, where run
12's worst loop path had 22 in all.

Worst path of run 18, func mode, slow corner (sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``,
cut)::

  Startpoint: state_loop.bypass_1$_DFF_PN0_
  Endpoint: state_loop.written_1[1]$_DFF_PN0_
       2   60.5998    0.1874    0.5115    2.4748 v state_loop.bypass_1$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
       ...  (8 cells of the base and 7 repair buffers of the change, to 5.10 ns)
       1    5.8646    0.1588    0.1599    5.2604 ^ eco1_cell133/Y (sg13g2_xnor2_1)
       ...  (31 cells of the change and its repair)
       1   51.6232    0.9546    0.8050   11.5905 v eco1_cell1820/Y (sg13g2_nand4_1)
       ...  (4 more)
                      0.0315    0.0014   12.5468 v state_loop.written_1[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
  slack -2.8512 (VIOLATED)

The routed fix
--------------

The fix stage (``flow/eco/fix.tcl``) extracts the routed change, as the base's fix does, and
lists the hold misses and near misses at the fast corner, the SRAM inputs near their slew limit
and every net with a load over 2.38 ns of slew at the slow corner. On run 18 it gave six port B
pins of the state macros a delay cell each (hold -39 ps to +35 ps at the fast corner before, with
-0.66 to -1.22 ns of setup slack at those pins) and routed them with 3 diodes in 2 rounds. On run
19 it put a buffer 7.7 um from the base buffer ``fanout50159``, whose net of 17 loads read 2.761
ns of slew. On run 17's database the driver of the 3.028 ns net, ``_118447_``, lies in a full
channel between two state macros with no free site within 100 um, so a buffer there would have
had the same wire to drive; the stage lists such a net as left, and runs 18 and 19 have none.

Diodes at the pin
-----------------

Diodes placed by hand went to the violating cell's corner. For a state macro's port B pin that lay
far along the macro's edge, and two nets kept ratios of 433 and 201.5 after three rounds on run
17. They now go beside the pin, past the nearest edge of its cell. On run 17's routed change that
cleared the port B nets in the first round, and runs 18 and 19 pass sign-off's antenna check.

The second change, run 19
-------------------------

Built on run 18, the second change adds 146 logic cells, 20 flops, 67 repair cells and one
buffer of the routed fix: 234 cells against the goal of 300, where run 16 added 328. Its sign-off
misses setup only through the first change's state loop (-2.896 ns at the slow corner), and one
clock pin: ``ahb_hrdata[17]`` CLK reads 191.85 ps of slew at the typical corner against 150 ps.
Every leaf of hclk holds 8 flops, so the four ``registers.snapshot_refused`` flops join the tree
net of ``clkbuf_4_1__f_hclk``, which also clocks ``ahb_hrdata[17]``; they now lie 21 to 96 um
from that buffer (790 to 970 um on run 16), and their pins and wire load its net. Clock skew
passes (0.539 ns at the slow corner). The claim that every leaf of hclk held 8 flops was wrong:
three leaves hold 3 or 4 flops and a load cell, and run 20 puts the four flops on one of them
(:doc:`eco_state_loop_cuts`).

Pictures
--------

``runs/eco1_global_place.png`` is run 18's first change and ``runs/eco2_global_place.png`` run
19's second, drawn by ``make eco1-picture`` and ``make eco2-picture``: the change's logic in red,
its new flops in black and its repair cells in green, over the macros.

.. image:: eco1_global_place.png

.. image:: eco2_global_place.png
