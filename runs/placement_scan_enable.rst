Scan enable held during setup repair
====================================

Run 4 kept the scan enable free through the whole repair stage. repair_design buffered its
12,000 loads as intended, but repair_timing then took every SCE pin for a func endpoint
and started from 12,057 failures::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -4.151 | -334.9 | -25363.6 | 12057 | completion.writeback_allocate_index\[1\]$_DFFE_PN0P_/SCE
    final | 1 | 623 | 23 | 0 | 41 | +0.1% | -0.583 | -199.6 | -360.6 | 3163 | rsp_data\[5\]$_DFF_P_/D

Those paths exist only in shift, at 40 ns, where they have 23 ns to spare. For run 5 the
repair stage frees the enable for repair_design only and holds it at 0 again for
repair_timing. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - WNS func (ns)
     - -0.57
     - -0.08
   * - TNS func (ns)
     - -28.0
     - -0.10
   * - Failing func endpoints
     - 20 or more
     - 2
   * - WNS shift (ns)
     - 23.04
     - 23.04
   * - Hold, ideal clocks (ns)
     - -0.08
     - -0.08
   * - Cells as placed
     - 77,700
     - 77,775

Run 5 meets the placement goal (no worse than -0.42 ns in func, clean in shift). Its worst
path runs from a bank 0 read register through the syndrome and correction to the
``rsp_data`` port register at the north edge, 19 cells and 7.78 ns, of which 1.1 ns is one
NAND3 driving the wire to the north::

    0.547 ^ data_banks.g_bank[0].register_a[59]$_DFF_P_/Q
    7.218 v _156109_/Y (sg13g2_nand3_1)
    7.776 v rsp_data[59]$_DFF_P_/D
    -0.081   slack (VIOLATED)

The hold figure is a removal check on a reset synchroniser's output with ideal clocks, and
waits for the clock tree. The SRAM outputs see 0.07 pF against their 0.06 pF limit on one
pin. Routing, overflow and DRC were not run.

Stage times on 8 threads, on a machine shared with other runs: synthesis 137 s, floorplan
8 s, pins 2 s, grid 15 s, global placement 326 s, scan stitching with both timing reports
147 s, repair 197 s, detailed placement with both reports 167 s.
