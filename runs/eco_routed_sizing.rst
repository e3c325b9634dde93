First change after freeze: sizing on extracted parasitics, runs 34 and 35
=========================================================================

Run 32's worst path into ``state_loop.written_1`` passed three small cells on 30 to 160 fF: the
base's ``_119151_`` (``inv_1``), a ``buf_2`` of the change and a ``nor2_1`` of the change
(:doc:`eco_owner_compare`). The change's repair sizes its cells on placement parasitics, and once
routed they drive more. Commit c8d5c00 adds two edits to the routed fix of a change, made in the
slow-corner session of ``flow/eco/fix_select.tcl`` on the extracted parasitics:

- setup repair by sizing alone (``repair_timing -skip_buffering``, at most 600 moves), with every
  cell of the revision that the change starts from held. The names of those cells come from the
  locate stage's netlist of the start database (``flow/eco/start_cells.py``). The sizes are read
  back on the extracted parasitics, since repair estimates the wires at the cells it sizes, and
  ``flow/eco/fix.tcl`` gives each listed cell its new master and places it again with the new
  cells;
- a ``buf_4`` beside each drive-1 cell of the start revision that drives a cell of the change
  with over 0.5 ns of slew and negative setup slack, taking every load, as the fix already does
  for the nets over the slew limit. A cell of the start keeps its size.

Both runs are working builds at 8 threads a stage, beside the clean-checkout run 33, and neither is
a release run.

Run 34: stored owners compared in P2, a trial
---------------------------------------------

Run 32's path into ``address_compare.writeback_line[11]`` (-1.640 ns) starts at
``state_loop.read_state_1[4]``, a register of the base at the state macro's read port that
drives 71 fF with an ``sdfrbpq_1`` (0.63 ns), and passes the change's compare of the stored owner
(``xnor2_1``, 0.57 ns). The trial registers the four compares of the stored owners in P2 instead,
from the macros' read data and ``op_p2.part``: ``op_p3`` follows ``op_p2`` on every edge, so the
registered compare equals the compare of the registered read. Yosys's ``equiv_make``,
``equiv_simple -seq 2`` and ``equiv_induct`` prove the new state-loop module equal to commit
c2586d2's (990 of 990 equivalence cells) with the reset held inactive; while reset is asserted,
``op_p3`` is cleared and the registered compare is not, and ``op_p3.valid`` is low then. A copy
that compares way 0's bits [7:6] leaves one cell unproven. The bench passed on the patched copy
(16 of 16, 100% of lines, 99.79% of branches, mutants 28 of 30 and 17 of 20 in control).

The change then had 2,145 logic cells and 84 flops; the edits added 2,851 cells in all (622 of
repair) and removed 1,288. The spread was undone at a loss of 0.596 ns and the legalised
placement read -1.367 ns, against -1.270 ns on run 32. Routed, the slow corner read -1.782 ns
(TNS -577.5 ns) before the new sizing and -1.720 ns (TNS -462.2 ns) after it (101 cells), and 16
cells of the start took a buffer. On the finished revision, an OpenROAD session on the extracted
slow-corner views (not a sign-off run) read -1.740 ns, TNS -472.3 ns, and ``make check-loop-eco1``
read -0.639 ns at port B:

.. list-table::
   :header-rows: 1

   * - Endpoints, slow corner
     - Run 32 (sign-off)
     - Run 34 (views)
   * - ``address_compare.writeback_line``
     - -1.640 ns (62)
     - -1.740 ns (62)
   * - ``state_loop.written_1``
     - -1.672 ns (42)
     - -1.519 ns (40)
   * - ``writeback_buffer.entry_partition``
     - -1.288 ns (4)
     - -1.517 ns (4)

The path into ``writeback_line`` no longer passes an owner compare. It starts at
``address_compare.op_p3[18]`` and passes a line compare (``eco1_cell69``, ``xnor2_1``): 38 cells
after the register, 29 of them the change's, 8.81 ns in all, of which buffers take 2.66 ns. The trial did
not move the worst slack, so the patch is not committed; stages took 445 s to locate, 1,391 s
for the edits, 500 s for antennas (one round, 31 diodes) and 717 s for the routed fix.

Run 35: the sizing on run 32's first change
-------------------------------------------

Run 35 is commit c8d5c00's flow on run 32's database: the stages up to the antennas were found up to
date, so the first change's cells and places are run 32's, and only the routed fix ran again. On
the extracted parasitics, sizing took 93 cells of the change up in 26 s, and the slow corner
went from -1.672 ns (TNS -460.1 ns) to -1.655 ns (TNS -401.0 ns) before the buffers. Thirteen
cells of the start took a buffer, among them ``_119151_``, and the fix placed one diode; no hold
delay cell and no router violation. The fix took 1,296 s against 713 s on run 32.

The first change's sign-off run of run 35 was ended three times by the out-of-memory killer, beside
the clean-checkout run 33 and this build's second change: once after its frozen check, and twice
during DRC. Its DRC processes ran on after their parent was killed and were ended by hand. A fourth
run, on 3 cores, started before run 33 ended and ran to its verdict in 1 h 55 min:
``SIGNOFF OPEN ucluelet_llc_eco1 (not signed off): 27 passed; open: slack, goals``, with
equivalence, frozen, clocks, DRC (0 of 862 rules) and LVS passing. Its goal line reads 2,775
cells added against 300.

.. list-table::
   :header-rows: 1

   * - Item
     - First change, run 32
     - First change, run 35
     - Second change on it, run 32
     - Second change on it, run 35
   * - Cells added (logic, flops, repair; the routed fix's buffers) and diodes; moved; removed
     - 2,762 (2,066, 80, 616; 0) and 36; 0; 1,297
     - 2,775 (2,066, 80, 616; 13) and 36; 0; 1,297; 93 of the change's cells sized in the routed fix
     - 212 (136, 20, 56; 0) and 13; 0; 55
     - 215 (136, 20, 55; 4) and 8; 0; 55; 1 sized
   * - Setup, func, slow (WNS, TNS, endpoints)
     - -1.672 ns (TNS -460.0 ns, 785)
     - -1.640 ns (TNS -393.7 ns, 726)
     - -1.895 ns (TNS -580.0 ns, 801)
     - -1.683 ns (TNS -426.1 ns, 742)
   * - Setup, func, typical / fast
     - +1.005 / +2.101 ns
     - +0.991 / +2.092 ns
     - +1.003 / +2.100 ns
     - +0.989 / +2.091 ns
   * - Setup, shift, slow / typical / fast
     - +22.49 / +25.51 / +27.18 ns
     - +22.49 / +25.51 / +27.18 ns
     - +22.51 / +25.52 / +27.16 ns
     - +22.26 / +25.35 / +27.10 ns
   * - Hold, func and shift, slow / typical / fast
     - +0.118 / +0.084 / +0.049 ns
     - +0.119 / +0.084 / +0.049 ns
     - +0.120 / +0.085 / +0.047 ns
     - +0.120 / +0.085 / +0.049 ns
   * - ``state_loop.written_1``, worst of its endpoints
     - -1.672 ns
     - -1.303 ns
     - not recorded
     - -1.369 ns
   * - ``address_compare.writeback_line``, worst of its endpoints
     - -1.640 ns
     - -1.640 ns
     - -1.895 ns
     - -1.683 ns
   * - State macros' port B against the 1.0 ns reserve
     - -0.712 ns
     - -0.514 ns
     - -0.857 ns
     - -0.584 ns
   * - Clock insertion and skew, scan flush, four-state reset, size
     - pass, pass, pass, fail (2,798)
     - pass (2.364 / 1.548 / 1.082 ns, skew 0.550 / 0.374 / 0.273 ns), pass (8 chains of 1,392 to 1,395 and 452 on hclk), pass, fail (2,811 with diodes)
     - pass, pass, pass, pass (225)
     - pass (2.364 / 1.549 / 1.082 ns, skew 0.549 / 0.373 / 0.273 ns), pass (8 chains of 1,393 to 1,395 and 460 on hclk), pass, pass (223 with diodes)
   * - Sign-off verdict
     - not signed off. SIGNOFF OPEN, 27 passed; open slack and goals
     - not signed off. SIGNOFF OPEN, 27 passed; open slack and goals
     - not signed off. SIGNOFF OPEN, 28 passed; open slack alone
     - not signed off. SIGNOFF OPEN, 28 passed, clocks and goals among them; open slack alone
   * - Cell and macro area of the final database (``report_design_area``)
     - 3,332,412 um2
     - 3,333,153 um2
     -
     - 3,336,843 um2

The sizing took ``state_loop.written_1`` from -1.672 to -1.303 ns and the state macros' port B
from -0.712 to -0.514 ns; the worst path is now run 32's second, into
``address_compare.writeback_line[11]``, at the same -1.640 ns. It starts at
``state_loop.read_state_1[4]`` (71 fF on an ``sdfrbpq_1``, 0.63 ns) and passes the change's
compare of the stored owner and 37 more cells, most of them the change's own at drive 2 or more.
The path is deep rather than weak, and the sizing did not change its slack::

  Startpoint: state_loop.read_state_1[4]$_DFF_P_
  Endpoint: address_compare.writeback_line[11]$_DFFE_PP_
       3   70.9719    0.4568    0.6313    2.6800 ^ state_loop.read_state_1[4]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1   28.5902    0.4433    0.5683    3.2482 ^ eco1_cell82/Y (sg13g2_xnor2_1)
       ...  (36 cells of the change and its repair, to 10.73 ns)
       1   19.4785    0.3337    0.3476   11.0822 ^ eco1_cell828/Y (sg13g2_o21ai_1)
  slack -1.6399 (VIOLATED)

The second change built on it reads -1.683 ns, 0.21 ns better than on run 32's first change, on
the same path started from ``state_loop.written_1[25]``, a bypass register of the base on 83 fF,
through the change's compare of that register's owner. Its routed fix sized one cell, since
every cell of the first change is held there, and buffered four cells of the first revision.
Its first sign-off run was ended by the out-of-memory killer after the slack check. A second run,
on 4 cores, started as run 33 was ending and ran to its verdict in 1 h 31 min: ``SIGNOFF OPEN ucluelet_llc_eco2
(not signed off): 28 passed; open: slack``, with equivalence, frozen, clocks, goals, DRC and LVS
passing. The project's checks passed but the state loop (-0.584 ns).

Stages of the second change took 150 s to locate, 2,304 s for the edits with the spacing session,
758 s for antennas (one round, 8 diodes), 777 s for the routed fix and 17 s to finish, beside run
33.

.. image:: eco1_routed_sizing.png

The picture is run 35's first change, drawn by the picture script of ``make eco1-picture``: 2,079
cells named after the change in red (its 2,066 logic cells and the routed fix's 13 buffers), its
80 new flops in black and its 616 repair cells in green, over the macros. The sized cells keep
their colour.
