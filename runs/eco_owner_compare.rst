First change after freeze: owner compares ahead of the state select, runs 31 and 32
===================================================================================

Runs 31 and 32 build the first change with commit c2586d2's patch, which compares each way's
owner in the three sources of the state select and lets the bypass flags pick the result
(:doc:`eco_first_change_trials` has the rewrite, its proof and the trials). Run 31 builds it with
the flow of release 1.0, run 32 with commit c2586d2's flow, which also removes the strings of
setup-repair buffers. Both are working builds on run 30's base database, at 8 threads a stage,
with the stages before the change copied from run 30's clean-checkout build and found up to date.
Neither is a release run.

Run 31: the compares alone
--------------------------

The change added 2,830 cells (2,066 logic, 80 flops, 684 repair) and 44 diodes, moved none and
removed 1,297. Sign-off gave ``SIGNOFF OPEN ucluelet_llc_eco1 (not signed off): 27 passed; open:
slack, goals``, with equivalence, frozen, DRC (0 of 862 rules) and LVS passing. The worst path
ran from ``address_compare.op_p3[18]`` through a string of 17 ``buf_2`` that setup repair had
left, each driving only the next, 2.40 ns in all::

  Startpoint: address_compare.op_p3[18]$_DFF_PN0_
  Endpoint: snoop_queue.mask[6]$_DFFE_PP_
       8  106.1566    0.6671    0.6585    3.5089 ^ _090989_/Y (sg13g2_inv_1)
       ...  (the owner pick and candidate mask with their buffers, 25 cells, to 7.95 ns)
       1   11.2427    0.0566    0.2414    8.1952 v rebuffer55328/X (sg13g2_buf_2)
       ...  (rebuffer55327 to rebuffer55313, one load each)
       1   26.7751    0.0862    0.1612   10.3508 v rebuffer55251/X (sg13g2_buf_2)
       1    3.9094    0.1609    0.2890   11.7248 ^ _175862_/Y (sg13g2_o21ai_1)
  slack -2.0892 (VIOLATED)

The compares took the owner select's wire off the path, and setup repair's strings put more back,
so run 32 removes them.

Run 32: the compares and the strings removed
--------------------------------------------

Setup repair left no string, and the change added 2,762 cells (2,066 logic, 80 flops, 616
repair). Its antenna stage left one net after three rounds of ``repair_antennas``
(``net115`` at ``eco1_cell1041/A``, Metal2 ratio 240.8 against 200), and the routed fix, which
checked antennas only after adding cells, reported none left. The first sign-off failed its
antenna check on that net and was ended. Commit d28daae makes the fix stage check antennas in
any case and place a diode by hand at each pin that is left. Run again, the fix placed one diode
and left no antenna net and no router violation, and the first change was signed off again. The
second change was then built on that database.

.. list-table::
   :header-rows: 1

   * - Item
     - First change, run 21
     - First change, run 31
     - First change, run 32
   * - Cells added (logic, flops, repair) and diodes, moved, removed
     - 2,612 (1,958, 80, 574) and 38; 0; 1,283
     - 2,830 (2,066, 80, 684) and 44; 0; 1,297
     - 2,762 (2,066, 80, 616) and 36; 0; 1,297
   * - Slow setup at placement after repair, and of the placement that the legaliser took (``eco_summary.json``), ns
     - -2.070 and -2.263 (spread kept)
     - -1.219 and -1.299 (spread undone)
     - -0.999 and -1.270 (spread undone)
   * - Setup, func, slow / typical / fast (WNS, TNS, endpoints)
     - -2.531 ns (TNS -888.2 ns, 1,122) / +1.123 / +2.170 ns
     - -2.089 ns (TNS -670.2 ns, 859) / +1.025 / +2.117 ns
     - -1.672 ns (TNS -460.0 ns, 785) / +1.005 / +2.101 ns
   * - Setup, shift, slow / typical / fast
     - +22.47 / +25.50 / +27.17 ns
     - +22.45 / +25.49 / +27.16 ns
     - +22.49 / +25.51 / +27.18 ns
   * - Hold, func and shift, slow / typical / fast
     - +0.120 / +0.085 / +0.048 ns
     - +0.121 / +0.086 / +0.025 ns
     - +0.118 / +0.084 / +0.049 ns
   * - State macros' port B (``make check-loop-eco1``)
     - -1.329 ns
     - -1.073 ns
     - -0.712 ns
   * - Sign-off
     - SIGNOFF OPEN, 27 passed; open slack and goals
     - SIGNOFF OPEN, 27 passed; open slack and goals
     - not signed off. SIGNOFF OPEN, 27 passed; open slack and goals

The worst path of run 32 no longer passes the owner compare. It runs from ``state_loop.bypass_2``
through the base's state select and decode to ``_119151_``, an ``inv_1`` of the base that keeps
its size under the change's new loads, and a new ``buf_2`` of repair, each driving about 150 fF,
then through the change's logic into the base's next-state logic::

  Startpoint: state_loop.bypass_2$_DFF_PN0_
  Endpoint: state_loop.written_1[7]$_DFF_PN0_
       ...  (the base's select and decode with their buffers, 12 cells, to 5.57 ns)
       4  143.4298    0.7316    0.5804    6.1544 v _119151_/Y (sg13g2_inv_1)
       8  162.3159    0.4276    0.6743    6.8287 v eco1_cell1912/X (sg13g2_buf_2)
       2   31.2776    0.4428    0.5437    7.3724 ^ eco1_cell139/Y (sg13g2_nor2_1)
       ...  (three more cells and a buffer of the change to 8.39 ns, then the base's next-state logic)
       1    4.6402    0.0372    0.0599   11.3694 v _119233_/Y (sg13g2_inv_1)
  slack -1.6719 (VIOLATED)

The worst endpoints by group, at the slow corner (``timing/func/slow_1p08V_125C/sta.tsv`` of the
sign-off run)::

    42   -1.672  state_loop.written_1[]
    62   -1.640  address_compare.writeback_line[]
     2   -1.386  writeback_buffer.beat0_written[]
     4   -1.288  writeback_buffer.entry_partition[]
    16   -1.126  miss_unit.count[]

Three cells on that path take 1.8 ns: the base's ``inv_1``, the repair's ``buf_2`` behind it and
the change's ``nor2_1`` behind that, all small cells on 30 to 160 fF. Repair sizes only the
change's cells, and gives every base cell that it resized its own master back (118 on run 32),
so that the base keeps its placement. The registers whose enable the uncached WRITE changes are
still rebuilt whole (``address_compare.writeback_line``, -1.640 ns).

The second change on run 32's first
------------------------------------

The second change was built on run 32's first change with the same commits. It added 212 cells (136
logic, 20 flops, 56 repair) and 13 diodes, moved none and removed 55, within its goal of 300.
Sign-off gave ``SIGNOFF OPEN ucluelet_llc_eco2 (not signed off): 28 passed; open: slack``, with
equivalence, frozen, clocks, goals, DRC (0 of 862 rules) and LVS passing, and the project's checks
passed but the state loop, -0.857 ns at port B (clock insertion 2.364 / 1.549 / 1.082 ns, skew 0.547
/ 0.372 / 0.272 ns, 8 chains of 1,393 to 1,395 flops and 460 on hclk, four-state reset, size 225
with diodes). Setup reads -1.895 ns at the slow corner (TNS -580.0 ns, 801 endpoints), +1.003 ns
typical and +2.100 ns fast, shift +22.51 / +25.52 / +27.16 ns, and hold +0.120 / +0.085 / +0.047 ns.
Sign-off with views and checks took 62 min, largest resident set 10.9 GB. Its worst path is the
first change's path to ``address_compare.writeback_line[11]``, 0.22 ns later than on the first
change alone, because the second change adds a load to each of two small cells of the base on it,
which keep their size:

.. list-table::
   :header-rows: 1

   * - Cell of the base
     - Loads after the first change
     - Loads after the second change
     - Added by the second change
   * - ``_090936_`` (``sg13g2_nand2_1``)
     - 3
     - 4
     - ``eco2_cell43``
   * - ``_118596_`` (``sg13g2_inv_1``)
     - 5
     - 6
     - ``eco2_cell30``

Its stages took 147 s to locate, 1,988 s for the edits with the spacing session, 587 s for
antennas (one round, 13 diodes), 147 s for the routed fix and 17 s to finish.

Run times of the first change, at 8 threads a stage beside another run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 31
     - Run 32
   * - Locate
     - 397 s
     - 427 s
   * - Edits with repair and route
     - 1,343 s
     - 1,659 s
   * - Antennas
     - 1,070 s
     - 1,608 s (three rounds)
   * - Routed fix
     - 182 s
     - 713 s with the diode by hand (161 s before it)
   * - Sign-off with views and the project's checks
     - 58 min, largest resident set 10.1 GB
     - 61 min, 10.7 GB

.. image:: eco1_owner_compare.png

The picture is run 32's first change, drawn by the picture script of ``make eco1-picture``: the
change's logic in red, its new flops in black and its repair cells in green, over the macros. Run
31 was not drawn.
