Shared tie cells
================

Every flop without a reset holds its RESET_B pin high, because each flop of the kit has a
reset pin. repair_tie_fanout gave each of those pins a tie cell of its own, 10,299 tie-high
and 2,084 tie-low cells in run 5, and its ``-max_fanout 8`` option did not change that.

For run 6 the place stage lets up to eight constant pins in one 20 um tile share one tie
cell, after legalization, so placement itself is the same as in run 5::

    removed 7229 tie cells

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - Cells as placed
     - 77,775
     - 70,546
   * - Cell area (um2)
     - 1,349,077
     - 1,296,612
   * - Utilization after repair
     - 53%
     - 52%
   * - WNS func (ns)
     - -0.08
     - -0.08
   * - TNS func (ns)
     - -0.10
     - -0.10

Timing did not move, since tie nets carry constants. The remaining tie cells drive pins
that are more than a tile apart, mostly the SRAMs' test inputs.
