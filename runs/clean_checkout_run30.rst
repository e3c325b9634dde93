Run 30: make signoff from a clean checkout of commit 10af505
=============================================================

Run 30 is ``make signoff`` on a clean clone of commit 10af505, with an empty HOME and 8 threads
a stage, on the machine's 15 cores. It rebuilt the base from the RTL, built the first change on
the routed base and the second on the first, signed off each level and ran the project's checks
on each. It took 4 h 16 min (15,385 s), with a largest resident set of 10.7 GB. Commit 10af505
carries commit c02c22c, which routes the second change's nets that run beside clock wires again,
at twice the spacing, in a session of their own. Run 29, at commit ee8c90d, did that second route
in the session of the first, where it had no effect, and failed the clock slew check.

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
       +1.787 ns, scan flush (8 chains of 1,383 on clk, 452 on hclk), four-state reset and size
       (46.12% at the floorplan, 69,552 cells as placed) pass
   * - First change (rebuilds run 21)
     - SIGNOFF OPEN, not signed off: 27 passed; open: slack, goals (under their rows)
     - clock insertion 2.357 / 1.547 / 1.080 ns and skew 0.544 / 0.374 / 0.273 ns, scan flush
       (8 chains of 1,392 to 1,395 on clk, 452 on hclk) and four-state reset pass; state loop
       -1.329 ns and size (2,612 cells and 38 diodes against 300) fail
   * - Second change (rebuilds run 28)
     - SIGNOFF OPEN, not signed off: 28 passed, clocks among them; open: slack (under its row)
     - clock insertion 2.357 / 1.546 / 1.080 ns and skew 0.544 / 0.373 / 0.273 ns, scan flush
       (8 chains of 1,393 to 1,395 on clk, 460 on hclk), four-state reset and size (232 cells and 9
       diodes, 241 against 300) pass; state loop -1.348 ns fails

``make signoff`` ends with exit status 2, as in run 29, since the first change's size and state
loop checks and the second change's state loop check fail. The base's figures equal run 12's,
the first change's equal run 21's, and the second change's equal run 28's, to the last digit
printed: the flow repeats at a fixed thread count. Run 28 built the second change on run 21's
database in a working build, and its sign-off was ended by the out-of-memory killer during DRC;
run 30 gives that revision its first complete sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - First change
     - Second change
   * - Setup, func, slow / typical / fast (WNS, TNS)
     - +0.115 / +1.725 / +2.498 ns
     - -2.531 ns (TNS -888.2 ns, 1,122) / +1.123 / +2.170 ns
     - -2.545 ns (TNS -906.9 ns, 1,128) / +1.123 / +2.170 ns
   * - Setup, shift, slow / typical / fast
     - +22.64 / +25.60 / +27.23 ns
     - +22.47 / +25.50 / +27.17 ns
     - +22.51 / +25.51 / +27.15 ns
   * - Hold, func and shift, slow / typical / fast
     - +0.124 / +0.080 / +0.023 ns
     - +0.120 / +0.085 / +0.048 ns
     - +0.120 / +0.085 / +0.050 ns
   * - Cells added (logic, new flops, repair), moved, removed
     -
     - 2,612 (1,958, 80, 574) and 38 diodes; 0; 1,283
     - 232 (151, 20, 61) and 9 diodes; 0; 59
   * - Equivalence with the patched RTL
     -
     - passes
     - passes
   * - DRC, LVS
     - 0, passes
     - 0, passes
     - 0, passes
   * - Cell and macro area of the final database (``report_design_area``)
     - 3,304,478 um2
     - 3,328,774 um2
     - 3,332,646 um2

The worst path of both changes ends at ``address_compare.writeback_line[50]``, from the bypass
register of a state macro through the base's owner select, 800 um of wire and the change's owner
compare; ``runs/eco_first_change_trials.rst`` has it cut. The sign-off line of the second change::

   OPEN  slack        35 of 36 items passed, 537 s
           fail setup/func/slow_1p08V_125C: -2.5448 ns (at least 0), state_loop.bypass_2$_DFF_PN0_/Q
           to address_compare.writeback_line[50]$_DFFE_PP_/D; 1128 of 28793 endpoints miss,
           by 906.9 ns in all
   PASS  clocks       16 of 16 items passed, 1023 s

The layout pictures that ``flow/eco_picture.py`` draws from run 30's build are the same files,
byte for byte, as ``runs/eco1_state_loop_cuts.png`` (run 21's first change) and
``runs/eco2_run26.png`` (the second change of run 26, whose cells lie where run 28's and run
30's do).

Run times
---------

Base: synth 46 s, floorplan 4, pins 1, grid 6, place 115, scan 47, repair 465, detail 54, cts
137, groute 865, route 2,871, fix 1,043, finish 17, views 65 to 73 s a corner. First change:
synth 59 s, locate 412, edits 1,177, antennas 1,010 (2 rounds), fix 140, finish 15, views 75 to
84 s. Second change: synth 52 s, locate 168, edits 1,881 (the route and the spacing session),
antennas 532 (1 round), fix 157, finish 18, views 70 to 84 s. A trial of the first change
(``make eco1-trial`` on cores 8 to 11) ran during the base's first stages; the base's global
route took 865 s against 715 s in run 29. The sign-offs
overlapped the next level's build, as in run 29: DRC took 3,318 s for the first change, 3,016 s
for the second and 2,811 s for the base.

After the run, ``make handoff``, ``make handoff-eco1`` and ``make handoff-eco2`` ran at once in
the same build and wrote the hand-off views of the three levels (GDS, netlist, LEF, SPEF and
Liberty for each corner, the standalone SDC of each mode and the pin table), in 8 stages each:
406, 417 and 423 s.
