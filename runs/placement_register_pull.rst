Macro output registers at the pins
==================================

Run 3 tried the plan's rule that each macro's output register stands within 100 um of its
pin. After global placement the median distance from a data macro pin to its register was
200 to 840 um, because the registers follow their loads into the spine. We moved the 703
registers that take a macro output alone into the channel in front of their pins and let the
legalizer place them.

The wire moved to the other side of the register. Each register now drives its bit across
up to 800 um of column to the correction logic in the spine, and that path has no more room
than the macro path had::

    -0.771 data_banks.g_bank[1].register_b[119]$_DFF_P_ -> rsp_data[64]$_DFF_P_
    -0.685 data_banks.g_bank[0].register_a[85]$_DFF_P_ -> rsp_data[90]$_DFF_P_

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (placer's choice)
     - Run 3 (registers at the pins)
   * - WNS func (ns)
     - -0.29
     - -0.77
   * - TNS func (ns)
     - -9.8
     - -61.6
   * - Hold, ideal clocks (ns)
     - 0.10
     - -0.06

We took the step out again. The registers stay where timing-driven placement puts them,
between pin and spine. The plan's 100 um figure cannot hold for pins 800 um from the spine
unless the correction logic also moves into the columns. The comparison is not clean, because
the RTL changed between runs 2 and 3 as well.
