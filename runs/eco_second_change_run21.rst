Changes after freeze: the second change on run 21, runs 23 to 28
================================================================

Run 21, the first change on run 12 with commit d77be36, had been signed off without DRC and LVS.
This session signed it off in full. Runs 23 to 26 build the second change on run 21's database,
in working builds that start from a copy of run 21's stages: run 23 with the flow of commit
1cdd9b1, and runs 24 to 27 with the fixes below, which commit 8deb373 carries.

The first change signed off in full
-----------------------------------

``make signoff-run-eco1`` on run 21 ran every check, DRC, LVS, bench, mutants and gate-level
simulation included, in 3,650 s beside other runs:

.. code-block:: text

   SIGNOFF OPEN ucluelet_llc_eco1 (not signed off): 27 passed; open: slack, goals;
   not applicable: lock, rebuilt, levels, faults, record

DRC passes with 0 violations (3,646 s), LVS passes, and so do the bench (16 of 16), coverage (100%
of lines, 99.79% of branches), mutants (28 of 30, 17 of 20 in control), gate-level simulation,
antenna, clocks and electrical. Slack and the cell goal stay open under their rows of
``signoff/pending``, with run 21's figures: -2.531 ns at the slow corner, 2,612 cells against 300.

The second change on run 21
---------------------------

Run 23 is ``make eco2`` on run 21 with commit 1cdd9b1. The locator gave 151 logic cells, 20 flops
and 59 cells removed (146, 20 and 55 on run 18's database), and the change added 219 cells at its
edits and 3 in the routed fix, with 11 diodes. Its sign-off, in 3,888 s, reads:

.. code-block:: text

   SIGNOFF FAIL ucluelet_llc_eco2 (not signed off): 26 passed; failed: antenna; open: slack, clocks

Antenna failed only because its row in ``signoff/pending`` had nothing left under it: no net is
over the ratio. DRC, LVS, equivalence, bench, goals (222 cells) and the rest pass. Two misses are
new:

.. list-table::
   :header-rows: 1

   * - Check
     - First change alone, run 21
     - Second change on it, run 23
   * - Setup, func, slow
     - -2.531 ns (TNS -888.2 ns, 1,122)
     - -5.338 ns (TNS -921.3 ns, 1,123)
   * - Worst path
     - ``state_loop.bypass_1`` to ``address_compare.writeback_line[50]``
     - ``state_loop.bypass_2`` to ``completion.decision_p4[12]``, a new flop of the second change
   * - Clock slew, typical corner (limit 150 ps)
     - passes
     - 170.15 ps at ``registers.status_holding[169]`` CLK, 2 pins

Both come from placement. The worst path ends in four cells of the second change that lie far
apart, each driving about 100 fF:

.. code-block:: text

   eco1_cell671/Y (sg13g2_nor2_2)    x 1,039 um   ...   9.43 ns
   eco2_cell22/Y  (sg13g2_inv_1)     x   974 um   0.64  10.07 ns
   eco2_cell24/Y  (sg13g2_o21ai_1)   x 1,163 um   1.56  11.64 ns
   eco2_cell52/Y  (sg13g2_a21oi_2)   x   909 um   1.14  12.77 ns
   eco2_cell53/Y  (sg13g2_nand2b_2)  x 1,165 um   0.59  13.36 ns

``apply.py`` spreads the repaired logic with the global placer before legalising it. The stage's
own estimate shows what that did here:

.. code-block:: text

   estimated slack after repair: slow_setup -2.306 ns
   estimated slack of the spread placement: slow_setup -5.060 ns

Run 20 lost 0.06 ns in the same step, and run 21's first change 0.19 ns. Nothing repairs setup
after the spread, so the loss stays to sign-off.

The clock miss is one of the change's new flops. ``registers.status_holding[169]`` took the leaf
``clknet_leaf_156_clk``, whose other seven flops lie within about 60 um of its buffer, and the
legaliser put it 236 um from that buffer. The net's capacitance at the typical corner went from 31.6 fF on run 21
to 199.1 fF. Run 21's 80 new flops lie at most 131 um from their leaf's buffer, and their clocks
pass.

The slew miss of run 20
-----------------------

Run 20 read 153.84 ps at ``ahb_hrdata[17]`` CLK against 145.5 ps on the base, with no cell added
on that net and its wire unchanged. The extracted SPEF of sign-off shows coupling. The net
``clknet_4_1__leaf_hclk`` has 99.9 fF of coupling on run 18 and 111.3 fF on run 20, with three
new neighbours: ``net56400``, a net of the second change's repair from ``wire56401`` to
``eco2_cell63`` (6.57 fF), ``registers.u_ahb_slave.write_word[6]``, rerouted with a new load
(2.95 fF), and ``eco2_net69`` (0.82 fF). The net's total went from 172.3 to 184.0 fF. On run 23 it
read 184.4 fF again.

Fixes
-----

Three changes to ``flow/eco/apply.py`` follow from this:

* A spread that loses more than ``ECO_SPREAD_LOSS`` (0.5 ns) of slow-corner setup against the
  repaired placement is undone, and the legaliser places the repaired cells from where repair put
  them. Run 21's first change lost 0.19 ns and keeps its spread.
* A new flop that ends more than 150 um from its leaf's buffer moves to the free place nearest the
  buffer of the nearest leaf of its clock with fewer than 8 loads and a free place within 100 um.
  On run 21's database, seven of the second change's flops moved (``registers.core_status[168]`` to
  ``[170]`` and ``registers.status_holding[167]`` to ``[170]``), to within 100 um of a buffer.
  Three ``registers.snapshot_refused`` flops stay 210 to 232 um from the buffer of
  ``clknet_leaf_59_hclk``, since the two hclk leaves with room have no free place within 100 um.
  On run 23 their clock pins read 40 ps at the typical corner, and ``registers.status_holding[170]``,
  236 um from the buffer of the lighter leaf ``clknet_leaf_158_clk``, read 60 ps (``report_slews``
  on sign-off's database and parasitics). None of run 21's flops is that far, so the first change
  is built as before.
* For the second change (``ECO_ROUTE_SPACING_eco2 = 1``), the touched signal nets get a
  non-default rule of twice the spacing for detailed routing. The rule is given after global
  routing and taken off after detailed routing. Given before global routing, as on run 24, it
  routed, but on run 25's first try the global router stopped on net ``net50440`` with
  ``[ERROR GRT-0183] heap underflow during 3D maze routing``, and the stage ended with nets left
  unrouted. The first change reroutes about 2,500 nets and keeps the stock spacing.

A trial of the first two on run 21's database (``make eco2-trial``) legalised the second change at
-2.306 ns of slow setup, the first change's own figure, with the spread undone after a loss of
2.754 ns.

Runs 24 to 27
-------------

Each run builds the second change on run 21 in a working build of its own, with the fixes named:

.. list-table::
   :header-rows: 1

   * - Run
     - Fixes
     - Outcome
   * - 24
     - spacing, given before global routing
     - routed clean in an edit stage of 1,656 s (558 s on run 23), then ended in its antenna stage,
       since its spread lost 2.75 ns as on run 23
   * - 25
     - spread undone, spacing
     - first try stopped with GRT-0183 and nets left unrouted. With the spacing given after global
       routing, the detailed route was still in its second iteration after 35 minutes, and the run
       was ended, since run 26 carries the same fixes and more
   * - 26
     - all three
     - signed off (below)
   * - 27
     - spread undone and flop places, without the spacing
     - signed off (below)

With its flops next to a leaf's buffer, the second change's spread no longer loses: run 27's stage
read -2.306 ns after repair and after the spread alike, so the spread was kept. The seven flops
moved lie 65 to 97 um from their new leaf's buffer.

Run 27 added 232 cells (151 logic, 20 flops, 61 repair, 0 in the routed fix) and 4 diodes, 0
moved, 59 removed, in 1 round of antenna repair. Its sign-off:

.. code-block:: text

   SIGNOFF OPEN ucluelet_llc_eco2 (not signed off): 27 passed; open: slack, clocks;
   not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 23
     - Run 27
   * - Setup, func, slow / typical / fast
     - -5.338 ns (TNS -921.3 ns, 1,123) / +0.060 / +2.169 ns
     - -2.565 ns (TNS -911.8 ns, 1,131) / +1.122 / +2.170 ns
   * - Setup, shift, slow
     - +17.39 ns
     - +22.25 ns
   * - Hold, slow / typical / fast
     - +0.118 / +0.084 / +0.049 ns
     - +0.120 / +0.085 / +0.050 ns
   * - Clock slew, typical corner
     - 170.15 ps at ``registers.status_holding[169]`` CLK, 2 pins
     - 159.43 ps at ``ahb_hrdata[17]`` CLK, 1 pin
   * - Worst path
     - into ``completion.decision_p4[12]``, a flop of the second change
     - the first change's, to ``address_compare.writeback_line[50]``
   * - State loop at port B (``make check-loop-eco2``)
     - not run
     - -1.343 ns (run 21 alone: -1.329 ns)

Without the spacing, ``clknet_4_1__leaf_hclk`` took 190.4 fF at the typical corner, the most of
any run, with ``registers.u_ahb_slave.write_word[9]`` (6.58 fF), rerouted with a new load of the
change, and the change's own ``net56461`` (6.57 fF) as new neighbours. The second change reads the
AHB write data for its write-one-to-clear, and that data runs beside the hclk net of
``ahb_hrdata[17]``.

The project's checks on run 27 pass for clock insertion and skew (2.356 / 1.546 / 1.080 ns, skew
0.538 / 0.370 / 0.271 ns), scan (8 chains of 1,393 to 1,395 on clk, 0.1%, 460 on hclk, flush
passes), the four-state reset and size (232 cells and 4 diodes, 236 against 300). The state loop
misses its reserve, as the first change's does.

Run 26 carries all three fixes. Its flow is that of commit 8deb373, apart from comments in
``flow/eco/apply.py`` and ``flow/eco.mk``. Its edits, flops and repair are those of run 27 (232
cells, 0 moved, 59 removed). The spacing gave 484 touched nets the rule, and
antenna repair added 17 diodes in 1 round. Its detailed route took 4,238 s, against 431 s on run
27: the first pass left 10,525 violations (3,007 on run 23), and the router reached 0 after 16
more iterations, where run 27 needed 6.

.. code-block:: text

   SIGNOFF OPEN ucluelet_llc_eco2 (not signed off): 28 passed; open: slack;
   not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 27, without the spacing
     - Run 26, with it
   * - Setup, func, slow / typical / fast
     - -2.565 ns (TNS -911.8 ns, 1,131) / +1.122 / +2.170 ns
     - -2.534 ns (TNS -901.5 ns, 1,130) / +1.122 / +2.170 ns
   * - Setup, shift, slow / typical / fast
     - +22.25 / +25.36 / +27.09 ns
     - +22.64 / +25.59 / +27.20 ns
   * - Hold, slow / typical / fast
     - +0.120 / +0.085 / +0.050 ns
     - +0.121 / +0.085 / +0.049 ns
   * - ``clknet_4_1__leaf_hclk``, typical corner (172.3 fF on run 21)
     - 190.4 fF
     - 175.8 fF
   * - Clock slew, typical corner
     - 159.43 ps at ``ahb_hrdata[17]`` CLK
     - passes
   * - Diodes
     - 4
     - 17
   * - State loop at port B
     - -1.343 ns
     - -1.343 ns

The project's checks on run 26 pass for clock insertion and skew (2.360 / 1.548 / 1.081 ns, skew
0.540 / 0.371 / 0.271 ns), scan (8 chains of 1,393 to 1,395 on clk, 0.1%, 460 on hclk, flush
passes), the four-state reset and size (232 cells and 17 diodes, 249 against 300). The state loop
misses its reserve by the first change's margin. Against run 21, the second change costs the worst
path 3 ps at the slow corner.

.. image:: eco2_run26.png
   :width: 100%

The picture shows run 26's second change on run 21: its logic in red, its flops in black and the
cells of its repair in green, among the SRAM macros.

The hand-off views of run 26 (``make handoff-eco2``: GDS, netlist, LEF, SPEF and Liberty for each
corner, the standalone SDC of each mode and the pin table) were built from its working build in
8 stages of 396 s, and those of run 21 (``make handoff-eco1``) in 527 s.

Run 28: the spacing only beside clock wires
-------------------------------------------

Run 26's spacing rule cost 4,238 s of detailed routing, because every one of the 484 touched
nets had to keep twice the spacing from every shape, pins included. Only the wires that run
beside a clock wire matter for the clock slew, and those are known only once the change is
routed. Commit ee8c90d routed the change once with the stock spacing, measured each touched
net's run on the track next to a clock wire from the routed database, and gave the rule to every
net with 1 um or more before a second ``detailed_route`` in the same session. The first try of
run 28, with that commit, showed that the second route ignores the rule: the 145 nets with the
rule were laid again beside the clock wires, 2,718 um of them before and 2,766 um after, as if the
router of a session kept the rules that it read at its first call. A session of its own reads
the rule, as the figures below show.

Commit c02c22c moves the second route into ``flow/eco/spacing.py``, a session of its own that
reads the routed change. Run 28 is ``make eco2`` with that commit on run 21, in a working build:

.. code-block:: text

   158 touched nets run 2718.4 um beside clock wires
   145 touched nets to be routed again at twice the spacing
   detailed route, 0 violations left; 49 touched nets run 151.0 um beside clock wires

.. list-table::
   :header-rows: 1

   * - Item
     - Run 26, rule on every touched net
     - Run 27, no rule
     - Run 28, rule beside clock wires
   * - Nets given the rule
     - 484
     - 0
     - 145
   * - Edit stage (of which detailed routing)
     - 4,388 s (4,238 s)
     - 585 s (431 s)
     - 1,683 s (560 s, and 972 s for the session of the spacing)
   * - ``clknet_4_1__leaf_hclk``, typical corner (172.2 fF on run 21)
     - 175.8 fF
     - 190.4 fF
     - 176.5 fF
   * - Diodes, antenna rounds
     - 17, 1
     - 4, 1
     - 9, 1
   * - Clocks in sign-off
     - pass
     - 159.43 ps at ``ahb_hrdata[17]`` CLK
     - pass
   * - Setup, func, slow / typical / fast
     - -2.534 ns (TNS -901.5 ns, 1,130) / +1.122 / +2.170 ns
     - -2.565 ns (TNS -911.8 ns, 1,131) / +1.122 / +2.170 ns
     - -2.545 ns (TNS -906.9 ns, 1,128) / +1.123 / +2.170 ns
   * - Setup, shift, slow / typical / fast
     - +22.64 / +25.59 / +27.20 ns
     - +22.25 / +25.36 / +27.09 ns
     - +22.51 / +25.51 / +27.15 ns
   * - Hold, slow / typical / fast
     - +0.121 / +0.085 / +0.049 ns
     - +0.120 / +0.085 / +0.050 ns
     - +0.120 / +0.085 / +0.050 ns
   * - State loop at port B
     - -1.343 ns
     - -1.343 ns
     - -1.348 ns

The edits, flops and repair are those of runs 26 and 27: 232 cells (151 logic, 20 flops, 61
repair, 0 in the routed fix) and 9 diodes, 0 moved, 59 removed. The worst path is the first
change's, from ``state_loop.bypass_2`` to ``address_compare.writeback_line[50]``.

Run 28's sign-off (``make -o eco1 signoff-run-eco2``) was ended by the machine's out-of-memory
killer while its DRC decks ran beside another sign-off. By then 26 checks had passed, clocks,
antenna, electrical, equivalence, LVS, bench, coverage, mutants, gate-level simulation and IR
drop among them, and slack was open under its row. DRC and the cell goal then ran alone
(``signoff run --only drc,goals``), which is no sign-off:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2889 s
   SIGNOFF FAIL ucluelet_llc_eco2 (not signed off): 1 passed; failed: goals; not run: lock, design, ...

DRC finds 0 violations. The goals fail in that run only because it measures none of the figures
that they compare; the cell count is 232 against 300 in ``make check-eco-size-eco2``. Run 28 has
therefore no verdict of its own: every check but the goals has passed, or is open under its row,
in one of its two runs.

The project's checks pass for clock insertion and skew (2.357 / 1.546 / 1.080 ns, skew 0.544 /
0.373 / 0.273 ns), scan (8 chains of 1,393 to 1,395 on clk, 0.1%, 460 on hclk, flush passes),
the four-state reset and size (232 cells and 9 diodes, 241 against 300). The state loop misses
its reserve by the first change's margin (-1.348 ns).

Run 28's picture, drawn by ``flow/eco_picture.py`` with the arguments of ``make eco2-picture``, is the
same file, byte for byte, as run 26's above: the cells lie where run 26 put them, and only the
routing differs.

Run 28's hand-off views (``make handoff-eco2``: GDS, netlist, LEF, SPEF and Liberty for each corner,
the standalone SDC of each mode and the pin table) were built from its working build in 8 stages
of 497 s.
