Placement with two writeback entries
====================================

Run 9 placed the design with WB_DEPTH = 2, the smallest depth the specification accepts and the
one nearest the planned cell count. The flow had synthesised every earlier run with WB_DEPTH = 4,
because its settings passed the parameter to Yosys apart from the RTL's default. The setting now
follows the RTL. The RTL of this run also has the parallel bank decode, the response queue that
writes every incoming beat at its tail, and the registered drain event of the writeback buffer.

.. image:: placement.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (WB_DEPTH 4)
     - Run 9 (WB_DEPTH 2)
   * - Flip-flops at synthesis
     - 12,113
     - 11,516
   * - Cells after detailed placement
     - 71,002
     - 67,354
   * - Core
     - 2,965 by 1,973 um
     - 2,940 by 1,954 um
   * - Utilization at the floorplan
     - 46.1%
     - 46.2%
   * - func WNS and TNS (ns)
     - -0.16 and -0.51
     - +0.02 and 0.00
   * - shift WNS (ns)
     - 23.14
     - 23.13
   * - Hold, ideal clocks (ns)
     - +0.07
     - -0.02

Timing is at the slow corner with 5% derate, 250 ps uncertainty, ideal clocks and placement
parasitics, from ``reports/detail_func.summary`` and ``detail_shift.summary``::

    worst slack max 0.02
    tns max 0.00
    worst slack min -0.02

The scan chains hold 1,383 flops each on chains 0 to 7 and 452 on chain 8. The cell count is still
more than twice the plan's 31,000, which the specification's Cells section records as an open
item. The clock tree and routing of runs 8 and later still start from the database of run 7.
