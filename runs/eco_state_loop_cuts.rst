Changes after freeze: the state loop carried by cuts, and a leaf for hclk, runs 20 to 22
========================================================================================

Run 20 is the second change built again on run 18's database, with commit 647a2b8, which counts
a clock leaf with a balancing load cell as a leaf. Run 21 is the first change on run 12's
database with commit d77be36, whose RTL patch leaves the state loop's next-state logic to the
database. Run 22 is ``make signoff`` on a clean clone of commit 34b5a6a, the flow of runs 18 and
19, which rebuilt the base and the first change and was ended before the second change was done.
Runs 20 and 21 come from working builds: run 21 from a clone of commit d77be36 whose build folder
started with a copy of run 12's stages.

A leaf for the second change's hclk flops
-----------------------------------------

On run 19 the four ``registers.snapshot_refused`` flops hung on the tree net of
``clkbuf_4_1__f_hclk``, and ``ahb_hrdata[17]`` CLK on that net read 191.85 ps of slew against 150
ps. The reason given then, that every leaf of hclk held 8 flops, was wrong. Three leaves of hclk
hold 3 or 4 flops and one load cell, an inverter whose output is left open, which the tree
builder adds to balance a leaf:

.. list-table::
   :header-rows: 1

   * - Leaf net
     - Loads on run 18
   * - ``clknet_leaf_12_hclk``
     - 4 flops and ``clkload288``
   * - ``clknet_leaf_25_hclk``
     - 4 flops and ``clkload285``
   * - ``clknet_leaf_59_hclk``
     - 3 flops and ``clkload286``

``flow/eco/apply.py`` ranked such a net with the nets inside the tree, because not all of its
loads were flops. It now counts a load cell whose outputs are all open as part of a leaf. On
run 18's database the four flops join ``clknet_leaf_59_hclk``, which then has 8 loads, beside
``registers.snapshot_occ_count[34]`` and the status synchroniser, and the chain of hclk takes them
after ``registers.snapshot_occ_count[34]``. The legaliser put them 113 to 210 um from the leaf's
buffer. The same rule makes 31 leaves of clk that hold a load cell candidates for the first change's
flops.

On run 20 the second change added 229 cells (146 logic, 20 flops, 62 repair, 1 of the routed fix)
and 11 diodes, 0 moved and 55 removed, within its goal of 300 (240 with diodes in ``make
check-eco-size-eco2``). Its other new hclk flops, ``registers.u_ahb_slave.refused[0]`` to ``[3]``,
joined ``clknet_leaf_25_hclk`` and ``clknet_leaf_12_hclk``. Sign-off of run 20 without DRC and LVS
(the same list of checks as run 21's second run, with structure, equivalence, placement, grid,
antenna and crossings) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 19
     - Run 20
   * - Clock slew, typical corner (limit 150 ps)
     - 191.85 ps at ``ahb_hrdata[17]`` CLK
     - 153.84 ps at ``ahb_hrdata[17]`` CLK
   * - Antenna
     - 0 nets after 1 round
     - 1 net: ``net56386`` at ``place45580/A`` on Metal2, ratio 252.06 against 200, after 3 rounds
       (8 diodes) and the routed fix (3 diodes)
   * - Setup, func, slow
     - -2.896 ns (TNS -1,060 ns, 796)
     - -2.885 ns (TNS -1,060 ns, 790)
   * - Hold, slow / typical / fast
     - +0.133 / +0.093 / +0.041 ns
     - +0.129 / +0.091 / +0.043 ns
   * - Equivalence, frozen, electrical
     - pass
     - pass
   * - Goals
     - cells 234 of 300
     - cells 229 of 300, die area 5,955,395 um2; the bench goals had no figure in this run

The verdict line was ``SIGNOFF FAIL ucluelet_llc_eco2 (not signed off): 18 passed; failed: antenna,
clocks, goals; open: slack``.

``ahb_hrdata[17]`` is the only flop on ``clknet_4_1__leaf_hclk``, beside three leaf buffers, and
its clock pin reads 145.5 ps on the base and on run 18, 4.5 ps under the limit. On run 20 that
net keeps the same 950 um of wire as on run 18, and no new flop hangs on it, yet the pin reads
153.84 ps. The change's new wires beside it are the likely cause, through coupling, but this was
not checked. The antenna net was left by repair in every round, as on run 13. Both stand in
``signoff/pending``. The project's checks on run 20 pass for clock insertion and skew (2.375 /
1.559 / 1.088 ns, skew 0.541 / 0.372 / 0.273 ns), scan (8 chains of 1,392 to 1,395 on clk, 460 on
hclk, flush passes), four-state reset and size. The state loop, from the first change of run 18,
reads -2.001 ns at port B.

Run 20 was built on run 18 from the working build, whose second change rebuilt its patched copy
with the first change's new patch once commit d77be36 landed during the run. The copy was written
again from commit 647a2b8 and the edit list made again from it (146 logic cells, 20 flops and 55
removed, as the run's own), before its sign-off.

The first change's state loop
-----------------------------

The previous patch changed the formulas of ``write_target``, ``miss_resources`` and
``miss_start``, whose old functions have no net in the database, so the locator rebuilt the state
macros' port B data and the bypass registers whole from the synthesis. Commit d77be36 writes the
same change so that the next-state logic keeps the base's text, and the locator cuts at ``miss``,
``blocked`` and ``is_fill`` instead (:doc:`eco_first_change_trials` has the rewrite, its proof
and the trial). On run 21 no point of the state loop but ``allocate_miss_p4`` is rebuilt whole.

.. list-table::
   :header-rows: 1

   * - First change on run 12
     - Run 18 (commit 9547f59)
     - Run 21 (commit d77be36)
   * - Points rebuilt whole by the locator
     - 906
     - 802
   * - Cells added (logic, flops, repair, routed fix)
     - 3,052 (2,268, 80, 698, 6)
     - 2,612 (1,958, 80, 574, 0)
   * - Antenna diodes, rounds, nets left
     - 37, 2, 0
     - 38, 2, 0
   * - Setup, func, slow / typical / fast
     - -2.851 ns (TNS -1,042 ns, 787) / +0.938 / +2.067 ns
     - -2.531 ns (TNS -888.2 ns, 1,122) / +1.123 / +2.170 ns
   * - Hold, func and shift, slow / typical / fast
     - +0.128 / +0.090 / +0.039 ns
     - +0.120 / +0.085 / +0.048 ns
   * - ``state_loop.written_1``, worst setup
     - -2.851 ns
     - -2.032 ns
   * - State macros' port B (``make check-loop-eco1``)
     - -1.966 ns
     - -1.329 ns
   * - Worst endpoint
     - ``state_loop.written_1[1]``
     - ``address_compare.writeback_line[50]``

The worst endpoints of run 21 by group, at the slow corner (``timing/func/slow_1p08V_125C/sta.tsv``
of the sign-off run)::

    62   -2.531  address_compare.writeback_line[]
     4   -2.400  writeback_buffer.entry_partition[]
    42   -2.032  state_loop.written_1[]
    30   -1.617  lookup.tag_macro[].tag_array.u_macro
   184   -1.612  address_compare.mshr_recall_line[]
    20   -1.329  state_loop.state_1.u_macro

The worst path, cut::

  Startpoint: state_loop.bypass_1$_DFF_PN0_
  Endpoint: address_compare.writeback_line[50]$_DFFE_PP_
       2   58.1499    0.1815    0.5066    2.4854 v state_loop.bypass_1$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
       ...  (the base's state select and 5 of its buffers, to 4.07 ns)
       1   50.4536    0.1100    0.3243    4.3904 ^ load_slew54933/X (sg13g2_buf_4)
       ...  (6 wire buffers of the change's repair, to 5.20 ns)
       1   16.8286    0.1995    0.2003    5.4030 v eco1_cell49/Y (sg13g2_xnor2_1)
       ...  (the owner compare and candidate mask, 7 cells, to 6.75 ns)
       ...  (29 cells of the change and its repair, rebuilt whole behind the victim choice)
       1   14.8270    0.2723    0.2985   12.0018 ^ eco1_cell834/Y (sg13g2_o21ai_1)
  slack -2.5308 (VIOLATED)

The loop itself improved by 0.64 ns at port B and 0.82 ns at the bypass registers. What is left
is the owner compare, which is the change's own depth, two strings of repair buffers (six wire
buffers ahead of the owner compare, 0.81 ns, and in the placement trial six ``buf_2`` in a row,
each driving only the next), and the registers whose enable the uncached WRITE changes
(``address_compare.writeback_line``, ``mshr_recall_line``, ``snoop_line``), which the locator
still rebuilds whole. Removing buffer chains after the spread was tried at placement and stopped
before it gave a figure. A later trial that removed them after setup repair gained nothing
(:doc:`eco_first_change_trials`), so it is not in the flow.

Sign-off of run 21
------------------

The first ``make signoff-eco1`` of run 21 was killed by the kernel's out-of-memory killer after
3,536 s, while run 22's sign-off and two builds ran beside it. It had passed design, size,
structure, frozen, placement, antenna, grid, crossings, equivalence and coverage. A second run of
the remaining checks without DRC and LVS (``signoff run --only frozen,size,routing,power,ir,macros,
rtl,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 21
   * - frozen, size, routing, power, ir, macros, rtl, corners, parasitics, clocks, electrical, sdc,
       constrained, exceptions
     - pass
   * - slack
     - open under its row of ``signoff/pending``: -2.5308 ns at the slow corner, 1,122 of 28,753
       endpoints miss, by 888.2 ns in all
   * - goals
     - fails. The cell goal reads 2,612 against 300 (open under its row), and the bench and die-area
       goals had no figure, since the checks that measure them were left out of this run

The verdict line was ``SIGNOFF FAIL ucluelet_llc_eco1 (not signed off): 14 passed; failed: goals;
open: slack``.

Not run on run 21: DRC, LVS, bench, mutants and gate-level simulation. The bench, coverage and
mutants ran on the patched copy of commit d77be36 before the build (16 of 16, 100% of lines,
99.79% of branches, mutants 28 of 30 and 17 of 20 in control). The project's checks ran in
full: clock insertion and skew pass (2.357 / 1.547 / 1.080 ns, skew 0.544 / 0.374 / 0.273 ns),
scan passes (8 chains of 1,392 to 1,395 on clk, 0.2%, and 452 on hclk, flush passes), the
four-state reset passes, the state loop misses its reserve (-1.329 ns against 1.0 ns) and the
size check fails (2,612 cells and 38 diodes against 300).

Run times at 4 cores beside other runs: edits with spread, repair and route 1,844 s, antennas
1,997 s, routed fix 384 s, finish 29 s.

Run 22, a clean checkout of commit 34b5a6a
------------------------------------------

``make signoff`` ran on a clean clone of commit 34b5a6a with an empty HOME from 13:45 on 25
December 2026, at 8 threads. The base rebuilt from the RTL and signed off again: SIGNOFF PASS, 28
checks passed, and the project's checks passed, with run 12's figures (setup +0.115 ns at the
slow corner, hold +0.023 ns at the fast corner). The first change
rebuilt with the same cells as run 18 (3,052 and 37 diodes, 0 moved, 1,687 removed), and its
sign-off reached the same slack (-2.8512 ns at the slow corner, 787 endpoints, TNS -1,042 ns)
with frozen, placement, antenna, equivalence, grid, crossings, electrical, parasitics and corners
passed. In both its antenna stage and its routed fix, the first repair crashed with a
segmentation fault, and the stage's fallback, which places the diodes by hand, ran by itself and
completed. The kernel's out-of-memory killer then ended that sign-off, and the run was ended by
hand during the second change's antenna stage, at 17:28, since its sign-off could not finish in
this session. No level of run 22 beyond the base has a verdict. Stage times: base route 2,985 s,
base fix 1,046 s, first change locate 340 s, edits 1,605 s, antennas 1,318 s, routed fix 2,140 s;
second change locate 166 s, edits 820 s.

Pictures
--------

``runs/eco1_state_loop_cuts.png`` is run 21's first change and ``runs/eco2_hclk_leaf.png`` run 20's
second, drawn by ``make eco1-picture`` and ``make eco2-picture``: the change's logic in red, its
new flops in black and its repair cells in green, over the macros.

.. image:: eco1_state_loop_cuts.png

.. image:: eco2_hclk_leaf.png
