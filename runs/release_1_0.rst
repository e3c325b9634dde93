Release 1.0: the base and both changes after freeze from a clean checkout
==========================================================================

Runs 13 and 14 are the two changes after netlist freeze, each built as a revision on the routed
database before it: the first change (occupancy eviction) on run 12, the second (quota-refusal
flags) on the first. Release 1.0 is commit ae662ab. ``make signoff`` ran on a clean clone of that
commit with an empty HOME, 8 threads a stage, and rebuilt run 12, run 13 and run 14 from the RTL,
signing off each level and running the project's checks on each.

The verdict per level:

- Base (run 12): SIGNOFF PASS, 28 checks passed, ``signoff/pending`` empty; the project's clock,
  state-loop, scan, reset and size checks pass. Its figures equal those of run 12's first
  clean-checkout sign-off.
- First change (run 13): SIGNOFF FAIL, not signed off. 24 passed; failed antenna, slack, clocks,
  electrical, goals and record.
- Second change (run 14): SIGNOFF FAIL, not signed off. 25 passed; failed slack, clocks,
  electrical, goals and record.

What the change scripts do
--------------------------

``make eco1`` and ``make eco2`` each build a patched copy of the sources (``eco/apply.sh``),
synthesize it, find the changed cones in the routed database (``flow/eco/locate.py``) and apply
them there (``flow/eco/apply.py``): new cells at the mean of the cells they connect to, new flops
on a clock leaf of their domain with fewer than 8 loads and placed at the centre of that leaf's
flops, stitched into the shortest scan chain of their clock at its cheapest place, and every cell
of the database before the change locked while the new cells are legalized.

Since this commit the new cells' nets are repaired before routing. On run 11 the copied cones were
unsized and unbuffered; a tag macro's write enable saw 4.44 ns of slew and setup missed by
13.13 ns. ``apply.py`` now estimates parasitics from placement, reads the function's SDC and runs
``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold``. Every net that the edits
did not touch, the clock nets, and every cell of the database before the change that has no pin
on a changed net carry dont_touch. A cell on a changed net stays free, because a buffer in front
of its pin reconnects it; with it held, ``repair_design`` stopped with RSZ-3006 and repaired
nothing. Pin swaps, gate clones and buffer removal are left out, and a cell of the database before
the change that repair resized gets its own master back. Wires of every touched net are then
destroyed and the router lays them again; antennas and fill follow in sessions of their own.

A first attempt on run 12's database stopped in ``locate.py`` with a combinational loop. Run 12's
fix stage put delay cells in front of register inputs, and the locator used the delay cell's
output as a twin of the net in front of it. A point rebuilt whole moves the loads of such a chain
to its top, so new logic that read the chain's end closed a loop. Twins behind a buffer or delay
cell of another twin are no longer used.

Estimated slack inside ``apply.py`` (placement parasitics, ns):

.. code-block:: text

   eco1 before repair:  slow setup -10.287, slow hold -0.247, fast setup +0.407, fast hold -0.108
   eco1 repair_design:  resized 209, 621 buffers in 368 nets        slow setup -7.218
   eco1 repair_timing:  847 setup endpoints, 224 buffers, 390 resized   slow setup -3.254
   eco1 hold:           20 endpoints, 4 buffers; worst replay_queue.data_bank[2].stored_data[36]/SCD -0.247
   eco1 43 cells of run 12 resized by repair got their masters back; repair added 849 cells
   eco2 before repair:  slow setup -8.308            after repair: slow setup -5.823; repair added 165 cells

The hold figure at SCD did not move: the endpoints' scan data nets hang on new flops clocked from
clock gate copies, and estimated parasitics on the clock tree differ from the extracted ones.

Pictures
--------

``make eco1-picture`` and ``make eco2-picture`` draw where each change put its cells, against the
database it started from (``flow/eco_picture.py``): the change's logic red, its new flops black,
and the cells that repair added green.

.. image:: eco1.png
   :width: 600

The first change's logic spreads over about 2 mm of the core's centre column, between the
lookup, miss and occupancy logic that it reads, with a row of repair buffers along the channel to
the tag and state macros at the top left.

.. image:: eco2.png
   :width: 600

The second change's cells lie near the register block and the miss unit, with repair buffers on
its long nets.

Timing per level
----------------

Sign-off's slack check, extracted, 5% OCV and 250 ps setup uncertainty (ns; TNS where negative):

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup slow
     - Hold slow
     - Setup typ
     - Hold typ
     - Setup fast
     - Hold fast
   * - base (run 12)
     - func
     - +0.115
     - +0.124
     - +1.725
     - +0.080
     - +2.498
     - +0.023
   * - base (run 12)
     - shift
     - +22.639
     - +0.124
     - +25.596
     - +0.080
     - +27.225
     - +0.023
   * - first change (run 13)
     - func
     - -7.747 (TNS -2,816, 805 endpoints)
     - -0.201 (TNS -0.717, 6)
     - -1.432 (TNS -31.84, 67)
     - -0.102 (TNS -0.359, 6)
     - +1.698
     - -0.056 (TNS -0.173, 5)
   * - first change (run 13)
     - shift
     - +22.586
     - -0.201 (TNS -0.716, 6)
     - +25.567
     - -0.102 (TNS -0.359, 6)
     - +27.208
     - -0.056 (TNS -0.173, 5)
   * - second change (run 14)
     - func
     - -7.804 (TNS -2,844, 809 endpoints)
     - -0.202 (TNS -0.731, 6)
     - -1.468 (TNS -35.01, 86)
     - -0.103 (TNS -0.367, 6)
     - +1.698
     - -0.057 (TNS -0.177, 5)
   * - second change (run 14)
     - shift
     - +21.937
     - -0.202 (TNS -0.730, 6)
     - +25.130
     - -0.103 (TNS -0.368, 6)
     - +26.920
     - -0.057 (TNS -0.177, 5)

Worst setup path of the first change, slow corner (``make check-loop-eco1``, excerpt): the
change's logic and repair buffers follow the registered bypass into the state macro's port B.

.. code-block:: text

   state loop: 63 timed pins of 372 on port B, worst setup slack -7.747 ns
   worst path: state_loop.bypass_2$_DFF_PN0_/Q to state_loop.state_1.u_macro/B_DIN[4]
       2.382 ^ state_loop.bypass_2$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
       5.262 v wire54938/X (sg13g2_buf_16)
       6.060 ^ eco1_cell116/Y (sg13g2_xnor2_1)    first cell of the change
      10.362 v eco1_cell261/Y (sg13g2_nand3_1)    1.45 ns into 103 fF
      16.150 v eco1_cell1916/Y (sg13g2_nand2_2)   0.97 ns into 245 fF
      18.131 ^ eco1_cell1917/Y (sg13g2_nor2_2)    1.21 ns into 207 fF
      18.605 ^ state_loop.state_1.u_macro/B_DIN[4]
   required 10.858, slack -7.747

Some 30 cells of the change and of its repair lie on this path. Buffering and sizing on the
routed database took the slow-corner setup of the first change from -13.13 ns (run 11's database,
no repair) to -7.75 ns; the depth that is left is the patch's own logic.

Other checks
------------

- First change: equivalence with the patched RTL, frozen (ports, pins, pin order, outline, clock
  tree, placement), DRC (0) and LVS pass. Antenna fails on 2 nets at the state macro's B_DIN[3]
  and B_DIN[11] (ratios 524 and 495 against 200): the diodes placed by hand after
  ``repair_antennas`` crashed left them after three rounds. Electrical fails on 16 slews (new
  flops' SCE up to 2.753 ns against 2.507 ns) and on 129 ports that reach the change's logic with
  no buffer between (mem_fill_data and others). Clocks fail on 42 clock pins over 150 ps at the
  typical corner (435 ps at ``replay_queue.data_bank[5].stored_op[8]``), on nets of clock gate
  copies that took new flops. Goals fail on 3,197 cells added against 300.
- First change, project checks: scan chains 8 of 1,393 flops on clk and 452 on hclk, flush passes;
  four-state reset passes; state loop -7.747 ns (fails); clock insertion 2.703 / 1.721 / 1.155 ns
  and skew 0.887 / 0.546 / 0.346 ns (fails at slow); size 3,336 with 139 diodes against 300
  (fails).
- Both changes: record fails, because ``runs/signoff.csv`` has no row for either revision
  (``signoff-run-eco1`` and ``signoff-run-eco2`` do not pass ``--record``).
- Second change: equivalence with the patched RTL, frozen, antenna (24 diodes, 0 left), DRC (0)
  and LVS pass. Slack fails as above; clocks fail on 47 pins (435 ps); electrical on 19 slews
  (2.995 ns at the same SCE) and 134 ports with no buffer (ahb_haddr, ahb_hwdata and others); goals
  on 331 cells added against 300, which its repair took over the limit (166 before repair).
- Second change, project checks: scan chains of 1,394 to 1,395 flops on clk (spread 0.1%) and 460
  on hclk, flush passes; four-state reset passes; state loop -7.804 ns; clock insertion 2.704 /
  1.722 / 1.155 ns and skew 0.885 / 0.545 / 0.346 ns (fails at slow); size 355 with 24 diodes
  (fails).

Run times
---------

The whole ``make signoff`` took 5 h 2 min, 18,094 s on the machine's 15 cores. Base stages: synth 57 s,
floorplan 5, pins 2, grid 7, place 139, scan 61, repair 523, detail 59, cts 174, groute 876, route
3,299, fix 1,175, finish 16, views 64 to 69 s a corner; the base's sign-off run (DRC 3,346 s)
overlapped the first change's build. First change: locate 316 s, edits with repair and route
1,358 s, antennas 1,789 s, finish 19 s, views 87 to 100 s, sign-off run about 80 minutes (DRC
4,351 s). Second change: locate 189 s, edits with repair and route 948 s, antennas 1,491 s, finish
24 s, views 82 to 97 s, sign-off run about 70 minutes.

The working build of the same commit gave equal change summaries and, for the second change, an
equal netlist; its hand-off (``make handoff-eco2``, 10 minutes 32 seconds on 7 cores) is not part
of ``make signoff``.
