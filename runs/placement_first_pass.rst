First placement of the full design
==================================

Runs 1 and 2 took the first complete RTL through synthesis, floorplan, pins, grid, global
placement, scan stitching, repair and detailed placement at 120 MHz.

Synthesis gave 105,264 cells, of which 56,211 were buffers from ABC. The floorplan removes
those, which leaves 49,440 cells, 11,935 flops and 49 clock gates beside the 14 SRAMs. At 46%
utilization the core is 2947 by 1962 um. Both columns and the spine came out as planned, with
a spine of 1,378 um.

Run 1 repaired with the scan enable and test_mode both free, so that repair would buffer the
enable and the reset bypass. repair_timing then spent its effort on reset paths through the
bypass multiplexer, which are only real in shift, and stopped early::

    final |  2 |  680 | 20 | 0 | 4 | +0.1% | -0.483 | -142.7 | -413.6 | 3451 | registers.ce_latest_address\[20\]$_DFFE_PN0P_/RESET_B
    [WARNING RSZ-0062] Unable to repair all setup violations.

In func the worst paths were in the RTL: a P6 select register that fans out to every read-data
multiplexer ahead of the syndrome, decode and response error (37 levels, 8.14 ns), and
``rsp_ready`` used combinationally for the response queue's shift enables (29 levels after
3.3 ns outside).

For run 2 we held test_mode at 0 in the repair stage and let repair_timing work on all
failing endpoints (``-repair_tns 100``, last gasp on).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - WNS func (ns)
     - -0.44
     - -0.29
   * - TNS func (ns)
     - -73.8
     - -9.8
   * - WNS shift (ns)
     - 22.74
     - 22.74
   * - Cells as placed
     - not kept
     - 76,733

The worst path of run 2 was a data macro output to its read register, with three wire
buffers after the 6.83 ns access::

    6.826 ^ data_banks.g_bank[1].g_slot_b[2].u_data.u_macro/A_DOUT[48]
    7.963 ^ data_banks.g_bank[1].register_b[48]$_DFF_P_/D
    -0.288   slack (VIOLATED)

The RTL changed between the two runs (response queue, data banks and synchroniser), so part
of the gain is the RTL's.
