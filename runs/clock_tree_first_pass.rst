First clock tree of the full design
===================================

Run 8 built the clk and hclk trees on the placed database of run 4 and repaired setup and
hold at the slow and fast corners. All figures here use placement parasitics, so they are
estimates until the routed design is extracted.

.. image:: clock_tree.png
   :width: 600

How the tree is built
---------------------

A trial on an earlier netlist showed the problem that shapes ``flow/cts.tcl``. The tree
builder gives each clock gate a subtree of its own below a leaf of the main tree. A gate
that clocks a whole register bank then puts its flops over a nanosecond behind the others::

    slow: 9058 register and 16 macro clock pins
      insertion 3.965 ns (limit 3.0), skew 1.470 ns (limit 0.6), macro lead 1.043 ns (limit 0.2)
    FAIL slow

So the stage first splits every clock gate into copies by location, each driving a few
registers next to it, and builds trees only from the two clock ports. A copy then stands in
for a leaf buffer. SRAM clock pins that lead the registers' mean arrival by more than
``MACRO_LEAD`` get a buffer in front of them, in up to three rounds.

The same trial also showed that the scan enable must be free while ``repair_design`` runs
after the split. With it held at 0 the net to the new copies stayed unbuffered, and the
first timing report read -141 ns on ``scan_en`` to a copy's ``SCE``.

Run 8
-----

The split made 2,249 copies with at most four registers each. The tree took 6,828 sinks on
clk (depth 7 to 8) and 462 on hclk. Setup repair left 1,109 endpoints short at first, mostly
the data macro reads into ``rsp_data`` and the slot registers, and hold repair inserted
1,595 delay cells::

    [INFO RSZ-0046] Found 1799 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1595 hold buffers.
    slow: worst setup slack -0.390 ns, worst hold slack 0.110 ns
    fast: worst setup slack 2.008 ns, worst hold slack 0.033 ns
    tns max -18.827

The clock check failed at both corners. The latest sink was a slot register behind a gate
copy whose four registers lay far apart, so the copy drove 0.28 pF with a 1.8 ns slew::

    3    0.284    1.777    1.387    3.999 ^ data_banks.g_bank[1].u_gate_read_a.u_gate_copy27/GCLK (sg13g2_slgcp_1)

The split had only bounded the count of each group, and bisection by count can leave a
group that spans a macro's width. We now split until every group also fits within
``CTS_GATE_SPAN`` (40 um). Two trials of the tree alone, without repair, gave the figures
below. The second also raised ``MACRO_LEAD`` from 0.1 to 0.15 ns, because a buffer placed
outside a macro's halo overshot and made a tag macro the latest sink.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner (fast)
     - Run 8
     - Span bound
     - Span bound, lead 0.15 ns
   * - Gate copies
     - 2,249
     - 4,336
     - 4,336
   * - Insertion delay (ns)
     - 4.117 (2.252)
     - 3.101 (1.953)
     - 3.087 (1.950)
   * - Skew over every sink (ns)
     - 1.639 (0.741)
     - 0.675 (0.478)
     - 0.661 (0.475)
   * - Macro lead (ns)
     - 0.066 (0.046)
     - 0.065 (0.073)
     - 0.135 (0.073)

The fast corner now passes. At the slow corner the spread of the registers themselves is
what remains: the earliest register is in the status snapshot, high in the spine, and the
latest ones sit by the south pins. About 1.2 ns of the insertion delay is spent before the
first branch of the tree, on the wire from the clock pin at the southeast corner to the
root. Both are open, and run 8's routing went ahead on its own tree, so that overflow and
DRC counts are known early.
