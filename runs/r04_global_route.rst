r04: global route at four taps
==============================

Global routing ran on the clock-tree database of r03, on M2 to M7 with the reserved M7 stripes blocked. It
finished with no overflow on any layer. Timing was estimated from the global routes, repaired (setup at SS with
both Vts, hold at FF with a 5 ps margin), legalized and routed incrementally.

From the stage's log::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              357098        188662           52.83%             0 /  0 /  0
    M3              475005        160120           33.71%             0 /  0 /  0
    M4              365943         68888           18.82%             0 /  0 /  0
    M5              362766         11017            3.04%             0 /  0 /  0
    M6              242175         11201            4.63%             0 /  0 /  0
    M7              149552           197            0.13%             0 /  0 /  0
    Total          1952539        440085           22.54%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 345703 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route, before repair
     - After repair
   * - Setup WNS at SS, ps
     - -36.7
     - +2.3
   * - Setup TNS, ps
     - -979.9
     - 0
   * - Hold WNS at FF, ps
     - -42.8
     - +5.0

The global-route estimate costs about 40 ps against the placement estimate on the worst paths, and one round of
repair recovers it. With no overflow and timing met at the flow's corners, detailed routing was started from this
database. M2 carries half its capacity and M5 to M7 very little, so the block has routing room. The M7 usage of 197
tracks is the clock and the longest broadcasts, all outside the reserved stripes.
