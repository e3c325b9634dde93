Run 29: make signoff from a clean checkout of commit ee8c90d
=============================================================

Run 29 is ``make signoff`` on a clean clone of commit ee8c90d, with an empty HOME and 8 threads
a stage, on the machine's 15 cores. It rebuilt the base from the RTL, built the first change on
the routed base and the second on the first, signed off each level and ran the project's checks
on each. It took 4 h 5 min (14,680 s). Commit ee8c90d carries every fix of runs 20 to 27 and the first
try of the spacing rule beside clock wires, whose second route run 28 showed to be without
effect in the session that routed the change (commit c02c22c moves it into a session of its own).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Project's checks
   * - Base (rebuilds run 12)
     - SIGNOFF PASS: 28 passed, ``signoff/pending`` empty
     - clock insertion 2.361 / 1.549 / 1.082 ns and skew 0.543 / 0.373 / 0.272 ns, state loop
       +1.787 ns, scan flush, four-state reset and size pass
   * - First change (rebuilds run 21)
     - SIGNOFF OPEN, not signed off: 27 passed; open: slack, goals (under their rows)
     - clock insertion 2.357 / 1.547 / 1.080 ns and skew 0.544 / 0.374 / 0.273 ns, scan flush
       (8 chains of 1,392 to 1,395 on clk, 452 on hclk) and four-state reset pass; state loop
       -1.329 ns and size (2,612 cells and 38 diodes against 300) fail
   * - Second change
     - SIGNOFF FAIL, not signed off: 27 passed; failed: clocks (163.96 ps at ``ahb_hrdata[17]``
       CLK at the typical corner, below); open: slack (under its row)
     - clock insertion 2.356 / 1.546 / 1.080 ns and skew 0.539 / 0.370 / 0.271 ns, scan flush
       (8 chains of 1,393 to 1,395 on clk, 460 on hclk), four-state reset and size (232 cells and 4
       diodes, 236 against 300) pass; state loop -1.342 ns fails

The base's figures equal run 12's, and the first change's equal run 21's, to the last digit
printed: the flow repeats at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - First change
     - Second change
   * - Setup, func, slow / typical / fast (WNS, TNS)
     - +0.115 / +1.725 / +2.498 ns
     - -2.531 ns (TNS -888.2 ns, 1,122) / +1.123 / +2.170 ns
     - -2.554 ns (TNS -910.0 ns, 1,130) / +1.122 / +2.170 ns
   * - Setup, shift, slow / typical / fast
     - +22.64 / +25.60 / +27.23 ns
     - +22.47 / +25.50 / +27.17 ns
     - +22.27 / +25.37 / +27.09 ns
   * - Hold, slow / typical / fast
     - +0.124 / +0.080 / +0.023 ns
     - +0.120 / +0.085 / +0.048 ns
     - +0.120 / +0.085 / +0.050 ns
   * - Cells added (logic, new flops, repair), moved, removed
     -
     - 2,612 (1,958, 80, 574) and 38 diodes; 0; 1,283
     - 232 (151, 20, 61) and 4 diodes; 0; 59
   * - Equivalence with the patched RTL
     -
     - passes
     - passes
   * - DRC, LVS
     - 0, passes
     - 0, passes
     - 0, passes

The second change's clock miss
------------------------------

The second change ran the spacing of commit ee8c90d: 145 touched nets got the rule before a
second detailed route in the session that had routed the change, and the router laid them again
beside the clock wires (2,718 um before, 2,766 um after), as if it kept the rules that it read at
its first call. Without an effective rule the change is routed much as on run 27, which had no rule, and
``ahb_hrdata[17]`` CLK reads 163.96 ps at the typical corner against 150 ps (159.43 ps on run 27):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 859 s
           fail slew/func/typ_1p20V_25C: 163.96 ps (at most 150), ahb_hrdata[17]$_DFF_PN0_/CLK; 1 of 11616 pins over

Run 28, with commit c02c22c, routes those nets again in a session of their own and passes clocks.

Run times
---------

Base: synth 65 s, floorplan 4, pins 2, grid 9, place 131, scan 48, repair 445, detail 46, cts
126, groute 715, route 2,844, fix 1,133, finish 18, views 64 to 73 s a corner. The base's sign-off
(DRC 3,299 s) overlapped the first change's build. First change: synth 57 s, locate 366, edits
1,313, antennas 1,077 (2 rounds), fix 164, finish 20, views 69 to 76 s. Second change: synth 54
s, locate 163, edits 1,467, antennas 462 (1 round), fix 154, finish 18. The first change's
sign-off overlapped the second change's build, and the second change's sign-off came last.

After the run, ``make handoff``, ``make handoff-eco1`` and ``make handoff-eco2`` in the same
build wrote the hand-off views of the three levels (GDS, netlist, LEF, SPEF and Liberty for each
corner, the standalone SDC of each mode and the pin table), in 8 stages of 386, 435 and 412 s.
