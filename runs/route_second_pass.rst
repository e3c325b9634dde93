Second pass to routing
======================

Run 10 started again from the floorplan, with three changes taken from run 8's route record,
and went on through the clock tree and global routing to detailed routing.

Floorplan and pins
------------------

Each check macro is narrower than the data macros and stands on the spine side of its column,
which leaves a pocket about 310 by 270 um on the edge side. In run 8 the west pocket filled with
snoop and AHB-Lite port registers pulled there by the west pins, and their wires could leave it
only through the gaps between macros. Both pockets now carry a hard placement blockage, so those
registers sit on the spine's west side, as the specification places them. The west and east pins
are spread along the whole edge, 100 um in from the core's corners, in place of its middle half.

The first try of the blockage took the wrong side for the east macro and blocked a 270 um band
across the whole spine. Placement then read a WNS of -0.75 ns and a TNS of -25.1 ns, and the
picture showed the empty band, so that run was stopped before its clock tree.

Clock wires
-----------

The clock nets now route on Metal4 and Metal5 only, whose resistance is about 0.65 ohm/um against
2.5 and 1.5 ohm/um on Metal2 and Metal3. The tree builder and repair estimate them with the mean
RC of those two layers in place of the platform's figure of 2.49 ohm/um, which averages every
layer.

Placement and clock tree
------------------------

.. image:: placement_pockets.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - Cells after detailed placement
     - 67,354
     - 67,455
   * - Utilization at the floorplan
     - 46.2%
     - 46.15%
   * - func WNS and TNS, ideal clocks (ns)
     - +0.02 and 0.00
     - +0.01 and 0.00
   * - shift WNS (ns)
     - 23.13
     - 22.22

The clock tree split the clock gates into 3,813 copies and built 1,377 buffers on clk (seven or
eight in each path) and 80 on hclk. After setup and hold repair, on placement parasitics::

    slow: worst setup slack -0.101 ns, worst hold slack 0.135 ns
    fast: worst setup slack 2.008 ns, worst hold slack 0.093 ns
    [INFO RSZ-0032] Inserted 349 hold buffers.

Run 8 needed 1,595 hold buffers. The project's clock script, run on this database with the
platform's clock RC rather than that of Metal4 and Metal5, read 3.230 ns of insertion delay and
0.728 ns of skew at the slow corner, and 2.004 and 0.502 ns at the fast one. These figures rest on
wire estimates only. The routed figures are in the table at the end.

Global route
------------

Global routing first ran with 0.65 of Metal2 and 0.5 of Metal3 held back. Overflow fell from
run 8's 1,202 to 7, all at the east end of the mouth of bank 1's second data-pair channel
(x = 2,182 um, y = 778 to 857 um). Timing on global-route parasitics, however, read::

    slow: worst setup slack -4.683 ns, worst hold slack -0.503 ns
    fast: worst setup slack 1.955 ns, worst hold slack -0.825 ns
    tns max -3157.957

The worst path runs from a bank-0 read register through the check-bit tree to ``rsp_data``. One
net in it, between two XNOR gates 94 um apart, carried 0.41 pF, the load of about 2.4 mm of wire::

     1    0.41    5.20    3.55    7.28 ^ _096375_/Y (sg13g2_xnor2_1)

Only Metal3 and Metal5 run horizontally, and half of Metal3 was held back, so the router met the
demand at the channels' mouths by detours. A trial from the same clock-tree database with 0.5 on
Metal2 and 0.25 on Metal3 routed with no overflow and read -0.449 ns and TNS -31.5 ns at the slow
corner, with hold at +0.105 ns (slow) and +0.011 ns (fast). The stage now uses those figures and
repairs slew, setup and hold on global-route parasitics, with each repair legalised and routed
again incrementally::

    Metal2          541906        218947           40.40%             0 /  0 /  0
    Metal3          975592        374962           38.43%             0 /  0 /  0
    Metal4          935253        223159           23.86%             0 /  0 /  0
    Metal5         1115283        150810           13.52%             0 /  0 /  0
    Total          3568034        967878           27.13%             0 /  0 /  0
    slow after repair: worst setup slack -0.186 ns, worst hold slack 0.217 ns
    fast after repair: worst setup slack 2.198 ns, worst hold slack 0.100 ns
    tns max -0.186

The share of each region's tracks in the guides (``reports/channels.rpt``) shows the spine as the
busiest region, with 61.8% of Metal2 and 49.3% of Metal3. The busiest channels, the first and
second data-pair channels of each column, take 36 to 38% of Metal3 and 26 to 37% of Metal5.

Antenna repair at global route ran for over 35 minutes on one round in the first try, inside the
maze router that reroutes the nets it touches. It is now left to the rounds after detailed
routing. check_antennas on the global routes found 631 nets over the ratio.

Detailed route
--------------

The detailed router took the global routes of the repaired database to no violation in 51 minutes
(three rounds of antenna diodes included). The first pass left 638 nets over the antenna ratio,
and the three rounds that followed left 37, 4 and none::

    [INFO DRT-0199]   Number of violations = 29164.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 638 net violations.
    ...
    [INFO ANT-0002] Found 0 net violations.

.. image:: routed.png
   :width: 600

Sign-off of the routed database
-------------------------------

The whole sign-off run on this database took 46 minutes, 2,740 s of it in the DRC deck. It
passed 27 checks, DRC (0 violations), LVS, routing, antennas, the grid, IR drop, power, gate-level
simulation, equivalence, crossings and the bench among them. Three failed::

    FAIL  slack        35 of 36 items passed, 626 s
        fail setup/func/slow_1p08V_125C: -1.0646 ns (at least 0), data_banks.g_bank[0].register_b[3]$_DFF_P_/Q to rsp_data[16]$_DFF_P_/D; 813 of 28501 endpoints miss, by 203 ns in all
    FAIL  electrical   11 of 19 items passed, 620 s
        fail slew/func/slow_1p08V_125C: 21 pins over; worst data_banks.g_bank[1].g_slot_a[0].u_data.u_macro/A_DIN[32] 0.7791 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 37 pins over; worst snp_addr[11]$_DFFE_PN0P_/Q 344.7 fF (at most 300)
        fail capacitance/func/typ_1p20V_25C: 15 pins over; worst data_banks.g_bank[0].g_slot_a[1].u_data.u_macro/A_DOUT[24] 80.56 fF (at most 64)
    ERROR record       0 of 1 items passed, 0 s

Hold passed at every corner in both modes, with +0.030 ns at the fast corner. The worst setup path
runs from a bank-0 read register through the (72,64) check tree into ``rsp_data``. Its XNOR and
NAND3 gates of the smallest size drive 40 to 110 fF of routed wire, where the global-route
estimate had left 0.19 ns of slack. The record check failed only because no run had been
recorded yet.

Timing repair on the routed database
------------------------------------

``flow/eco_timing.tcl`` repairs the routed database on parasitics that ``flow/extract.tcl``
extracts in a session of its own, scaled by 1.12 at the slow corner and 0.88 at the fast one.
Its first version extracted in the same session as the repair. Extraction changes the router's
patches in memory, and the detailed router then stopped on them::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2437.92, 316.8) end=(2438.16, 317.65), layer Metal2 on net net1824

With the extraction apart, the stage read the same slack as sign-off before the repair, which then
resized 561 cells, added 54 buffers for slew and capacitance and 135 hold buffers, and rerouted
2,955 nets to no violation, with two antenna rounds::

    before slow: worst setup slack -1.065 ns, worst hold slack 0.096 ns
    before fast: worst setup slack 2.335 ns, worst hold slack 0.030 ns
    tns max -206.707
    after, nominal RC slow: worst setup slack -1.151 ns, worst hold slack 0.258 ns
    after, nominal RC fast: worst setup slack 2.276 ns, worst hold slack 0.090 ns
    tns max -51.346

The total fell to a quarter, but the worst path got worse. It now runs from ``arbiter.op_p4`` into
the check macro of bank 1, through a chain of three ``fanout`` buffers of the smallest size that the
slew repair added in this stage, the first of them 1.15 ns. The setup repair sized those new nets
on placement estimates, before they were routed. A sign-off run on the repaired database, stopped
once its timing and electrical checks had reported, agreed::

    FAIL  electrical   7 of 19 items passed, 423 s
        fail slew/func/slow_1p08V_125C: 22 pins over; worst lookup.tag_macro[0].tag_array.u_macro/A_DIN[33] 1.24 ns (at most 0.5952)
    FAIL  slack        35 of 36 items passed, 486 s
        fail setup/func/slow_1p08V_125C: -1.7484 ns (at least 0), arbiter.op_p4[56]$_DFF_PN0_/Q to data_banks.g_bank[1].u_check.u_macro/A_DIN[8]; 353 of 28501 endpoints miss, by 161.7 ns in all

The repair stays in the flow as ``make eco`` but out of the chain to the final database, which is
built from the routed one. A second pass of setup repair on the rerouted database, with the
smallest buffer barred from the slew repair, is the next step.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, sign-off
     - Routed
     - Repaired on the routed database
   * - func WNS (ns)
     - -1.065
     - -1.748
   * - func TNS (ns)
     - -203
     - -161.7
   * - Failing endpoints
     - 813
     - 353
   * - Worst hold, fast corner (ns)
     - +0.030
     - met (every hold item passed)

Final sign-off run
------------------

The final database is built from the routed one. ``signoff run signoff/ucluelet_llc.toml --record``
on it took 48 minutes and gave the same figures as the first run on the routed database::

    FAIL  electrical   11 of 19 items passed, 270 s
    FAIL  slack        35 of 36 items passed, 271 s
    PASS  drc          3 of 3 items passed, 2860 s
    SIGNOFF FAIL ucluelet_llc (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

``signoff/pending`` was written after this run had started, so the run did not read it. A run of
only the two failing checks with the pending file, ``signoff run --only slack,electrical``,
reports both as open.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup typical (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold typical (ns)
     - Hold fast (ns)
   * - func
     - -1.065 (TNS -203)
     - +1.515
     - +2.386
     - +0.096
     - +0.092
     - +0.030
   * - shift
     - +20.45
     - +24.35
     - +26.48
     - +0.096
     - +0.092
     - +0.030

Other figures of the run: power 116.6 mW on the workload, IR drop 0.18% (2.2 mV), 0 DRC
violations, 76,185 placed cells without fill, utilization 55.8% of the core in the final database.
Sign-off's own clock figures, over the registers only, are 1.90 ns of mean latency and 0.53 ns of
skew at the slow corner. The project's checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock``, over every register and SRAM clock pin
     - insertion 2.248, 1.472 and 1.023 ns, skew 0.558, 0.382 and 0.276 ns (slow, typical, fast), pass
   * - ``make check-scan``
     - all nine chains flush with no wrong bit, pass
   * - ``make check-reset``
     - no control output unknown after reset, pass
   * - ``make check-size``
     - utilization 46.15% at the floorplan, pass; 67,455 cells after detailed placement against 31,000, fail

Stage times on eight threads were 52 s for synthesis, 12 s for the floorplan, pins and grid,
160 s for placement, 82 s for scan, 55 s for repair, 58 s for detailed placement, 175 s for the
clock tree, 584 s for global route with repair, 3,073 s for detailed route with three antenna
rounds, 17 s for the GDS and about 75 s for each corner's views.
