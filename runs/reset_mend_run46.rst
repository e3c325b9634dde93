Run 46: the AHB-Lite reset mend, rebuilt from synthesis
=======================================================

Run 44 signed off the base of the mended RTL, but the four-state reset check failed on its routed
netlist, because the AHB-Lite slave's data-phase flag had no reset until the first hclk edge.
Commit da7fcbd clears the flag at the hresetn pin, and the crossing is listed with its reason in
the three sign-off configurations. Run 46 is ``make views`` and then ``make signoff-record`` on
commit e7b2adf, which carries that RTL, in the working build from synthesis, with the base on 8
threads and the changes on ``ECO_CPUS``. Runs 47 and 48 are its two changes after freeze.

The base
--------

The flow went through without a stop. Global routing had no overflow (Metal2 43% used, Metal3
40%), and detailed routing ended with 0 violations. The routed fix added 198 delay cells at hold
endpoints and 15 buffers at SRAM inputs, and sized cells on the paths that missed setup at the
slow corner:

.. code-block:: text

   func slow: 198 hold endpoints timed for setup, 15 SRAM inputs over 0.54 ns
   func slow: 10 cells sized up, setup -0.051 ns (TNS -0.1) before, 0.078 ns (TNS 0.0) after
   213 cells added, 383 moved, 1034 nets rerouted

Stage times on 8 threads, up to the routed fix beside a CI run on the other 7 cores: synthesis 41 s, placement 111 s,
repair 359 s, clock tree 128 s, global route 607 s, detailed route 2,506 s, routed fix 904 s, views
57 to 66 s a corner.

The sign-off run passed every check:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 170 s
   PASS  slack        36 of 36 items passed, 229 s
   PASS  drc          3 of 3 items passed, 3890 s
   SIGNOFF PASS ucluelet_llc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The new crossing entry matched the flag, with the sign-off's note that a crossing of the scheme
``other`` is listed with its reason and not verified:

.. code-block:: text

   pass other/hresetn: 1 crossings
   pass reset/rst_n: 4 crossings

The worst setup path at the slow corner runs from a data bank's read register through the SEC-DED
correction to the response register, as on run 44:

.. code-block:: text

   Startpoint: data_banks.g_bank[1].register_a[50]$_DFF_P_
   Endpoint: rsp_data[36]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                                           0.0967   slack (MET)

The run was ``make signoff-record``, so its figures replaced run 44's in ``runs/signoff.csv``, and
the record check compared nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 44
     - Run 46
   * - Setup, func, slow / typical / fast
     - +0.112 / +1.909 / +2.589 ns
     - +0.097 / +1.821 / +2.555 ns
   * - Setup, shift, slow
     - +23.22 ns
     - +22.69 ns
   * - Hold, slow / typical / fast
     - +0.109 / +0.076 / +0.027 ns
     - +0.156 / +0.064 / +0.017 ns
   * - Worst SRAM input slew
     - 0.577 ns
     - 0.579 ns (limit 0.595 ns)
   * - State macros' port B (reserve 1.0 ns)
     - +1.272 ns
     - +1.818 ns
   * - Free sites within 50 um of the loop
     - 20,300 (36,832 um2)
     - 21,189 (38,445 um2)
   * - Clock insertion, slow; skew slow / typical / fast
     - 2.309 ns; 0.504 / 0.346 / 0.253 ns
     - 2.332 ns; 0.522 / 0.351 / 0.255 ns
   * - IR drop VDD / VSS
     - 0.114% / 0.191%
     - 0.099% / 0.105%
   * - Power on the workload
     - 122.7 mW
     - 123.2 mW
   * - Die area
     - 5,959,471 um2
     - 5,956,770 um2 (2,979.1 by 1,999.5 um)
   * - Cells as placed; utilization at the floorplan
     - 69,719; 46.14%
     - 69,926; 46.13%
   * - DRC, LVS, antenna
     - 0, pass, pass
     - 0, pass, pass

The core follows the synthesized cell area, so it is 1 um narrower than run 44's, and the macro
stacks are the same.

The project's checks
--------------------

Clock insertion and skew, scan flush (1,385 and 1,386 flops on chains 0 to 7, 454 on chain 8),
size and the state loop's reserve pass, and the four-state reset check now passes on the routed
netlist, where run 44 failed it with two samples:

.. code-block:: text

   RESET PASS
   state loop: 63 timed pins of 372 on port B, worst setup slack 1.818 ns
   pins under the 1.00 ns margin: 0

The first change after freeze (run 47)
--------------------------------------

The first change was built on run 46's base while the base signed off, with the flow and patch
that built run 45:

.. code-block:: text

   spread: 2002 cells placed from the copy, 2 timing-driven steps
   spread: 2635 cells placed from the copy, 2 timing-driven steps
   estimated slack of the spread placement: slow_setup -1.514 ns, slow_hold +0.230 ns
   func slow: 82 cells of the change sized up, setup -1.705 ns (TNS -254.5) before, -1.344 ns (TNS -135.9) after
   FAIL: 2734 cells (19 of them by the routed repair) and 40 diodes added, 0 moved, 2774 against the limit of 300

It added 2,715 cells (2,002 logic, 80 flops, 633 repair) and the routed fix's 19, moved none and
removed 1,267. Stage times: locate 327 s, edits 1,793 s, antennas 1,310 s, routed fix 1,435 s.

Its sign-off run (``--record``, in the patched copy) gave SIGNOFF OPEN, with 27 checks passed and
only the two rows of ``signoff/pending`` open:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 127 s
         fail setup/func/slow_1p08V_125C: -1.1714 ns (at least 0), address_compare.op_p3[18]$_DFF_PN0_/Q to
         address_compare.writeback_line[4]$_DFFE_PP_/D; 173 of 28782 endpoints miss, by 102.9 ns in all
   OPEN  goals        3 of 4 items passed, 0 s
         fail eco_cells_added_or_moved: 2734 (at most 300)
   SIGNOFF OPEN ucluelet_llc_eco1 (not signed off): 27 passed; open: slack, goals

Setup is +1.468 ns at the typical corner and +2.371 ns at the fast one, shift +22.66 / +25.58 /
+27.18 ns, and hold +0.181 / +0.093 / +0.034 ns. DRC (0), LVS, equivalence, frozen, crossings,
clocks, IR (0.105% on VSS, 0.109% on VDD) and the electrical limits pass, and power on the
workload is 124.6 mW. The worst path leaves ``address_compare.op_p3[18]``, and some 30 cells of the
change's compares and multiplexers, with 8 buffers, take the 8.3 ns from its Q to the D pin of a
register that the locator rebuilt because the uncached WRITE changes its enable:

.. code-block:: text

     2   19.5061  0.1483  0.4003   2.3821 ^ address_compare.op_p3[18]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     5  159.4370  0.2655  0.3339   2.9122 ^ eco1_cell1871/X (sg13g2_buf_4)
     1   38.6242  0.5283  0.6187   3.5309 ^ eco1_cell98/Y (sg13g2_xnor2_1)
     ...
     8  202.4019  0.0880  0.1502  10.1279 v fanout55108/X (sg13g2_buf_16)
     1   14.2306  0.2778  0.2454  10.6962 ^ eco1_cell915/Y (sg13g2_o21ai_1)
                  0.2778  0.0018  10.6980 ^ address_compare.writeback_line[4]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                 -1.1714   slack (VIOLATED)

Of the project's checks, clock insertion and skew (2.347 ns and 0.533 ns at the slow corner),
scan flush (8 chains of 1,394 to 1,397 flops on clk), four-state reset pass, and the cell count
and the state loop's reserve fail:

.. code-block:: text

   state loop: 63 timed pins of 372 on port B, worst setup slack 0.068 ns
   worst path: address_compare.op_p3[19]$_DFF_PN0_/Q to state_loop.state_1.u_macro/B_DIN[7]
   pins under the 1.00 ns margin: 40

The second change after freeze (run 48)
---------------------------------------

The second change was built on run 47 while the first change signed off:

.. code-block:: text

   spread: 147 cells placed from the copy, 2 timing-driven steps
   estimated slack after repair: slow_setup -1.078 ns, slow_hold +0.244 ns
   spread: 223 cells placed from the copy, 2 timing-driven steps
   PASS: 245 cells (2 of them by the routed repair) and 7 diodes added, 0 moved, 252 against the limit of 300

It added 243 cells (147 logic, 20 flops, 76 repair) and the routed fix's 2, and removed 53. Stage
times: locate 129 s, edits 2,350 s, antennas 574 s, routed fix 574 s.

Its sign-off run gave SIGNOFF OPEN, with 28 checks passed and only slack open under its row:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 135 s
         fail setup/func/slow_1p08V_125C: -1.2317 ns (at least 0), address_compare.op_p3[19]$_DFF_PN0_/Q to
         address_compare.writeback_line[4]$_DFFE_PP_/D; 188 of 28822 endpoints miss, by 117.4 ns in all
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN ucluelet_llc_eco2 (not signed off): 28 passed; open: slack

The worst path is the first change's, through the same cells into the same register, and has no
cell of the second change. It is 0.06 ns slower than on run 47, after the second change's route
beside it. Setup is +1.468 ns at the typical corner and +2.371 ns at the fast one, shift +22.51 /
+25.48 / +27.14 ns, and hold +0.182 / +0.106 / +0.052 ns. DRC (0), LVS, equivalence, frozen,
crossings, clocks, IR (0.105% on VSS, 0.122% on VDD) and the electrical limits pass, and power on
the workload is 124.8 mW.

Of the project's checks, clock insertion and skew (2.347 ns and 0.532 ns at the slow corner), scan
flush (8 chains of 1,396 to 1,399 flops on clk, 462 on hclk), four-state reset and the cell count
pass. The state loop's reserve fails on the first change's paths:

.. code-block:: text

   state loop: 63 timed pins of 372 on port B, worst setup slack -0.041 ns
   worst path: address_compare.op_p3[19]$_DFF_PN0_/Q to state_loop.state_1.u_macro/B_DIN[7]
   pins under the 1.00 ns margin: 40

What went unchecked
-------------------

``make signoff-record`` ended with status 1, from the project's checks of the two changes that fail
under their rows. Its last step gathered the changes' rows into ``runs/signoff.csv``. The
hand-off views of the three levels (``make handoff``, ``make handoff-eco1`` and ``make
handoff-eco2``) were written from runs 46, 47 and 48 in the same build, about 6 minutes a level
on 3 cores, and nothing reads them back beyond the hand-off's own SDC check. No clean-checkout ``make signoff`` has run on this
commit.

.. image:: routed.png
   :width: 100%

Run 46's routed layout, from ``flow/picture.py``.
