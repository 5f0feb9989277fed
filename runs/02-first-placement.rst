First placement of every level
==============================

Each level was synthesized and placed at full size on its designed floorplan (``make place``), with scan flops swapped in after the floorplan and clock gates from the RTL, and timed at the slow corner in both modes with ideal clocks.

First pass, commit 9116541
--------------------------

The first placement ran global placement, slew repair and legalization, with no timing repair.

- Slice: -94.3 ps, all in the arbiter's stage A. The worst path starts at ``u_timebase.phase[1]``, spends about 320 ps buffering the phase select to a fan-out of 45, then 15 levels of compare and select, and ends on a gate driving 17.5 fF to ``u_arbiter.group_stamp[6]``.
- Ingress: +76.7 ps.
- Top: -504 ps. The north pins of the 16 outputs were spread evenly over the width, so every egress wire from a slice ran up to 220 um east-west through the channels before climbing up to 445 um. A row adder's weak full-adder cell also drove a long wire.

::

    u_arbiter.group_stamp[6]$_DFF_P_/D   1007.7 arrival   913.4 required   -94.3 slack (VIOLATED)

Fixes
-----

- Timing repair (``repair_design`` and ``repair_timing``) after global placement at every level, then legalization, and a second pass at the top. At the slice this alone took stage A from -50.7 ps to +60.7 ps, so the arbiter RTL stays as written.
- Plane outputs interleaved over the slices (slice s serves outputs s, s + 4, s + 8 and s + 12), so the pins of outputs 0 to 15 run west to east with each group above the bus column that drives it. This is finding R10 of the review table. It took the top from -239 ps (repair alone) to +40.6 ps, and to +52.6 ps at commit e1f30d3.
- In the slice, the timestamp macros moved to the outer ends of their bus columns and cell density in the pin channels was capped at 25% during global placement. Global-route overflow fell from 50,123 to 20,799.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells placed
     - utilization
     - SLVT share
     - WNS func, before and after (ps)
     - WNS shift (ps)
   * - slice
     - 38,714
     - 39.5%
     - 5.2%
     - -94.3, +40.8
     - +769.9
   * - ingress
     - 13,807
     - 42.4%
     - 0.1%
     - +76.7, +101.5
     - +759.0
   * - top
     - 28,916 own, with taps
     - 10.5% of the free core
     - 14.8%
     - -504, +52.6
     - +386.7

The slice and ingress figures come from commit a20f2d4 at ``XPOINT_DEPTH`` = 8, and the top's from commit e1f30d3. Placed utilization is below the 46% and 48% targets on purpose: the clock tree, hold buffers and routing repair add 8 to 24% (finding R6), and the routed figure is the one that counts.

Slice congestion and bank hold (R9, R6)
---------------------------------------

A global-route probe after placement gave 23,965 overflow with a 25% reserve, 12,522 of it on M6, around x = 180 to 220 um over bus column 2 and its egress nets. This is still open for the routing pass.

A trial clock tree with the banks as ordinary sinks left 717 of the 4,792 bank input pins short of hold at the fast corner, the worst by -15.3 ps, so about 720 to 750 small buffers. The tree's latency was 334 to 360 ps with 26 ps of skew. Hanging the bank clocks on the nearest ungated leaf net instead made it worse (3,331 pins short, -87 ps), because some banks ended up 66 um from their clock driver.

Outline (R8)
------------

The die is 321.0 x 619.92 um, a ratio of 1.93:1 against the goal of 2.2:1, 12% short. The slices are 295.056 x 136.08 um, the ingress partition 314.064 x 21.6 um and the channels 11.88 um, all snapped to rows and tracks. The shortfall is over 5%, so it stands as a listed miss: the single stack of four slices sets the ratio, and we pad no area to reach it.

Not run
-------

Clock tree, routing and hold are not part of this run. The early sign-off (``make ci-early``) passed its five checks at every level on the placed DEF; at the top, paths into and out of the partitions were not judged, because their Liberty views did not exist yet.
