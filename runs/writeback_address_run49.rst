Runs 49 and 50: the writeback address off the allocation enable
===============================================================

On run 46's base the first change after freeze read -1.171 ns at the slow corner (run 47), where
run 43, on run 32's base before the five mends, had read -0.964 ns. Run 47's worst paths end at
the writeback buffer's address registers, which synthesis names ``address_compare.writeback_line``
after the net that they drive, and which the locator rebuilds whole from the change's synthesis,
because the uncached WRITE changes their enable; run 43's ended in ``state_loop.written_1``. This
record finds what makes the difference, and gives the layout that mends it: run 49, the first
change on run 46's base, and run 50, the second change on run 49. Both are working builds with
``ECO_BUILD`` in a cache folder and ``ECO_CPUS=7-14``, at 8 threads a stage. The base is run 46's
database, signed off again at commit 417a25e in the same build.

What makes the difference
-------------------------

The flow of the changes is the same as on run 43, but for the routed fix's sizing, which keeps
the sizes of the start (commit 3947be3). The netlists of synthesis alone were timed at the slow
corner with no wires (``scripts/synth_timing.tcl``, OpenSTA on the Liberty views and the function's
constraints), for the worst path into each group of registers:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Writeback address registers
     - ``state_loop.written_1``
     - State macros' port B
   * - Run 43's RTL (commit cc4bdd4) with the first change
     - +1.274 ns, 108 path points
     - +0.873 ns
     - +1.755 ns
   * - The mended RTL (commit e7b2adf) with the first change
     - +0.765 ns, 122 path points
     - +0.858 ns
     - +1.744 ns
   * - Run 43's RTL, base alone
     - +0.595 ns
     - +0.617 ns
     - +1.589 ns
   * - The mended RTL, base alone
     - +0.863 ns
     - +0.617 ns
     - +1.644 ns

So the first change's synthesis of the rebuilt cone came out 0.51 ns slower on the mended RTL,
while the base's synthesis of the same registers came out faster. The mends put no logic on that
path. With one mend at a time taken back from the mended RTL with the first change, the same
cone read +0.990 ns (the AHB-Lite slave's, in the hclk domain), +0.810 ns (the victim line of the
error log), +0.755 ns (the U holder's own read), +0.708 ns (the stray fill beat) and -0.127 ns
(the drain wake): ABC maps the flat design anew at any edit, and the depth of a cone that the
locator copies whole follows it. The ABC script's ``map`` has no delay target, and giving it one
(3,500 to 7,500 ps) changed no gate; mapping without area recovery read -0.249 ns with 1.7 times
the cells. The trial of run 47's edit list on run 46's base (``make eco1-trial``) gave run 47's
figures to the last digit, so the base's placement adds nothing that the list does not explain:

.. code-block:: text

   estimated slack after repair: slow_setup -1.193 ns
   estimated slack of the spread placement: slow_setup -1.514 ns
   legalised placement -1.589 ns, state macros' port B -0.40 ns

The path is the allocation enable of the writeback buffer. It leaves ``address_compare.op_p3``
at the partition bits, runs through the change's owner compares, the own ways, the victim choice
and the miss resources to ``decision.allocate_writeback``, and fans out over the 31 address bits
of the entry at the allocation pointer.

The mend
--------

Commit 417a25e changes the first change's patch only. The address register of the entry at the
allocation pointer follows ``allocate_address`` while that entry is free, or leaves at this edge,
which only a full buffer's head does. An entry's address is read only while it is valid, by the
address compares and for ``mem_wb_addr``, so it holds the allocated line from the allocating edge
on, as before, and ``allocate_valid`` reaches none of its 31 bits. The partition register keeps its
enable. The first change's bench passes 16 of 16 on it, in a run of its own before the layout and
in run 49's sign-off.

Without wires, the rebuilt address registers read +1.170 ns (120 path points). The flat mapping
moved again elsewhere (``state_loop.written_1`` +0.005 ns, port B +0.948 ns), but those registers
are not rebuilt whole: the locator cuts the base's next-state logic at the change's signals. The
trial of the new edit list on run 46's base:

.. list-table::
   :header-rows: 1

   * - Estimate at placement, slow corner
     - Run 47's edit list
     - Commit 417a25e
   * - After setup repair
     - -1.193 ns
     - -0.373 ns
   * - Spread of the repaired logic
     - -1.514 ns, kept
     - -1.017 ns, undone (0.644 ns lost; -0.819 ns with the repair's places)
   * - Legalised placement
     - -1.589 ns
     - -0.817 ns
   * - State macros' port B
     - -0.40 ns
     - +0.29 ns
   * - Cells added (logic, flops, repair)
     - 2,715 (2,002, 80, 633)
     - 2,704 (1,968, 80, 656)

Run 49: the first change
------------------------

Run 49 built the first change with commit 417a25e's patch: locate 315 s, edits 1,898 s, two rounds
of antenna repair with 63 diodes placed by hand after ``repair_antennas`` stopped in
``setDiodeLoc`` (830 s), routed fix 594 s, finish 15 s. The routed fix first read -0.992 ns (TNS
-194.2 ns) on the extracted parasitics and sized 118 of the change's cells to -0.931 ns. A sign-off
of that database read -0.911 ns, and ``make check-loop-eco1`` -0.038 ns, against run 47's
+0.068 ns. Both worst paths leave ``address_compare.op_p3[18]`` through the same cell, an
``xnor2_1`` of the owner compare, which has no larger size in the kit:

.. code-block:: text

     8  201.1557  0.0926  0.1670   2.6669 ^ eco1_cell1836/X (sg13g2_buf_16)
     1   78.7377  1.0288  0.9433   3.6102 ^ eco1_cell37/Y (sg13g2_xnor2_1)
     1   12.3134  0.1842  0.4773   4.0875 ^ eco1_cell38/Y (sg13g2_nor2b_2)

Commit 7b7890a lets the routed fix put a buffer beside such a cell of the change over 0.9 ns of
slew on a failing path, as it did for drive-1 cells of the start over 0.5 ns. At 0.5 ns eight
cells took one and the change reached 2,740 cells; at 0.9 ns only the ``xnor2_1``, 35.9 um from
its buffer. Run 49 is that database: the fix stage again on the same antenna output.

The routed fix sized the same 118 cells and buffered 26 nets, 25 of them at drive-1 cells of the
start (run 47: 19 cells added by the fix):

.. code-block:: text

   func slow: 118 cells of the change sized up, setup -0.992 ns (TNS -194.2) before, -0.931 ns (TNS -103.2) after
   net: eco1_net113 1.029 ns at 1 loads, driven by eco1_cell37/Y, eco1_fix_net_2556050 35.9 um from it
   FAIL: 2733 cells (29 of them by the routed repair) and 63 diodes added, 0 moved, 2796 against the limit of 300

It added 2,704 cells (1,968 logic, 80 flops, 656 repair) and the routed fix's 29, moved none and
removed 1,270. Its sign-off run (``--record``, in the patched copy) gave SIGNOFF OPEN, with 27
checks passed and only the two rows of ``signoff/pending`` open:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 127 s
         fail setup/func/slow_1p08V_125C: -0.73877 ns (at least 0), address_compare.op_p3[19]$_DFF_PN0_/Q to
         address_compare.writeback_valid[1]$_DFFE_PN0P_/D; 243 of 28782 endpoints miss, by 64.9 ns in all
   PASS  drc          3 of 3 items passed, 4053 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN ucluelet_llc_eco1 (not signed off): 27 passed; open: slack, goals

Setup is +1.382 ns at the typical corner and +2.282 ns at the fast one, shift +22.63 / +25.57 /
+27.17 ns, and hold +0.176 / +0.095 / +0.035 ns. DRC (0), LVS, equivalence, frozen, crossings,
clocks, bench (16 of 16), mutants, IR (0.105% on VSS and on VDD) and the electrical limits pass,
and power on the workload is 125.0 mW. The worst path now ends at a writeback entry's valid flag,
which takes ``allocate_valid`` by its function; the address registers read -0.459 ns. Worst
endpoints by group at the slow corner, on the sign-off's parasitics:

.. code-block:: text

   run 47                                         run 49
   -1.171  62 address_compare.writeback_line[]    -0.739   2 address_compare.writeback_valid[]
   -0.933   4 writeback_buffer.entry_partition[]  -0.687   2 writeback_buffer.beat1_written[]
   -0.854   2 writeback_buffer.beat0_written[]    -0.678   8 writeback_quota_unit.count[]
   -0.832   2 writeback_buffer.beat1_written[]    -0.677   2 writeback_buffer.beat0_written[]
   -0.828   2 address_compare.writeback_valid[]   -0.593   4 writeback_buffer.entry_partition[]
   -0.774   4 snoop_queue.sealed[]                -0.577   2 completion.snoop_allocate_id[]
   -0.579  40 state_loop.written_1[]              -0.524  39 state_loop.written_1[]
                                                  -0.459  62 address_compare.writeback_line[]

The path runs from ``address_compare.op_p3[19]`` through two cells of the base and some 24 cells
of the change, with 12 buffers, 7.9 ns from the register's Q:

.. code-block:: text

     4   55.0440  0.2863  0.2983   3.0372 v _091175_/Y (sg13g2_inv_1)
     2   21.5781  0.3335  0.3821   3.4194 ^ _091177_/Y (sg13g2_nor2_1)
     5   51.9789  0.1753  0.3571   3.7765 ^ eco1_cell1810/X (sg13g2_buf_2)
     ...
     1   19.3000  0.3431  0.1852  10.2191 ^ eco1_cell969/Y (sg13g2_o21ai_1)
                                 -0.7388   slack (VIOLATED)

Of the project's checks, clock insertion and skew (2.352 ns and 0.538 ns at the slow corner), scan
flush (8 chains of 1,394 to 1,397 flops on clk, 454 on hclk) and four-state reset pass. The state
loop's reserve and the cell count fail under their rows:

.. code-block:: text

   state loop: 63 timed pins of 372 on port B, worst setup slack 0.135 ns
   worst path: address_compare.op_p3[19]$_DFF_PN0_/Q to state_loop.state_1.u_macro/B_DIN[7]
   pins under the 1.00 ns margin: 40

Against run 47 the change has one cell fewer and 23 diodes more (2,796 against 2,774 with the
diodes), the state loop 0.067 ns more and setup 0.432 ns more.

Run 50: the second change
-------------------------

The second change was built on run 49 while run 49 signed off: locate 120 s, edits 2,797 s, one
round of antenna repair with 8 diodes (440 s), routed fix 596 s, finish 14 s.

.. code-block:: text

   estimated slack after repair: slow_setup -0.848 ns, slow_hold +0.251 ns
   estimated slack of the spread placement: slow_setup -0.848 ns, slow_hold +0.251 ns
   func slow: 0 cells of the change sized up, setup -0.722 ns (TNS -67.5) before, -0.722 ns (TNS -67.5) after
   PASS: 241 cells (3 of them by the routed repair) and 8 diodes added, 0 moved, 249 against the limit of 300

It added 238 cells (147 logic, 20 flops, 71 repair) and the routed fix's 3, moved none and removed
51. Its sign-off run gave SIGNOFF OPEN, with 28 checks passed and only slack open under its row:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 118 s
         fail setup/func/slow_1p08V_125C: -0.6831 ns (at least 0), address_compare.op_p3[19]$_DFF_PN0_/Q to
         address_compare.writeback_valid[1]$_DFFE_PN0P_/D; 247 of 28822 endpoints miss, by 61.97 ns in all
   PASS  drc          3 of 3 items passed, 3858 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN ucluelet_llc_eco2 (not signed off): 28 passed; open: slack

The worst path is the first change's, into the same register through the same cells, with no cell
of the second change, and 0.056 ns faster than on run 49 after the second change's route beside
it. The next group, ``completion.decision_p4`` at -0.668 ns, ends through four cells of the second
change's quota-refusal flags behind the first change's path. Setup is +1.380 ns at the typical corner and
+2.281 ns at the fast one, shift +22.27 / +25.36 / +27.04 ns, and hold +0.176 / +0.102 / +0.051 ns.
DRC (0), LVS, equivalence, frozen, crossings, clocks, bench (16 of 16), mutants, IR (0.105% on
VSS, 0.113% on VDD) and the electrical limits pass, and power on the workload is 125.2 mW.

Of the project's checks, clock insertion and skew (2.352 ns and 0.538 ns at the slow corner), scan
flush (8 chains of 1,397 to 1,399 flops on clk, 462 on hclk), four-state reset and the cell count
(241 cells and 8 diodes, 249 against 300) pass. The state loop's reserve fails on the first
change's paths:

.. code-block:: text

   state loop: 63 timed pins of 372 on port B, worst setup slack 0.181 ns
   worst path: address_compare.op_p3[19]$_DFF_PN0_/Q to state_loop.state_0.u_macro/B_DIN[18]
   pins under the 1.00 ns margin: 40

The base
--------

Run 46's database was signed off again at commit 417a25e, with ``--record``: SIGNOFF PASS, 29
passed, with every figure of ``runs/signoff.csv`` as run 46 recorded it. The project's checks pass
as on run 46: clock insertion 2.332 ns and skew 0.522 ns at the slow corner, scan flush, four-state
reset, size, and the state loop at +1.818 ns.

What went unchecked
-------------------

- Runs 49 and 50 are not one ``make signoff-record``. Its first run, at commit 417a25e, signed off
  the base (SIGNOFF PASS, recorded) and lost the first change's sign-off and the second change's
  build to the kernel's out-of-memory killer, with the first change's sign-off in DRC: two sign-offs
  beside a change's build, as ``make signoff`` orders them. After commit 7b7890a the first change's
  fix and finish ran again, then ``make signoff-eco1`` and ``make signoff-eco2`` with
  ``SIGNOFF_RECORD=--record``, one sign-off beside the second change's build, and the changes' rows
  were gathered into ``runs/signoff.csv`` by the loop of ``make signoff-record``, run by hand.
- The changes were built with ``ECO_BUILD`` in a cache folder and ``ECO_CPUS=7-14``, at the flow's 8
  threads; no build in ``build/`` of a checkout, and no clean-checkout ``make signoff``, has run on
  these commits.
- The sign-off of the first fix (-0.911 ns) ended in DRC; its DRC, IR, power and gate-level
  simulation have no result. Its slack line and the project's checks of that database are quoted
  above.
- ``repair_antennas`` stopped in ``setDiodeLoc`` in the first change's antenna stage, as on run 47,
  and the stage's fallback placed the diodes by hand. After the first route 52 nets broke the
  antenna rule, against 32 on run 47, so the change has 63 diodes against 40, and the project's
  size check counts 2,796 against 2,774: worse, though the cells are one fewer. Why more nets
  broke the rule was not looked into.
- ``ECO_FIX_UNSIZED_SLEW`` comes from the eight nets of this one change.
- The zero-wire figures come from synthesis netlists alone; the base's placement was not compared
  with run 32's, and the trial of run 47's edit list on run 46's base stands for it.
- The hand-off views of runs 49 and 50 were written from their databases (``make handoff-eco1``
  and ``make handoff-eco2``, 3 cores), and the base's are run 46's, from the same database. Nothing
  reads them back beyond the hand-off's own SDC check.

.. image:: eco1_writeback_address.png
   :width: 100%

Run 49's first change over run 46's base, drawn by the picture script of ``make eco1-picture``:
1,997 cells named after the change in red (its 1,968 logic cells and the routed fix's 29), its 80
new flops in black and its 656 repair cells in green, over the macros.
