Run 33: make signoff from a clean checkout of commit 000f3ea
=============================================================

Run 33 is ``make signoff`` on a clean clone of commit 000f3ea, with an empty HOME and 8 threads
a stage, on the machine's 15 cores. It rebuilt the base from the RTL, built the first change on
the routed base and the second on the first, signed off each level and ran the project's checks
on each. It took 4 h 55 min (17,682 s), with a largest resident set of 10.2 GB. Commit 000f3ea carries the
owner compares ahead of the state select and the removal of strings of repair buffers (commit
c2586d2), and the routed fix's diodes by hand (commit d28daae), which runs 31 and 32 built in
working builds. Working builds of runs 34 and 35 ran beside it, and four of run 35's sign-off
runs were ended by the out-of-memory killer; none of run 33's processes was.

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
   * - First change (rebuilds run 32)
     - SIGNOFF OPEN, not signed off: 27 passed; open: slack, goals (under their rows)
     - clock insertion 2.364 / 1.548 / 1.082 ns and skew 0.550 / 0.374 / 0.273 ns, scan flush
       (8 chains of 1,392 to 1,395 on clk, 452 on hclk) and four-state reset pass; state loop
       -0.712 ns and size (2,762 cells and 36 diodes, 2,798 against 300) fail
   * - Second change (rebuilds run 32's second change)
     - SIGNOFF OPEN, not signed off: 28 passed, clocks and goals among them; open: slack (under its row)
     - clock insertion 2.364 / 1.549 / 1.082 ns and skew 0.547 / 0.372 / 0.272 ns, scan flush
       (8 chains of 1,393 to 1,395 on clk, 460 on hclk), four-state reset and size (212 cells and 13
       diodes, 225 against 300) pass; state loop -0.857 ns fails

``make signoff`` ends with exit status 2, as in runs 29 and 30, since the first change's size and
state loop checks and the second change's state loop check fail. The base's figures equal run
12's, and both changes' equal run 32's, to the last digit printed: the flow repeats at a fixed
thread count. Release 1.0's changes (run 30) read -2.531 and -2.545 ns at the slow corner and
-1.329 and -1.348 ns at the state macros' port B.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - First change
     - Second change
   * - Setup, func, slow / typical / fast (WNS, TNS)
     - +0.115 / +1.725 / +2.498 ns
     - -1.672 ns (TNS -460.0 ns, 785) / +1.005 / +2.101 ns
     - -1.895 ns (TNS -580.0 ns, 801) / +1.003 / +2.100 ns
   * - Setup, shift, slow / typical / fast
     - +22.64 / +25.60 / +27.23 ns
     - +22.49 / +25.51 / +27.18 ns
     - +22.51 / +25.52 / +27.16 ns
   * - Hold, func and shift, slow / typical / fast
     - +0.124 / +0.080 / +0.023 ns
     - +0.118 / +0.084 / +0.049 ns
     - +0.120 / +0.085 / +0.047 ns
   * - Cells added (logic, new flops, repair), moved, removed
     -
     - 2,762 (2,066, 80, 616) and 36 diodes; 0; 1,297
     - 212 (136, 20, 56) and 13 diodes; 0; 55
   * - Equivalence with the patched RTL
     -
     - passes
     - passes
   * - DRC, LVS
     - 0, passes
     - 0, passes
     - 0, passes

The worst path of the first change ends at ``state_loop.written_1[7]``, through the base's
state select and decode and the change's logic behind it, as on run 32; that of the second
change runs from ``address_compare.op_p3[18]`` to ``address_compare.writeback_line[11]``. The
sign-off line of the second change::

   OPEN  slack        35 of 36 items passed, 339 s
           fail setup/func/slow_1p08V_125C: -1.8952 ns (at least 0), address_compare.op_p3[18]$_DFF_PN0_/Q
           to address_compare.writeback_line[11]$_DFFE_PP_/D; 801 of 28793 endpoints miss, by 580 ns in all
   PASS  clocks       16 of 16 items passed, 927 s

Run times
---------

Base: synth 57 s, floorplan 4, pins 2, grid 7, place 137, scan 50, repair 501, detail 54, cts
160, groute 761, route 2,708, fix 927, finish 15, views 66 to 74 s a corner. First change:
synth 58 s, locate 431, edits 2,439, antennas 1,447 (3 rounds, one net left, which the routed fix
gave a diode by hand), fix 749, finish 17, views 85 to 116 s. Second change: synth 92 s, locate
322, edits 2,136 (the route and the spacing session), antennas 546 (1 round), fix 161, finish 17,
views 67 to 78 s. DRC took 3,416 s for the base, 3,495 s for the first change and 2,839 s for the
second. The stages of the changes and the sign-offs ran beside the working builds of runs 34 and
35, which is why they took longer than in run 30 (4 h 16 min).

After the run, ``make handoff``, ``make handoff-eco1`` and ``make handoff-eco2`` ran at once in
the same build and wrote the hand-off views of the three levels (GDS, netlist, LEF, SPEF and
Liberty for each corner, the standalone SDC of each mode and the pin table), in 8 stages each:
433, 446 and 448 s, beside the sign-off runs of run 35.
