12 Top: partition clock feeds and buffers at the partition pins
================================================================

Run 04's top missed setup by 339 ps (TNS -34.4 ns) and left 446 router violations. Nearly all the misses ran from slice outputs to the north pins: the slice's pin drove up to 49 fF of the top's wire before the first buffer, with 0.78 ns of slew, and the partitions' registers were clocked 60 to 125 ps after the top's.

Causes
------

- The tree builder took each partition's clock pin as a sink and balanced it to the earliest sink behind it in the view, which in the slice is a memory clocked ahead of the registers on purpose. So every partition pin got its clock early by the partition's own latency, and the partitions' registers late by the difference.
- The top's rows ended 2 um from each partition, which left no row in the 3.24 um north and south margins. The buffers for slice 3's egress pins and the ingress strip's outer pins went into the nearest channel, up to 140 um away across a partition, and the partition pins drove that wire, while their views were timed for 5 fF.
- Legalization put about 5,000 repeaters of the buses into the 3 um column of rows in the west margin, whose wires then overflowed there.

Fix
---

Commit 960f5c6 (with the router hook of ce082a0):

- The partitions' clock pins leave the tree before it is built. Each gets a feed from the clock port with a repeater in every channel on the way, shared among the feeds that pass, and delay buffers before its last buffer, trimmed at each corner so that the pin's arrival plus the latency that the partition's view gives meets the mean arrival at the top's registers. The view gives the earliest and latest clock-tree paths, and where the registers' mean lies between them was measured on the routed partitions (``partition_clock_share`` in flow/xbar/setup.tcl).
- The top's tree is SLVT and the feeds' delay buffers RVT, since the partitions' latency is 1.55 to 1.6 times as long at SS as at FF and an LVT tree's about 1.7 times.
- The feeds' long wires keep to M6 and M7.
- Rows reach one row short of the partitions, and a buffer stands on the row beside every partition output, with the short net kept from repair.
- The rows of the west margin beside the partitions are removed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04 (f27eb05), planned slices
     - this run (960f5c6), taller slices
   * - setup at SS, func (flow)
     - -339.0 ps, TNS -34.4 ns
     - -27.5 ps, TNS -27.5 ps (one endpoint)
   * - hold at FF (flow)
     - +7.2 ps
     - +28.5 ps
   * - router violations
     - 446
     - 0
   * - hold buffers
     - 3,321
     - 11,126
   * - partition registers against the top's mean arrival, core_clk
     - 60 to 125 ps late
     - -25.6 to +20.2 ps over all partitions and both corners

The worst remaining path is ``egr_credit[8]`` from the north pins down to slice 0, about 540 um, at -27.5 ps. The egress data paths of run 04 now meet (+4.6 ps). The 11,126 hold buffers come from the top's routed hold repair at a 30 ps margin with both corners loaded, which the partitions no longer use; they have not been examined.

The top's stages of this run were run with the stage scripts as the Makefile runs them, on the partitions' views of runs 10 and 11, and then once more by make: the partitions' layouts and views came out byte for byte the same.

Flat timing and own checks
--------------------------

``make check-flat`` read every level's final netlist and parasitics together: in func, setup -28.3 ps at SS on the same ``egr_credit[8]`` path (the only miss) and +164.3 ps at FF, hold +21.3 ps at SS and +8.1 ps at FF; shift passes (setup +229.8 ps, hold +8.1 ps). Run 04's layouts had given -152 ps and -11.4 ps. ``make check-scan`` flushed every chain of every level (39,672 flops at the top, all intact), ``make check-reset-x`` passed (18 core and 6 ring control outputs known), and ``make check-targets`` passed at the ingress partition and the top and failed at the slice on its listed utilization. The top's port registers sit within 8.8 ps of each other at SS, and within about 6 ps of the mean of all its registers.

Whole sign-off
--------------

VERDICT
