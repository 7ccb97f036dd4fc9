r03: clock tree at four taps
============================

The clock tree stage ran on the placed database of r02. The SRAM clock pins were taken off their nets before the
tree was built and hung on the nearest leaf of their own gated branch afterwards, so the tree builder did not put the
memories on a macro tree of their own. The SDC was then read again with propagated clocks and timing was repaired.

From the stage's log::

    Timing after clock tree
    core_clk                              -13.1
    core_clk                             -140.7     (hold, fast corner)
    Clock core_clk
     220.03 setup skew
    [INFO RSZ-0032] Inserted 3189 hold buffers.
    Timing after clock tree repair
    core_clk                                2.3
    core_clk                                5.0     (hold, fast corner)
    tns max 0.0
    tns min 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the tree
     - After the tree and repair
   * - Setup WNS at SS, ps
     - +14.9
     - +2.3
   * - Hold WNS at FF, ps
     - -14.0 (ideal clock)
     - +5.0
   * - Cells
     - 50,818
     - 54,652
   * - Placed cell area, um2
     - 6,819
     - 7,188

The skew of 220 ps comes from the gated branches, which the tree builder balances only coarsely against the free
branches. It costs about 3,200 hold buffers, most of them on the SRAM inputs and the short register-to-register
paths between gated and free branches. Reducing that skew is the first lever for the routed run: the port
registers must also stay within 30 ps of the mean arrival for the sign-off clocks check, which this run did not
measure.
