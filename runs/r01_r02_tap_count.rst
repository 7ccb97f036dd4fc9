r01 and r02: tap count
======================

The fractional-delay filter length is the block's sizing parameter. Both runs took the full RTL through ORFS
synthesis and the project's floorplan, scan, grid, global placement, scan stitching and placement stages, with the
outline sized from the synthesized area at 54% utilization and 1.5:1. The only difference was ``FD_TAPS``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01, ``FD_TAPS`` 3
     - r02, ``FD_TAPS`` 4
   * - Synthesized cells (with the four SRAMs)
     - 49,723
     - 53,480
   * - Synthesized area, um2
     - 7,321
     - 7,774
   * - Die, um
     - 144.99 x 97.47
     - 149.31 x 100.17
   * - Placed cells (no taps, no SRAMs)
     - 47,993
     - 50,818
   * - Placed cell area, um2
     - 6,425
     - 6,819
   * - Setup WNS at SS after placement, ps
     - +20.2
     - +14.9
   * - Hold WNS at FF, ideal clock, ps
     - -14.1
     - -14.0

The flow's timing report after placement (r02)::

    Timing after placement
    core_clk                               14.9
    core_clk                              -14.0     (hold, fast corner)
    tns max 0.0

The worst setup endpoint in r02 is ``coef.entries[20]`` (arrival 814.0 ps against 828.9 ps required), the entry add
of the coefficient unit. Repair removed more buffers than it added, so placement lowers the synthesized count.

Four taps come nearest 50,000 placed cells (818 over, against 2,007 under at three taps) and meet the placement
mark of the specification (worst setup slack no worse than -44 ps) with margin, so ``FD_TAPS`` is 4. Throughput is
unchanged, since every tap count runs two samples a cycle. The bench cases were regenerated at four taps and all
eleven bench runs pass.

Not checked in these runs: routing, extracted parasitics and the sign-off timer. Timing on the SRAM paths rests
on the typical-only macro view with its 10% derate, so it is an estimate.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` (``make check-floorplan``) on the placed database of r02, excerpt::

    ok   utilization            55.4% of the core (at most 70%)
    ok   fast_vt                0 of 50818 cells SL, 0.0% (at most 25%)
    ok   replicas               5 flops: adv_band, adv_delay_x, adv_delay_y, adv_output, adv_rotator
    ok   macros/order           west to east: delay_line_x.memory_lower.memory, delay_line_x.memory_upper.memory, delay_line_y.memory_lower.memory, delay_line_y.memory_upper.memory
    ok   macros/orientation     delay_line_x.memory_lower.memory MX
    ok   keepout/channel        delay_line_x.memory_lower.memory channel 6.048 um wide, 0 cells or rows inside
    ok   pins/edges             every pin on its edge, din sample 0 south and sample 1 north
    ok   pins/core_clk          core_clk at 48% of the south edge
    ok   m7/share               784 of 2333 M7 tracks reserved, 33.6%
    ok   m7/stripes             16 full-height stripes, pitch 9.280 um, blocked on M7 V6 V7
    ok   m7/free                0 signal shapes in the reserved stripes
    ok   m7/grid                0 supply straps in the reserved stripes
    ok   scan/chains            9 chains, lengths 512 512 512 512 512 512 512 513 195
    Floorplan check: all passed

The check was seen to fail on a bad input: the same database with macro ``delay_line_y.memory_lower.memory`` turned
to R0 gives::

    FAIL macros/orientation     delay_line_y.memory_lower.memory R0
    FAIL macros/row             delay_line_y.memory_lower.memory at y 34.680, core edge 1.080
    FAIL keepout/channel        delay_line_y.memory_lower.memory has no placement blockage on its west side
    Floorplan check: 3 failed

and the script exits with status 1.
