First change after freeze: a timing-driven spread, runs 37 to 43
================================================================

Run 35's worst path of the first change, into ``address_compare.writeback_line[11]``, passes 38
cells of the change. On the same endpoint the base's worst path has 29 cells and +1.388 ns of
slack, and its path from ``address_compare.op_p3[18]`` 18 cells and +2.974 ns; on run 35's
revision that path passes 44 cells, nearly all of them the change's, and reads -1.607 ns before
the routed fix (an OpenROAD session on run 35's extracted slow-corner parasitics, not a sign-off
run). The registers that the locator rebuilds whole take the cones of the changed synthesis, and
at placement the change's 2,066 logic cells and 616 repair buffers find free sites only among the
held cells of the base. Two causes were tried: the depth of the synthesis's cones, and placement
that does not see timing.

Runs 37 to 40 are trials on run 32's database (the base of run 33) with the edit list of run 35,
each stopped after the legaliser with parasitics estimated from placement, at 4 threads on 7 cores
beside the clean-checkout run 36. Run 37 is the flow of commit 4eab76b, so the others compare
with it. The figures are the slow corner's worst setup slack, as ``reports/trial.json`` of each
trial gives them:

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells of the change, cells that repair added
     - After repair
     - Spread of the repaired logic
     - Legalised placement
     - State loop at port B
   * - 37: commit 4eab76b's flow
     - 2,066, 616
     - -0.999 ns
     - -1.715 ns, undone (-1.270 ns)
     - -1.452 ns
     - -0.29 ns
   * - 38: the change synthesized with ABC's ``map -r`` (no area recovery)
     - 3,993, 542
     - -1.249 ns
     - -2.634 ns, undone (-1.900 ns)
     - -2.304 ns
     - -1.16 ns
   * - 39: both spreads ``-timing_driven``, with ``-skip_io``
     - 2,066, 616
     - -0.999 ns
     - -1.715 ns, undone (-1.270 ns)
     - -1.452 ns
     - -0.29 ns
   * - 40: both spreads ``-timing_driven -keep_resize_below_overflow 0``, without ``-skip_io``
     - 2,066, 593
     - -0.574 ns
     - -1.023 ns, kept
     - -1.171 ns
     - -0.09 ns

Run 38 maps the changed synthesis for depth alone. ABC's ``map`` maps every output for its least
delay and then recovers area wherever the design's deepest path leaves room, and in a flat
synthesis that room is set elsewhere in the design; ``-r`` leaves out the recovery. The change
then took 3,993 logic cells in place of 2,066, the spread lost more and the legalised placement
read 0.85 ns worse: twice the cells find free sites further away. The synthesis script's ``-D``
(``ABC_PERIOD_PS``) changes nothing, since the script does not read it; syntheses with 4,000 and
5,500 ps gave the same area as 8,333 ps (3,175,886.8 um2 in Yosys's count).

Run 39 asked the global placer for timing-driven spreads, and its log shows no timing-driven step
at all: the figures equal run 37's to the last digit. With ``-skip_io`` left out the placer runs
them (``GPL-0100``). A first try of run 40 without ``-keep_resize_below_overflow 0`` kept the
changes of the placer's repair (155 buffers in 124 nets, at a point where nothing holds the base's
nets) and was ended before its repair; with the option every step's repair is virtual and taken back, and only the nets' weights remain. The
first spread then took 507 s in place of 37 s, and the second 15 s in place of 53 s. Setup repair left the change 0.43 ns better than in
run 37 (-0.574 against -0.999 ns), the spread of the repaired logic lost 0.45 ns and was kept, and
the legalised placement read -1.171 ns, 0.28 ns better; the state loop read -0.09 ns against
-0.29 ns.

Runs 41 to 43: the spread on a routed database
----------------------------------------------

Run 41 was the flow of run 40 in run 35's working build, where the change is routed after the
legaliser. Its global route found none of the 2,602 nets that the change touches with a wire left
to remove, where run 35's found all of them, and it was ended in detailed routing. Run 42 is run 40's
trial again, with a count of the routed nets before and after each spread: the spread in the
session that makes the change lost the wires of 3,494 of 78,734 routed nets, more than the change
touches, and the count stopped the stage, as it should on that input.

Commit cc4bdd4 makes both spreads timing-driven (``ECO_TIMING_DRIVEN = 1`` in
``flow/eco.mk``). ``flow/eco/apply.py`` writes its database, ``flow/eco/spread.py`` runs the
spread on that copy in a session of its own with the function's constraints and without
``-skip_io``, and only the places of the cells that it moved come back. The stage stops if a spread
loses a wire, and ``reports/eco_summary.json`` gives the number of timing-driven steps of each
spread (``spread_steps``). Run 43 is that flow in run 35's working build: the first change from its
edits onward, and the second change on it, at 8 threads on 7 cores beside the clean-checkout run 36.
Its ``flow/eco/apply.py`` differs from the commit's in one comment only.

The first change's stages from the edits onward ran again. Each spread took its own session: 955 s
for the change's 2,066 logic cells and 1,090 s for them with the 605 cells that repair added, two
timing-driven steps each, against 38 s and 50 s on run 35; the global route then found all
2,602 touched nets with their wires. Setup repair left the slow corner at -0.646 ns, the spread
of the repaired logic read -0.949 ns and was kept, and the detailed route ended with 0 violations.
One round of antenna repair placed 17 diodes (run 35: 3 rounds, 36 diodes). On the extracted
parasitics of the routed revision the slow corner read -1.335 ns (TNS -269.5 ns), against
-1.672 ns (TNS -460.1 ns) on run 35; the routed fix sized 57 of the change's cells, which took it
to -0.956 ns (TNS -127.0 ns) on the same parasitics, and put a buffer beside 7 cells of the base.
One hold endpoint, ``state_loop.state_0.u_macro/B_DIN[21]``, keeps +0.037 ns, under the fix's
0.04 ns margin.

.. list-table::
   :header-rows: 1

   * - Item
     - First change, run 35
     - First change, run 43
   * - Cells added (logic, flops, repair; the routed fix's buffers) and diodes; moved; removed
     - 2,775 (2,066, 80, 616; 13) and 36; 0; 1,297
     - 2,758 (2,066, 80, 605; 7) and 17; 0; 1,297; 57 of the change's cells sized in the routed fix
   * - Slow setup on the extracted parasitics, before and after the routed fix's sizing
     - -1.672 ns (TNS -460.1 ns), -1.655 ns (TNS -401.0 ns)
     - -1.335 ns (TNS -269.5 ns), -0.956 ns (TNS -127.0 ns)
   * - Setup, func, slow / typical / fast (WNS, TNS, endpoints), sign-off
     - -1.640 ns (TNS -393.7 ns, 726) / +0.991 / +2.092 ns
     - -0.964 ns (TNS -121.6 ns, 354) / +1.207 / +2.219 ns
   * - Setup, shift, slow / typical / fast
     - +22.49 / +25.51 / +27.18 ns
     - +22.45 / +25.49 / +27.16 ns
   * - Hold, func and shift, slow / typical / fast
     - +0.119 / +0.084 / +0.049 ns
     - +0.139 / +0.092 / +0.039 ns
   * - Cell and macro area of the final database (``report_design_area``)
     - 3,333,153 um2
     - 3,332,010 um2
   * - State macros' port B against the 1.0 ns reserve (``make check-loop-eco1``)
     - -0.514 ns
     - -0.096 ns, from ``address_compare.op_p3[19]``
   * - Clock insertion and skew (``make check-clock-eco1``)
     - 2.364 / 1.548 / 1.082 ns, skew 0.550 / 0.374 / 0.273 ns
     - 2.373 / 1.557 / 1.087 ns, skew 0.540 / 0.371 / 0.271 ns
   * - Scan flush, four-state reset, size
     - pass, pass, fail (2,811 with diodes)
     - pass (8 chains of 1,392 to 1,395 flops, 452 on hclk), pass, fail (2,775 with diodes)
   * - Stage times
     - edits 2,439 s (run 32), antennas 1,447 s (run 32), routed fix 1,296 s
     - edits 3,645 s (spreads 955 and 1,090 s, detailed route 1,326 s), antennas 818 s, routed fix
       2,440 s, finish 21 s, views 94 to 129 s a corner

Run 43's sign-off run of the first change, on 3 cores beside run 36, had passed design, size,
structure, frozen, placement, equivalence, crossings, antenna, grid, LVS, electrical, parasitics,
corners, power, exceptions, clocks, constrained and sdc, with slack open, and was in DRC when this
was written; it has no verdict. Its slack line::

   OPEN  slack        35 of 36 items passed, 4527 s
           fail setup/func/slow_1p08V_125C: -0.9643 ns (at least 0), address_compare.op_p3[19]$_DFF_PN0_/Q
           to state_loop.written_1[7]$_DFF_PN0_/D; 354 of 28753 endpoints miss, by 121.6 ns in all

The worst path runs from ``address_compare.op_p3[19]`` through four cells of the base's line
compare, 19 cells of the change (``eco1_cell46`` to ``eco1_cell739``) and their repair buffers, the
last of them a ``mux2_2`` on 163 fF (0.56 ns), into the base's next-state logic at
``place38364``, and on through 16 cells of the base, six of them wire buffers, 8.69 ns in all.
Its pending row quotes run 21, since the working build's patched copy keeps the ``signoff/`` of
its sources.

The second change was built on run 43's first as far as the first spread, which took 1,590 s for
its 136 logic cells, and was ended there to leave memory to run 36's sign-off runs; it has no
figures under this flow.

.. image:: eco1_timing_driven.png

The picture is run 43's first change, drawn by the picture script of ``make eco1-picture``: 2,073
cells named after the change in red (its 2,066 logic cells and the routed fix's 7 buffers), its 80
new flops in black and its 605 repair cells in green, over the macros.
