Closure of slow-corner setup and the electrical limits
======================================================

Run 11 starts from the frozen RTL with the tag sweep of review R18, the first change after
freeze, and goes from synthesis to sign-off. It follows the classes of run 10's failures to their
causes: an estimate that saw a fifth of the wire delay, the smallest gates and buffers driving
routed wire, read registers and port registers far from their pins, and hold delay cells on the
state loop.

Run 10's failures by class
--------------------------

``flow/checks/timing_classes.py`` splits sign-off's failing endpoints and electrical items by
start and end. Run 10 had 813 failing setup endpoints in func at the slow corner, all in these
classes.

.. list-table::
   :header-rows: 1

   * - Class (start to end)
     - Endpoints
     - Worst (ns)
     - TNS (ns)
   * - bank read registers, check trees, response queue entries
     - 430
     - -0.718
     - -94.7
   * - bank read registers, check trees, rsp_data and rsp_err
     - 109
     - -1.065
     - -45.1
   * - bank read registers into the partial-write merge
     - 28
     - -0.980
     - -13.9
   * - bank read registers into the writeback buffer
     - 10
     - -0.366
     - -1.5
   * - data macro read into the bank read registers
     - 9
     - -0.230
     - -0.6
   * - enables of clock gate copies (response queue, bank write data, fill and writeback buffers)
     - 165
     - -0.761
     - -33.7
   * - state bypass into the line compares and bypass registers
     - 21
     - -0.104
     - -1.1
   * - pipeline registers into data and check macro inputs
     - 25
     - -0.922
     - -11.4
   * - fill buffer state into the tag macro inputs and the arbiter
     - 9
     - -0.134
     - -0.7
   * - tag read registers into the tag compare
     - 1
     - -0.369
     - -0.4
   * - data macro bit masks
     - 6
     - -0.001
     - 0.0

.. list-table::
   :header-rows: 1

   * - Electrical class (slow corner unless named)
     - Pins
     - Worst
   * - SRAM data and state inputs over the 0.595 ns slew limit
     - 19
     - 0.779 ns
   * - nets into ahb_hrdata over the 2.51 ns slew limit
     - 2
     - 2.66 ns
   * - SRAM read-data pins over 64 fF (slow, typ, fast)
     - 33, 14, 2
     - 89.5 fF
   * - west port registers and output buffers over 300 fF
     - 2
     - 344.7 fF
   * - clock-gate enable net over 300 fF
     - 1
     - 333.3 fF

Estimate against route
----------------------

On the same database, global-route parasitics read -0.186 ns and sign-off -1.065 ns. The net by
net comparison (``flow/checks/route_correlation.py``) over the 237 nets of the 20 worst paths
found that detours and resistance play almost no part: routed length is within 5% of the guides on
every layer, and the wire resistance of the estimate is within 6% of extraction over the design.
The gap is capacitance. Extraction gave 0.23, 0.19 and 0.22 fF/um on Metal3, Metal4 and Metal5 on
those nets, with coupling 53%, 40% and 64% of it, against 0.183, 0.166 and 0.086 fF/um in the
platform's figures, and sign-off scales the slow corner by a further 1.12. With the extracted
figures (2.20, 1.86 and 2.20e-4 pF/um) the global-route estimate of run 10 reads -1.024 ns, within
0.05 ns of sign-off. A constant per layer still leaves a spread of about 0.2 ns between endpoints.

Fixes
-----

Every fix goes at the cause that the classes and the comparison point to.

* The flow estimates Metal3 to Metal5 at the capacitance above, and placement's wire estimate at
  0.205 fF/um.
* Repair never picks sg13g2_buf_1. On run 10 it drove up to 193 fF of routed wire at over a
  nanosecond a stage, on the reset tree and in the routed-database repair.
* Repair holds every net to 0.8 ns of slew at the slow corner. Liberty allows 2.5 ns, which let an
  sg13g2_xnor2_1 drive 177 fF at 1.7 ns in the check trees. The timing-driven placer leaves this
  limit out, because its repair passes then took more than ten times as long.
* Each SRAM output whose only load is a register gets an sg13g2_buf_4 across the halo from the pin,
  in two rows, held while the rest is placed. The first try moved the read registers themselves
  there. That filled the six rows between the halos of a pair, legalization pushed the clock gate
  copies out of the channels, and their registers were clocked 0.9 ns late (-2.12 ns after the
  tree), so that run was stopped after its clock tree.
* Port buffers stand at their pins, and the rsp_data and rsp_err registers stand next to the gate
  that drives their D pin. The output budget leaves about 4 ns after those registers.
* Repair sees the state loop's logic 1.2 times slower, which added 1.1 ns to the loop's worst path
  on run 10's tree, so that repair keeps the 1.0 ns reserve that the specification asks for.
* Legalization may move a cell up to 1,000 um across and 400 um up, since a channel can be full.

The clock gate copies stay at four registers each. One sg13g2_slgcp_1 with four registers and its
wire loads 16 fF and gives 0.12 ns of slew at the slow corner, and eight would pass the 150 ps
clock slew limit at the typical corner.

Run 11
------

.. image:: placement_read_buffers.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - TNS (ns)
     - Hold (ns)
     - Notes
   * - placement, before repair
     - -1.16
     - -32.3
     -
     - 735 read buffers, 946 port buffers, 129 response registers moved
   * - detailed placement, ideal clocks
     - +0.16
     - 0.00
     - -0.07
     - 69,552 cells, utilization 46.12% at the floorplan
   * - clock tree, after repair
     - +0.027
     - 0.00
     - +0.092 (fast)
     - 3,908 gate copies, loop derated
   * - global route, before repair
     - -0.559
     - -16.3
     - +0.059 (fast)
     - overflow 0
   * - global route, after repair
     - -0.123
     - -0.12
     - +0.100 (fast)
     - loop derated
   * - detailed route, extracted
     - +0.109
     - 0.00
     - -0.011 (fast)
     - 0 router violations after three antenna rounds
   * - routed-database repair, extracted
     - -0.258
     - -0.93
     - +0.095 (fast)
     - left out of the chain

With the estimate corrected, global route read -0.12 ns with the loop derated and extraction
+0.109 ns after detailed routing, so the estimate before routing is now within about 0.15 ns of
what extraction gives.

The repair on the routed database (``make eco``) took 34 minutes. It fixed the three hold misses at
the fast corner, of 11, 7 and 2 ps, into the tag and state macros. Its slew repair rerouted 1,971
nets, and two of its hold delay cells landed on the tag write data, one of them driving 72 fF at
1.05 ns, which made setup -0.258 ns and the tag macros' input slew 1.16 ns. Since neither WNS nor
the electrical count improved, the chain leaves it out and the final database comes from routing.

Sign-off of run 11
------------------

.. image:: routed.png
   :width: 600

The whole sign-off run (``signoff run signoff/ucluelet_llc.toml --record``) on run 11's final
database gives SIGNOFF FAIL, with 27 checks passed, slack failing on hold at the fast corner and electrical open on two slews. DRC has 0 violations (862 rules, 2,952 s), LVS and equivalence pass, and the IR drop fed at the straps' crossings is 0.104% on VDD (1.25 mV) and 0.101% on VSS (1.22 mV). Power on the workload is 122.5 mW.

Timing at sign-off, extracted, 5% OCV (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - func
     - +0.109 (TNS 0)
     - +0.031
     - +1.723
     - +0.014
     - +2.497
     - -0.017 (29 endpoints, TNS -0.199)
   * - shift
     - +22.64
     - +0.031
     - +25.60
     - +0.014
     - +27.22
     - -0.017 (the same 29)

Run 11's failures by class, as above:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints or pins
     - Worst
     - Total
   * - setup, every class of run 10
     - 0
     - +0.109 ns
     - 0
   * - hold, fast: mem_fill_data inputs into data_banks.fill_line
     - 25
     - -0.017 ns
     - -0.178 ns
   * - hold, fast: state loop into port B of the state macros
     - 2
     - -0.011 ns
     - -0.013 ns
   * - hold, fast: writeback_ingress.line into the tag macros' A_DIN[16]
     - 2
     - -0.007 ns
     - -0.008 ns
   * - slew, slow: data macro inputs
     - 2
     - 0.630 ns
     - -0.062 ns over
   * - capacitance, every corner
     - 0
     -
     -

``timing_classes.py`` puts the 25 inputs and the two tag pins in its 'other' row, since its classes
were written for run 10's failures; the rows above are read from that row's member list.

Run 10 against run 11:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - setup, func, slow (ns)
     - -1.065, TNS -203 over 813 endpoints
     - +0.109, TNS 0
   * - hold, fast (ns)
     - +0.030
     - -0.017 over 29 endpoints
   * - slew over the limit
     - 21 pins
     - 2 pins (0.630 and 0.622 ns against 0.595 ns)
   * - capacitance over the limit
     - 37 pins slow, 15 typical, 2 fast
     - none
   * - state loop, slow (ns)
     - 0.160
     - 1.784
   * - free sites within 50 um of the loop
     - 25,326
     - 21,275 (38,601 um2)
   * - clock insertion and skew, slow (ns)
     - 2.248 and 0.558
     - 2.366 and 0.543
   * - cells after detailed placement
     - 67,455
     - 69,552
   * - cells in the final database
     - 76,185
     - 78,255
   * - detailed route with antenna rounds (s)
     - 3,073
     - 3,784

Stage times on 8 threads: synthesis 63 s, floorplan, pins and grid 14 s, placement 155 s, scan
62 s, repair 548 s, detailed placement 63 s, clock tree 193 s, global route with repair 961 s,
detailed route with three antenna rounds 3,784 s, finish 17 s, views about 90 s a corner, and the
sign-off run 52 minutes. Repair after placement and at global route now takes longer,
because the slew limit and the corrected estimate give it more to do.

What is left
------------

Setup passes at every corner in both modes, and every capacitance and fanout limit is met.
Three misses are left.

* Hold at the fast corner: 29 endpoints miss by up to 17 ps, 25 of them mem_fill_data inputs into
  data_banks.fill_line, and four SRAM data pins (two tag, two state). The flow's own timing, with
  both corners in one session and sign-off's parasitics read back, sees only 7 endpoints under
  30 ps and none of the inputs. The likely cause is that the port budgets count from one mean clock
  arrival in that session, where sign-off times each corner alone with its own (2.09 ns slow,
  0.94 ns fast), so the inputs look about 1.1 ns safer to the flow. That is not confirmed yet. The
  next step is hold repair in a session with the fast corner alone, one delay cell at each pin
  that has the setup slack for it.
* Slew at two data macro inputs, 35 and 27 ps over the limit at the slow corner. A buffer at each
  pin is the planned repair, in the same pass.
* Neither change after freeze was applied, because the first needs 2,331 cells against its budget
  of 300 (see the README).

A script for that pass was tried on a copy of the routed database, with sign-off's parasitics.
It put 7 delay cells and 9 buffers in place, rerouted 76 nets with no router violation in 17
minutes, and on its own extraction then read +0.113 ns of setup, +0.036 ns of hold at the fast
corner and one SRAM input 5 ps over its slew limit. Its list of hold misses came from the
two-corner session, though, and missed the 25 inputs, so it was not taken into the chain and is
not in the repository.
