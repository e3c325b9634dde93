Continuous-integration flow and placement on the current RTL
============================================================

Run 7 is the flow as continuous integration runs it, from an empty key store, followed by
repair and detailed placement. The RTL changed while it ran, so the stages from synthesis
on ran twice: the first pass (RTL of 18:42) gave the times below, and the second (RTL of
18:47, with new decode and response queue) gave the figures. Both passes met every check.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - Synthesis
     - 141
   * - Floorplan, macros, scan flops
     - 14
   * - Pins
     - 3
   * - Supply grid
     - 15
   * - Global placement and legalization
     - 330
   * - Scan stitching and both timing reports
     - 111
   * - Log check
     - 1
   * - ``signoff run --early``
     - about 130
   * - Floorplan and scan check
     - 10
   * - Repair (second pass)
     - 126
   * - Detailed placement and both reports (second pass)
     - 131

Through the checks that is about 12.5 minutes on 8 threads, on a machine shared with other
runs. The early run in continuous integration used a stand-in ``design.json`` from the build
area. Once the repository had its own, the same run on the run 7 database passed too::

    PASS  exceptions   3 of 3 items passed, 100 s
    PASS  constrained  19 of 19 items passed, 100 s
    PASS  sdc          21 of 21 items passed, 101 s
    SIGNOFF PARTIAL ucluelet_llc (not signed off): 4 passed; not applicable: placement

The floorplan and scan check::

    ok   utilization at the floorplan 46.1%
    ok   core 2965 by 1973 um, die 3006 by 2017 um
    ok   14 macros inside the core, apart, R0 or MX, each with its keep-out
    ok   chains {0: 1458, 1: 1458, 2: 1457, 3: 1458, 4: 1458, 5: 1457, 6: 1458, 7: 1457, 8: 452}
    floorplan and scan targets met

The same check failed, as it should, on a copy of the database with one SRAM turned R180 and
one scan data pin cut::

    FAIL data_banks.g_bank\[0\].g_slot_a\[0\].u_data.u_macro is R180, only R0 and MX are allowed
    FAIL chain 7 does not reach scan_out[7]
    FAIL 1313 scan flops on no chain
    5 failed

The log check failed on a run whose SDC named a port that does not exist::

    constraint matches nothing: [WARNING STA-0366] port 'no_such_port' not found.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Cells at synthesis (ABC buffers)
     - 109,770 (58,224)
     - 110,238 (58,507)
   * - Flops
     - 11,939
     - 12,113
   * - Cells as placed
     - 70,546
     - 71,002
   * - Core (um)
     - 2963 by 1969
     - 2965 by 1973
   * - Utilization, floorplan and after repair
     - 46.2%, 52%
     - 46.1%, 52%
   * - WNS func (ns)
     - -0.08
     - -0.16
   * - TNS func (ns)
     - -0.10
     - -0.51
   * - WNS shift (ns)
     - 23.04
     - 23.14
   * - Hold, ideal clocks (ns)
     - -0.08
     - 0.07

The placement goal holds. The worst path now starts at a port: ``mem_wb_ready``, 4.2 ns
outside, drives the writeback quota counter's update through a wire of 1.2 ns from the south
edge and an adder, 18 cells in all::

    4.200 ^ input external delay
    4.362 ^ mem_wb_ready (in)
    7.884 ^ writeback_quota_unit.count[4]$_DFF_PN0_/D
    -0.158   slack (VIOLATED)

On the same database ``signoff run --only crossings`` passed all five items once the
handshake registers were named as the tool's drafts showed them::

    PASS  crossings    5 of 5 items passed, 56 s

The layout is in ``placement.png``. Routing, overflow, DRC and the clock tree were not run
here.
