Changes after freeze rebuilt: new flops, scan links and port buffers
====================================================================

Runs 15 and 16 build the first and the second change again on run 12, with three fixes for misses
of runs 13 and 14 and the record of each revision's figures. ``make signoff`` ran them on a clean
clone of commit 778ac2f with an empty HOME, 8 threads a stage, on 25 December 2026, and rebuilt
run 12 from the RTL first; the base signed off again (SIGNOFF PASS, 28 checks). Release 1.0 stays
at commit ae662ab with runs 13 and 14. The state loop's miss is not touched here (see
:doc:`eco_first_change_trials`). Run 17 then places the first change's gated flops next to their
clock gate, from the working build.

Causes and fixes
----------------

*Unbuffered ports.* On run 13, 129 ports met the change's logic with no buffer. The locator builds
a changed point from database nets of the same function, and an input port's own net has the
fewest loads (only its input buffer), so the new multiplexers of the fill buffer read
``mem_fill_data`` straight from the port. Where every candidate net is a port's own net, new logic
now reads the output of the port's input buffer.

*Clock slew of new flops.* Each new flop was put at the centre of its clock leaf's flops and
legalised together with the change's logic. On run 13 the two new flops of
``replay_queue.data_bank[5]`` landed some 160 um from the centre of their leaf's four flops, and
that leaf, a copy of the bank's clock gate, saw 435 ps of slew. New flops are now legalised first,
alone, where their logic puts them, and each takes the leaf of its clock whose driver is nearest.
Most clock leaves hold 8 flops already, and 75 of the 80 flops of the first change were still over
100 um from a leaf with room; those move to their leaf's flops and are legalised there, before the
logic.

*Hold at scan data pins.* A new flop took over the scan data net of the flop after it, hold
buffers included, and drove that flop's SCD directly. Where the two are on different leaves, the
link lost the hold buffers that the base had given it (-0.20 ns at the slow corner on run 13). A
new flop now joins its chain next to a flop of its own leaf where the balanced chains have one
(37 of 80), reads that flop's output and hands its own to the rest of the link.

The first build with these fixes, from a working build, failed equivalence: 129 registers of
``data_banks.g_bank[1]`` changed function. The walk up the scan link from the following flop had
passed a repeater (``fanout53574``) that also drives the enables of two copies of the bank's read
clock gate, so the new flop's output took over those enables. The walk now stops at the first net
that has any other load, and the new flop reads the link there.

*Record.* ``signoff-run-eco1`` and ``signoff-run-eco2`` now pass ``--record``, in the copy, whose
``runs/signoff.csv`` starts as the checkout's. The rows of runs 15 and 16 are committed in
``runs/signoff.csv``.

Results of runs 15 and 16
-------------------------

Sign-off of each revision, extracted, 5% OCV and 250 ps setup uncertainty (ns; TNS where
negative). Run 13 and 14 are the release 1.0 figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 13
     - Run 15 (first change)
     - Run 14
     - Run 16 (second change)
   * - Verdict
     - FAIL, 24 passed
     - FAIL, 25 passed
     - FAIL, 25 passed
     - FAIL, 25 passed
   * - Failed checks
     - antenna, slack, clocks, electrical, goals, record
     - slack, clocks, electrical, goals
     - slack, clocks, electrical, goals, record
     - slack, clocks, electrical, goals
   * - Setup, func, slow
     - -7.747 (-2,816, 805 endpoints)
     - -7.884 (-2,545, 809)
     - -7.804 (-2,844, 809)
     - -7.897 (-2,557, 813)
   * - Setup, func, typical
     - -1.432 (-31.84, 67)
     - -1.441 (-28.14, 50)
     - -1.468 (-35.01, 86)
     - -1.448 (-28.79, 50)
   * - Hold, slow / typical / fast
     - -0.201 / -0.102 / -0.056
     - -0.006 / met / -0.0015
     - -0.202 / -0.103 / -0.057
     - -0.006 / met / -0.0015
   * - Clock slew at the typical corner (limit 150 ps)
     - 435 ps, 42 pins
     - 239 ps, 16 pins
     - 435 ps, 47 pins
     - 239 ps, 21 pins
   * - Electrical
     - 16 slews (2.753 ns), 129 unbuffered ports
     - 4 slews (2.531 ns against 2.507)
     - 19 slews (2.995 ns), 134 ports
     - 4 slews (2.535 ns)
   * - Antenna nets left
     - 2
     - 0 (71 diodes, 3 rounds)
     - 0 (24 diodes)
     - 0 (11 diodes, 1 round)
   * - Cells added (logic, flops, repair), removed
     - 3,197 (2,268, 80, 849), 1,843
     - 3,249 (2,268, 80, 901), 1,687
     - 331 (146, 20, 165), 55
     - 328 (146, 20, 162), 55

In both revisions equivalence with the patched RTL, frozen, DRC, LVS, IR, bench, coverage,
mutants and gate-level simulation pass. Record reads N/A: each run wrote its figures (16 for each
revision) to the copy's ``runs/signoff.csv``, with nothing there before to compare with. The
project's checks on run 15: scan flush (8 chains of 1,392 to 1,395 flops on clk, 452 on hclk)
and four-state reset pass; the state loop (-7.884 ns), the clock skew at the slow corner (0.617 ns
against 0.6 ns) and the size (3,249 cells and 71 diodes against 300) fail. On run 16: scan (1,393
to 1,396 and 460) and reset pass; the state loop (-7.897 ns), the slow-corner skew (0.606 ns) and
the size (328 cells and 11 diodes) fail.

What is left on runs 15 and 16
------------------------------

Setup misses are the state loop's, as before. The rest has two causes, read from the reports.

*Gated flops far from their gate.* 42 of the first change's 80 flops hang on copies of a clock gate
(the replay queue's ``data_gate`` and the response queue's entry gates). The copies are
``sg13g2_slgcp_1``, the kit's only size, and most drive a single flop. The legaliser found no room
near them, so the new flops landed up to 137 um away: ``replay_queue.data_bank[6].stored_op[8]``
sits 118 um from ``data_gate.u_gate_copy45``, whose leaf then carries 58 fF and 373 ps of slew at
the slow corner (239 ps at the typical corner on ``data_bank[0]``). The copy's own flop,
``stored_data[61]``, is clocked 0.16 ns later than before, which is the 6 ps hold miss at its SCD:

.. code-block:: text

   completion.stage_p7[51]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)          2.156 v
   replay_queue.data_bank[6].stored_data[61]$_DFF_P_/SCD            2.157 v   arrival
   replay_queue.data_bank[6].data_gate.u_gate_copy45/GCLK  58.3 fF  0.373 slew  2.417 ^
   library hold time -0.148, required 2.163, slack -0.006 (VIOLATED)

*A diode on a net at its limit.* The 4 slews are one net, driven by the base cell ``_118447_``
through ``wire49090`` to ``load_slew55006`` and ``eco_diode_13``. Repair met the limit on
placement parasitics; the diode that antenna repair put on the net afterwards, and the routed
wire, took it 23 ps over (2.531 ns against 2.507 ns).

*Second change, hclk.* Every leaf of hclk already holds 8 flops, so the 4 new
``registers.snapshot_refused`` flops hang on ``clkbuf_4_1__f_hclk``, a net inside the tree, and
stay where their logic put them, 790 to 970 um from that buffer. Hold and slew still pass there,
but this is not a tree that a chip team would take. The claim that every leaf was full was wrong:
three leaves of hclk hold 3 or 4 flops and a load cell of the tree builder, which
``flow/eco/apply.py`` did not count as leaves then (:doc:`eco_state_loop_cuts`).

Run 17: gated flops next to their gate
--------------------------------------

A shorter reach alone did not do it: with gated flops moved to their leaf from 20 um instead of
100, a trial still had them up to 136.6 um from their gate, since the legaliser puts a moved flop
where the rows have room. ``apply.py`` now keeps a map of each row's free sites. A flop on a clock
gate's leaf takes the copy of its gate that has a free place within 20 um, the one nearest its
logic among those, and goes to that free place; the legaliser then checks it with every other cell
locked. On run 12's database, ``make eco1-trial`` with this code (3 threads) put all 42 gated flops
next to a copy, at most 53.9 um from it:

.. list-table::
   :header-rows: 1

   * - Estimate on placement parasitics (ns)
     - Slow hold after repair
     - Fast hold after repair
     - Slow setup, legalised
     - State loop, legalised
     - Cells that repair added
   * - Run 15 (hold from its apply stage, the rest from trial ``one``)
     - +0.052
     - -0.000
     - -5.675
     - -5.47
     - 901
   * - Gated flops next to their gate (trial ``reach``)
     - +0.224
     - +0.068
     - -5.661
     - -5.44
     - 894

``make eco1-views`` and ``make signoff-eco1`` then built and signed off the first change with
this code as run 17, at commit 69eae5d, from the working build (8 threads a stage; run 12's
databases copied from the clean clone above, whose stages the keys kept).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 15
     - Run 17
   * - Verdict
     - FAIL, 25 passed; slack, clocks, electrical, goals
     - FAIL, 25 passed; antenna, slack, electrical, goals
   * - Setup, func, slow / typical (ns)
     - -7.884 / -1.441
     - -7.569 (TNS -2,516, 811 endpoints) / -1.259 (TNS -20.52, 47)
   * - Hold, slow / typical / fast (ns)
     - -0.006 / +0.004 / -0.002
     - +0.125 / +0.088 / +0.051
   * - Clock slew at the typical corner
     - 239 ps on 16 pins
     - passes
   * - Clock insertion and skew, slow (``make check-clock-eco1``)
     - 2.434 ns, skew 0.617 ns: fails
     - 2.354 ns, skew 0.538 ns: passes
   * - Electrical
     - 4 slews, 2.531 ns
     - 4 slews on the same net, 3.028 ns
   * - Antenna
     - 0 left (71 diodes)
     - 2 nets left (57 diodes, 3 rounds)
   * - Cells added (logic, flops, repair)
     - 3,249 (2,268, 80, 901)
     - 3,242 (2,268, 80, 894)

The picture of run 17 is drawn by ``make eco1-picture`` (``flow/eco_picture.py``) and kept under
its own name: the change's logic red, its new flops black and the repair cells green. The gated
flops now sit among the replay and response queues' own flops, across the core's centre.

.. image:: eco1_gated_flops.png
   :width: 600

Equivalence, frozen, DRC (0), LVS, IR, bench, coverage, mutants, gate-level simulation, scan
flush and four-state reset pass on run 17. Two misses came back where the change's nets were
routed anew. Antenna repair left ``net54724`` on Metal3 at ``state_loop.state_0.u_macro/B_DIN[10]``
(ratio 433.43) and ``net54715`` on Metal4 at ``B_DIN[9]`` (201.50), both against 200, as run 13
did at two other pins of port B. The slew net is the one of run 15: the base cell ``_118447_``
(``sg13g2_o21ai_1``) drives it over 227 um to the repair buffer ``load_slew55020`` and the diode
``eco_diode_12``, and its route is longer this time:

.. code-block:: text

   load_slew55020/A   2.507400   3.027730   -0.520330 (VIOLATED)
   eco_diode_12/A     2.507400   3.027728   -0.520328 (VIOLATED)
   wire49090/A        2.507400   3.024611   -0.517211 (VIOLATED)

Repair keeps the base cell's size and judges the net on placement parasitics before the diode.
A repair of the routed revision after its antennas would catch both; it is not written yet.
Run times: locate 353 s, edits with repair and route 938 s, antennas 1,298 s, finish 16 s, views
68 to 74 s a corner, sign-off 2,492 s of DRC.

What was not run
----------------

- No second change was built on run 17. Run 16 stands for the second change, built on run 15.
- Run 17 is from the working build, not a clean checkout. Its source stage ran again, since the
  copy's folder differs from the clone's, and so did locate; their outputs gave the same edit
  counts as run 15.
- The hand-off of runs 15 to 17 (``make handoff-eco1``, ``make handoff-eco2``) was not built.
- The record check read N/A on all three runs, since ``runs/signoff.csv`` had no row for a
  revision before them. Run 17's rows (first change) and run 16's (second) are now committed; a
  second change built on run 17's flow will differ from run 16 by more than the check's 2% in
  setup slack, so its record may fail until its rows are renewed.
