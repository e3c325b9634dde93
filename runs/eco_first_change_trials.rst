First change after freeze: six ways of building it
===================================================

The first change (occupancy eviction) misses setup in the state loop by several nanoseconds on
every build so far, and it adds about ten times its budget of 300 cells. This record keeps the
ways of building it that were tried, so that the miss stands with its best figure and its cause.

Where the time goes
-------------------

The change's RTL adds the owner compare of each way, the uncached decision and the writeback that
an uncached WRITE needs to the victim choice, a few gates ahead of the PLRU pick in a loop that
had 1.79 ns of slack at the slow corner on run 12. The locator cuts the database at the signals
that it can match by function (``candidates``, ``no_victim``, ``victim_way``, ``victim_state``,
``victim_dirty`` and others), but ``miss_resources``, ``miss_start`` and the next-state vector
have no net of their old function in the database, so the points behind them, the state macros'
port B data and the bypass registers, are rebuilt whole from the synthesis.

On run 13's worst loop path, 27 logic cells lie between the bypass register and ``B_DIN[4]``, 24
of them new, against 22 on run 12's worst path. The new ones take 12.5 ns where run 12's take
6.2 ns, since they are small cells on long wires: legalised among the locked cells of the base,
some moved over 200 um, and three of them drive 100 to 250 fF with 1.2 to 1.45 ns of slew
(``eco1_cell261``, ``eco1_cell1916``, ``eco1_cell1917``).

The first three ways
--------------------

1. Copy the changed cones as synthesis left them (run 11). The new cells were unsized and
   unbuffered: a tag macro's write enable saw 4.44 ns of slew and setup missed by 13.13 ns at the
   slow corner after routing.
2. Repair the change's own nets before routing (runs 13 and 15). ``repair_design``,
   ``repair_timing -setup`` and ``-hold`` run on placement parasitics with every other cell and
   net held. This is the way that ``make eco1`` builds today.
3. Build the change from the RTL's own logic, or repair it again after each legalisation
   (trials below). ``locate.py --rebuild-from-rtl`` builds new logic gate by gate from the
   changed RTL, reading database nets of the same function wherever they exist, and never copies a
   cone of the synthesis where the RTL's logic serves; it builds the points that are still wrong
   after the cuts from the RTL's logic too. ``ECO_REPAIR_ROUNDS = 3`` repairs again on the
   legalised placement, twice.

Trials
------

Each trial is ``make eco1-trial`` (commit 778ac2f, 4 threads) on run 12's database: the
edit list is made again, and ``apply.py`` places, repairs and legalises the edits and stops
before routing, with parasitics estimated from placement. The last column is the worst path into
the state macros' port B (``reports/trial.json``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Logic cells of the change
     - Cells that repair added
     - Slow setup after repair, before legalising (ns)
     - Slow setup of the legalised placement (ns)
     - State loop (ns)
   * - ``one``: as ``make eco1`` builds it
     - 2,268
     - 901
     - -3.255
     - -5.675
     - -5.47
   * - ``rtl``: ``ECO_LOCATE_OPTIONS=--rebuild-from-rtl``
     - 3,506
     - 654
     - -3.330
     - -8.879
     - -8.60
   * - ``rounds``: ``ECO_REPAIR_ROUNDS=3``
     - 2,268
     - 1,227
     - -3.255 (first round)
     - -7.315
     - -7.03

Building from the RTL's logic added 1,238 more cells and came out 3 ns worse once legalised: the
RTL's two-input gates are deeper than the synthesis's cells, and 148 points still had to be
rebuilt whole, since the RTL leaves some values open that synthesis fixes. Repeated repair
did no better: each round placed its buffers where the nets needed them, legalising then moved
some of them far, and the slack of the legalised placement went from -5.675 ns after the first
round to -6.901 ns after the second and -7.315 ns after the third, with 326 more cells. Its worst
loop path then passes 28 repair buffers, four of them in a row behind one new cell.

A fourth way: the global placer
-------------------------------

The legaliser put each new cell on the free site nearest the mean of its neighbours, and with
every cell of the base held, the nearest free site near the state macros lay up to 224 um away.
Commit b7a6f03 lets ``global_placement -skip_initial_place`` spread the new logic among the held
cells first, and again, with the cells that repair added, before the legaliser sees it
(``ECO_GLOBAL_PLACE``, ``ECO_GLOBAL_DENSITY``). The trials below are ``make eco1-trial`` on run
12's database, as above, at 4 threads; the state loop is again the worst path into port B at
placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells that repair added
     - Slow setup after repair, before legalising (ns)
     - Slow setup of the legalised placement (ns)
     - State loop (ns)
   * - ``gpl``: spread before repair only, density 0.7
     - 693
     - -1.973
     - -6.029
     - -5.25
   * - ``gpl4``: spread before repair and before the legaliser, density 0.7
     - 693
     - -1.973
     - -3.621
     - -2.83
   * - ``gpl5``: the same at density 0.95, as ``make eco1`` now builds it
     - 698
     - -2.215
     - -2.355
     - -1.42
   * - ``gpl7``: the same at density 1.0
     - 811
     - -2.442
     - -2.756
     - -2.35

A second round of repair after the spread (``ECO_REPAIR_ROUNDS=2``, trials ``gpl3`` and ``gpl6``)
left cells off their sites and overlapping after the legaliser, which now stops the stage with
DPL-0033; it is not used. The spread shortens the wires of the loop's new cells but not its
depth. Routed, run 18 read -1.966 ns at the state macros' port B and -2.851 ns at the worst
register of the loop (:doc:`eco_global_place`).

A fifth way: a patch that the database's next-state logic carries
-----------------------------------------------------------------

The locator rebuilt the port B data and the bypass registers whole because the patch changed the
formulas of ``write_target``, ``miss_resources`` and ``miss_start``, which have no net of their
old function in the database. Commit d77be36 writes the same change so that the next-state logic
keeps the base's text. An uncached miss clears ``miss`` and takes the hit branch, where nothing is
written. A replayed uncached WRITE sets ``blocked``, and an uncached fill clears ``is_fill``. The
outcome struct reads the new ``miss_any``, ``line_blocked``, ``fill_any`` and ``uncached_start``.
``miss``, ``blocked`` and ``is_fill`` (the net of ``decision.install``) have nets of their old
function, so the locator cuts there. An induction proof with Yosys's ``equiv_induct`` of the new
state-loop module against the previous patch's differs only in ``decision.way`` of an uncached
fill, which nothing reads, since such a fill writes no tag, data or state. The bench passes on
both patched copies with the base's figures (16 of 16, 100% of lines, 99.79% of branches,
mutants 28 of 30 and 17 of 20 in control).

A first try cut ``is_request`` instead of ``blocked``. Its database net is also
``writeback_quota_unit.request_in_p3``, so the new function reached the request front end, and
1,561 points were rebuilt whole with 3,959 cells added. It was dropped.

.. list-table::
   :header-rows: 1

   * - Locate on run 12's database
     - Previous patch
     - Commit d77be36
   * - Points rebuilt whole
     - 804
     - 700
   * - Of them in the state loop
     - 38 ``written_1`` D pins, 38 port B pins and others
     - ``allocate_miss_p4`` only
   * - Logic cells of the change
     - 2,268
     - 1,958
   * - Cells that repair added (trial)
     - 698
     - 603
   * - Slow setup of the legalised placement (trial)
     - -2.355 ns
     - -2.169 ns
   * - State loop at placement (trial)
     - -1.42 ns
     - -1.14 ns

The trial's worst loop path now runs from ``state_loop.bypass_2`` through the base's state select,
seven wire buffers (0.80 ns), the change's owner compare and candidate mask (10 cells, from
``eco1_cell49`` to ``eco1_cell593``), six ``buf_2`` of setup repair in a row, each driving only
the next (0.79 ns), and the base's next-state logic to ``B_DIN[8]`` of a state macro. The owner
compare is the change's own depth. The wire buffers and the chain are not.

Strings of repair buffers
-------------------------

The trial above (``c2``) was run before commit 647a2b8 changed where new flops go. Two trials on
the same edit list with the flow of commit 1cdd9b1 (4 threads, ``make eco1-trial``) tested
whether removing the strings of setup-repair buffers pays. The second removes, after setup repair
and before hold repair, every ``rebuffer`` cell whose only load is another one, by name with
``remove_buffers``. It found one such cell. The six ``buf_2`` in a row of ``c2`` did not form
with that commit's flop placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells added
     - Slow setup after repair (ns)
     - Slow setup of the legalised placement (ns)
     - State loop (ns)
   * - ``base2``: commit 1cdd9b1
     - 2,612
     - -2.070
     - -2.306
     - -0.96
   * - ``chains2``: strings removed
     - 2,611
     - -2.071
     - -2.338
     - -1.02

Removing the strings gained nothing here, so it stayed out of the flow until the owner compares
below brought longer strings. The worst loop path of ``base2``
holds no string of setup-repair buffers. Its 0.83 ns of wire buffers (``load_slew54933`` and
``wire54927`` to ``wire54932``, six ``buf_8``) carry the base's owner select, ``_123284_`` at x =
41 um beside the state macros, to the change's owner compare ``eco1_cell49`` at x = 841 um, which the
spread put beside its loads in the candidate mask (x = 880 and 965 um), on the way to the bypass
registers at x = 1,092 um. The places are those of run 21, whose worst path has the same cells.

Rebuilding from the edited database
-----------------------------------

The 700 points still wrong after the cuts are rebuilt from the synthesis, reading only database
nets outside the cuts' fan-out, since the old function of those nets no longer holds. Commit
2463612 adds ``locate.py --reuse-edited``, which simulates the edited database once
the cuts are in and lets the rebuilt logic read any of its nets proved equal to a net of the
synthesis, the cuts' fan-out included. Nets between a rebuilt point and the top of its buffer
chain are left out: the first try read one of them and closed a combinational loop through
``eco1_cell1265``. For registers whose enable the change alters, the option also tries the RTL's
own enable multiplexer, fed from the edited database, wherever that costs fewer cells than the
synthesis's cone.

Both were run on run 21's inputs (run 12's database, commit d77be36's patch), locate only:

.. list-table::
   :header-rows: 1

   * - Locate
     - Logic cells added
     - Cells removed
     - Run time
   * - Run 21, default
     - 1,958
     - 1,273 and 10 diodes
     - 438 s
   * - ``--reuse-edited``
     - 1,945
     - 1,399 and 38 diodes
     - 1,001 s

The edited database holds almost none of the functions that the rebuilt cones need. Of the 700
points, 74 have an enable multiplexer in the RTL that computes what the synthesis does. Built at
the enable, they would take 16,655 cells against 145 for the synthesis's cones, because their
enables and data have no net of the same function in the edited database and the RTL's logic
behind them is built gate by gate. None was split. The option gains 13 cells, so it is not in
the flow, and the cell goal stays open.

A tighter delay target for the change's synthesis
-------------------------------------------------

The change's cones come from a synthesis of the patched RTL with the base's settings, among them
ABC's delay target of 8,333 ps (``ABC_PERIOD_PS``). Synthesized again with a target of 4,000 ps
(commit 10af505, run 29's base database and edit inputs), the netlist was the same file, byte
for byte. ABC's own timing after mapping (``stime``) reads 909,408 ps with the Liberty's largest
wire load, ``100k``, which it takes for a netlist of this size, so neither target is met in
ABC's own view, and the target does not change the mapping. The trial went no further. The same commit's
``make eco1-trial`` on run 29's inputs gave the figures of trial ``base2`` again: -2.306 ns at the slow
corner on the legalised placement and -0.96 ns in the state loop.

Owner compares ahead of the state select
----------------------------------------

Run 21's worst path reached the owner compare through the base's owner select, ``_123284_`` at
x = 41 um beside the state macros, whose read registers it picks from, and 0.83 ns of wire buffers
to the victim choice at x = 841 um. The bypass flags ``bypass_1`` and ``bypass_2`` reach that
select through their own trees at about 3.7 ns, so the compare started at 5.2 ns. Commit c2586d2
compares the owner in each source of the select, both bypass registers and the registered read,
and picks the result with the bypass flags. The compares then start from registers, and only the
pick waits for the flags.

Written as a multiplexer of the three compares, synthesis shared one compare behind the select
again, with or without ``keep`` on the compares (in the first netlist, ``state_loop.written_1[5]``
fed only the select's ``o21ai``). Written as gates with the three compares kept, each source bit
feeds its own ``xnor2``. With ``keep`` on a multiplexer, the kept nets lost their drivers and were
tied low. Yosys's ``equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct`` prove the new
state-loop module equal to the previous patch's (973 of 973 equivalence cells), and a copy that
compares way 0's stored owner in place of way 1's leaves one of them unproven. The bench passes on
the patched copy with the same figures as before.

Setup repair of this build left strings of buffers, each driving only the next, in front of
loads that were not critical when the string grew: 13 strings, the longest 17 ``buf_2``. Run 21's
database had one string of two. Commit c2586d2 also removes, after setup repair, every buffer that
setup repair added whose only load is another such buffer, and sizes again
(``ECO_REMOVE_STRINGS``). The wire buffers of ``repair_design`` stay, since a long wire needs
them. ``remove_buffers`` stops with GRT-0703 inside the incremental route, so the buffers are
removed in the database by hand.

.. list-table::
   :header-rows: 1

   * - Trial (``make eco1-trial``, 4 threads)
     - Logic cells of the change
     - Cells that repair added
     - Slow setup after repair (ns)
     - Slow setup of the legalised placement (ns)
     - State loop (ns)
   * - ``base2``: previous patch, run 29's database
     - 1,958
     - 574
     - -2.070
     - -2.306
     - -0.96
   * - ``plain``: owner compares, run 30's database
     - 2,066
     - 684
     - -1.219
     - -1.691
     - -0.61
   * - ``strings``: owner compares and strings removed (67 buffers)
     - 2,066
     - 616
     - -0.999
     - -1.452
     - -0.29

The spread of the repaired logic lost 0.91 and 0.72 ns in the two new trials and was undone both
times. Runs 31 and 32 route the two builds (:doc:`eco_owner_compare`).

What is left
------------

None of the ways tried reaches the loop's reserve. The fifth, routed as run 21
(:doc:`eco_state_loop_cuts`), read -1.329 ns at the state macros' port B against -1.966 ns on run
18, and -2.531 ns at the worst register against -2.851 ns. The sixth, routed as run 32
(:doc:`eco_owner_compare`), reads -0.712 ns at port B and -1.672 ns at the worst register, and
with its cells sized again on the extracted parasitics (run 35, :doc:`eco_routed_sizing`), -0.514
and -1.640 ns. What is left is the registers whose enable the uncached WRITE changes, which the
locator still rebuilds whole, behind 38 cells of the change from the state macro's read register;
registering the compares of the stored owners in P2 (run 34) moved the miss to a line compare on a
path of the same depth. The cell count has two roots: those rebuilt registers, and the fill
buffer's shared write input, which takes the merged beat of an uncached WRITE, is 129 bits wide
and needs a multiplexer on each. Both stay open in the README.
