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

``signoff run signoff/xbar.toml`` at commit 960f5c6 on this layout, with the partitions' views and GDS of runs 10 and 11, 8 cores, 60 minutes, most of them in DRC:

::

    SIGNOFF FAIL xbar (not signed off): 24 passed; failed: placement, ir, slack, electrical, levels, record

Passed among others: routing, DRC, LVS, structure, equiv, rtl, parasitics, power (658.6 mW for the plane), clocks, crossings, bench, gatesim (20 of 20), coverage, mutants. Run 09 had failed all of routing, DRC, LVS, structure, equiv, rtl, parasitics, power and gatesim. Hold passes (+17.5 ps at FF). The misses:

- slack: ``setup/func/SS: -0.066729 ns ... u_slice0/row_part_occ[106] to g_row_adder[15].u_row_adder.row_total_occ[5]``, 35 of 9,349 endpoints, and ``output_setup/func/SS: -0.001843 ns``, ``u_slice0/egr_data[28]``. The flow read +4.0 ps on the row adder paths: on long M6 and M7 wires the router's extraction gives about half the delay of sign-off's, for nearly the same R and C.
- electrical: ``slew/func/SS: 42 pins over; worst wire34142/A 0.905 ns``, on slice 3's ``ring_out_data``. The east strip holds no top cells, so the first repeater stands in a channel and the slice's pin drives the wire there and back.
- ir: ``drop/VDD: 9.0516 % (at most 2.5), 63.4 mV at u_slice3``, VSS 7.83% at slice 0, fed at the 13 M9 pin shapes and with the partitions at their simulated power (the slices about 152 mW each). The top-only estimate of run 03, at the planned power and from bump points, had read 1.73% and 2.38%, so the M8 and M9 mesh needs rework.
- placement: ``error legal: check_placement gave no verdict``. In sign-off's own session check_placement stops with ``vector::_M_range_check`` on the final database, which keeps the exclusive placement fence of the north margin. The flow's check_placement passes on the same database; the final database is to drop the fence.
- levels: the partitions' own runs (runs 10 and 11) say FAIL. record: no row in runs/signoff.csv.
