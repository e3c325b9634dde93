Hold and SRAM input slew on the routed database
===============================================

Run 11 met setup at every corner but left 29 hold endpoints at the fast corner (-0.017 ns, TNS
-0.199 ns) and two data macro inputs over their slew limit (0.630 and 0.622 ns against 0.595 ns).
Run 12 is run 11's routed database with one new stage, ``make fix``, between detailed routing and
the final database.

Why the flow did not see the misses
-----------------------------------

The flow's timing after routing listed only 4 of the 29 hold endpoints, and none of the 25
mem_fill_data inputs into ``data_banks.fill_line``. The input budgets in the SDC count from the
register whose clock arrives nearest the mean (``at_mean_arrival``). That register is chosen when
the SDC is read, from the clock arrivals known at that moment. Our sessions read the SDC before the
SPEF, so the reference register was chosen on unextracted clock wires, and the inputs met hold
there. Sign-off's reference is ``response_queue.entry[707]``, at 0.851 ns at the fast corner. With the SPEF read first, a session with only the fast corner loaded
gives the same worst endpoint as sign-off, ``fill_line[393]`` at -0.0166 ns. The reference is also
chosen over every corner loaded, so each corner is timed in a session of its own.

The fix
-------

``flow/route_fix_select.tcl`` runs once for each of func and shift at the fast corner and once at
the slow corner, each in a session of its own on the extracted routed database. It lists every
hold endpoint under 0.04 ns, the setup slack at those endpoints at the slow corner, and every SRAM
input over 0.54 ns of slew. ``flow/route_fix.tcl`` then puts one sg13g2_dlygate4sd1_1 at each hold
endpoint with at least 1.5 ns of setup slack, and one sg13g2_buf_4 at each listed SRAM input,
legalizes, reroutes the touched nets, repairs antennas and fills.

.. code-block:: text

   hold: 167 delay cells, 0 endpoints left
   slew: 15 buffers at SRAM inputs
   182 cells added, 281 moved, 793 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   stage fix: done in 1067 s

The first antenna check after routing found 10 nets, and one round of diodes cleared them. A first
try ran ``global_route -start_incremental`` after the edits, and 125 of the new nets were left with
no wire, so the router is now started before the first edit.

.. image:: route_fix.png
   :width: 600

``make fix-picture`` draws this picture from the final DEF (``flow/fix_picture.py``). Delay cells
are red and SRAM input buffers green. Most delay cells stand at the fill line
registers between the two macro columns, the rest at the tag and state macros' data pins.

Sign-off
--------

Run 12 is signed off in two ways: ``signoff run`` on the database built here (``--out
build/signoff/run12``), and ``make signoff`` from a clean checkout, whose figures are in the README
and in ``runs/signoff.csv``.

Timing of the database built here, extracted, 5% OCV (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - func, run 11
     - +0.109
     - +0.031
     - +1.723
     - +0.014
     - +2.497
     - -0.017
   * - func, run 12
     - +0.115
     - +0.124
     - +1.725
     - +0.080
     - +2.498
     - +0.023
   * - shift, run 12
     - +22.64
     - +0.124
     - +25.60
     - +0.080
     - +27.22
     - +0.023

Failures by class, run 11 to run 12:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 11
     - Run 12
   * - hold, fast: mem_fill_data inputs into data_banks.fill_line
     - 25, -0.017 ns, TNS -0.178 ns
     - 0
   * - hold, fast: state loop into port B of the state macros
     - 2, -0.011 ns
     - 0
   * - hold, fast: writeback_ingress.line into the tag macros' A_DIN[16]
     - 2, -0.007 ns
     - 0
   * - slew, slow: data macro inputs
     - 2, worst 0.630 ns
     - 0, worst 0.529 ns (A_DIN[26] of bank 1, slot a1)
   * - every setup class, capacitance and fanout
     - 0
     - 0

The rest of that run: DRC 0 violations (862 rules), LVS, equivalence, gate-level simulation and
IR drop pass (VDD 0.104%, 1.25 mV; VSS 0.101%, 1.22 mV), power on the workload is 122.6 mW, and
78,475 cells are placed in 1,565,325 um2 beside 1,739,153 um2 of macros. It ended in SIGNOFF FAIL
only because the pending rows for hold and slew were still listed with nothing failing under them.
The run took 86 minutes, beside the clean-checkout build on the other cores.

The state loop keeps 1.787 ns at the slow corner (``make check-loop``), with 21,224 free sites
(38,509 um2) within 50 um of it. Clock insertion and skew are unchanged from run 11 to within
5 ps (2.361 and 0.543 ns at the slow corner).
