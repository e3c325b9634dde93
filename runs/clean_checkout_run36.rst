Run 36: make signoff from a clean checkout of commit 4eab76b
=============================================================

Run 36 is ``make signoff`` on a clean clone of commit 4eab76b, with an empty HOME and 8 threads
a stage, on the machine's 15 cores. It rebuilt the base from the RTL, built the first change on
the routed base and the second on the first, signed off each level and ran the project's checks
on each. It had run for more than 5 h 30 min when this was written. The machine was replaced before
the next session, so the run's end, its exit status, its largest resident set and the second
change's verdict were never seen. Commit 4eab76b carries the
sizing of the change's own cells on the extracted parasitics in the routed fix (commit c8d5c00),
which run 35 built in a working build. The trials of runs 37 to 40 and the working build of runs 41
to 43 ran beside it; none of run 36's processes was ended by the out-of-memory killer.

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
   * - First change (rebuilds run 35)
     - SIGNOFF OPEN, not signed off: 27 passed; open: slack, goals (under their rows)
     - clock insertion 2.364 / 1.548 / 1.082 ns and skew 0.550 / 0.374 / 0.273 ns, scan flush
       (8 chains of 1,392 to 1,395 on clk, 452 on hclk) and four-state reset pass; state loop
       -0.514 ns and size (2,775 cells and 36 diodes, 2,811 against 300) fail
   * - Second change (rebuilds run 35's second change)
     - no verdict yet: its sign-off run had passed 26 checks, with slack open under its row, and was in DRC when this was written
     - not yet run; they follow the sign-off run

``make signoff`` had not ended when this was written, so no release is declared on it and
release 1.1 stands. Every figure that it had given equals run 12's for the base and run 35's for
both changes, to the last digit printed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - First change
     - Second change
   * - Setup, func, slow / typical / fast (WNS, TNS)
     - +0.115 / +1.725 / +2.498 ns
     - -1.640 ns (TNS -393.7 ns, 726) / +0.991 / +2.092 ns
     - -1.683 ns (TNS -426.1 ns, 742) / +0.989 / +2.091 ns
   * - Setup, shift, slow / typical / fast
     - +22.64 / +25.60 / +27.23 ns
     - +22.49 / +25.51 / +27.18 ns
     - +22.26 / +25.35 / +27.10 ns
   * - Hold, func and shift, slow / typical / fast
     - +0.124 / +0.080 / +0.023 ns
     - +0.119 / +0.084 / +0.049 ns
     - +0.120 / +0.085 / +0.049 ns
   * - Cells added (logic, new flops, repair; the routed fix's buffers), moved, removed
     -
     - 2,775 (2,066, 80, 616; 13) and 36 diodes; 0; 1,297
     - 215 (136, 20, 55; 4) and 8 diodes; 0; 55
   * - Equivalence with the patched RTL
     -
     - passes
     - passes
   * - DRC, LVS
     - 0, passes
     - 0, passes
     - DRC running, LVS passes

The worst path of the first change runs from ``state_loop.read_state_1[4]`` to
``address_compare.writeback_line[11]``, as on run 35. The sign-off line of the first change::

   OPEN  slack        35 of 36 items passed, 338 s
           fail setup/func/slow_1p08V_125C: -1.6399 ns (at least 0), state_loop.read_state_1[4]$_DFF_P_/Q
           to address_compare.writeback_line[11]$_DFFE_PP_/D; 726 of 28753 endpoints miss, by 393.7 ns in all

Run times
---------

Base: synth 65 s, floorplan 5, pins 2, grid 10, place 147, scan 62, repair 498, detail 59, cts
137, groute 782, route 3,425, fix 1,101, finish 18, views 83 to 85 s a corner. First change:
synth 66 s, locate 472, edits 1,768, antennas 1,799, fix 1,470, finish 17, views 87 to 95 s. Second
change: synth 62 s, locate 160, edits 2,203, antennas 611, fix 752, finish 18, views 75 to 85 s.
DRC took 3,320 s for the base, 3,719 s for the first change; the second change's DRC had run for over 55 min when this was written. The stages ran beside the
trials and the working build of runs 37 to 43, which is why the base's route took 3,425 s against
2,708 s in run 33.

``make handoff``, ``make handoff-eco1`` and ``make handoff-eco2`` ran in the same build while
the sign-off runs of the changes were still going, each once its level was built, and wrote the
hand-off views of the three levels (GDS, netlist, LEF, SPEF and Liberty for each corner, the
standalone SDC of each mode and the pin table), in 8 stages each: 519, 576 and 530 s.
