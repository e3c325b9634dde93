First global route of the full design
=====================================

Run 8 went on from its clock tree into ``flow/route.tcl``. Global routing on Metal2 to
Metal5, with the floorplan's adjustments of 0.65, 0.5, 0.15 and 0.15, took 16 minutes
after pin access and ended with overflow, which the stage reports and passes on to
the detailed router::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          387498        180174           46.50%             0 /  3 / 294
    Metal3          669727        319753           47.74%             7 /  0 / 530
    Metal4          954336        291026           30.50%             0 /  5 / 264
    Metal5         1140273        246366           21.61%             7 /  0 / 114
    Total          3151834       1037319           32.91%            14 /  8 / 1202

All 1,202 overflowed tracks of the congestion report lie in the west column, in 862 global
routing cells with no capacity left. They sit at its two ends: over the west edge, where
the snoop and AHB-Lite pins enter (``snp_addr``, ``ahb_haddr``, ``ahb_hrdata``), and at the
column's spine end between y = 600 and 1,100 um, where the channel of the second data pair
of bank 0 (words 2 and 3) opens on the spine. The east column, which carries no port
wires, has none.

The guides give the share of each region's tracks in use. The spine is the busiest region,
and channel 3 of each column, the channel of the second data pair, is the busiest channel:

.. list-table::
   :header-rows: 1

   * - Region
     - Height (um)
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - west channel 1
     - 103.5
     - 21.0%
     - 26.9%
     - 4.2%
     - 32.9%
   * - west channel 3
     - 103.5
     - 33.7%
     - 44.2%
     - 23.1%
     - 39.5%
   * - west channel 4
     - 103.5
     - 27.0%
     - 36.2%
     - 8.9%
     - 25.9%
   * - east channel 1
     - 103.5
     - 21.4%
     - 28.7%
     - 4.0%
     - 31.4%
   * - east channel 3
     - 103.5
     - 26.5%
     - 31.0%
     - 7.4%
     - 35.9%
   * - spine (1,394 um wide)
     - 1969.4
     - 52.8%
     - 43.5%
     - 40.6%
     - 21.2%

The shares count every guide box as one track along its layer, pin patches included, so they
read higher than the router's own usage and serve to compare regions. Channels 2 and 5, the
81 um gaps where the macros do not face each other, carry almost nothing.

Timing on global-route parasitics fell well below the figures after the tree, and hold
went negative at both corners. We have not traced these paths yet::

    slow: worst setup slack -1.827 ns, worst hold slack -0.872 ns
    fast: worst setup slack 2.213 ns, worst hold slack -0.595 ns
    tns max -457.202

Antenna repair after global routing then ran for an hour without finishing, and we stopped
it. A backtrace of the stage showed it rerouting in the maze router on behalf of the repair::

    grt::FastRouteCore::mazeRouteMSMD
    grt::GlobalRouter::updateDirtyRoutes
    grt::GlobalRouter::repairAntennas

Each of its five rounds reroutes the nets that it touched through the same overflowed
cells. We now run one round there (``ANTENNA_GLOBAL_ROUNDS``) and leave the rest to the rounds
after detailed routing. Detailed routing, the DRC and antenna counts and the GDS were not
reached in this run.

What follows from this run: the port wires of the west interfaces need their own path across
the column (a gap between macros or pins moved onto the spine's edge), and the channel of
the second data pair needs either more width or fewer wires across it. The next run will show
how long antenna repair after global routing takes once the overflow is gone.
