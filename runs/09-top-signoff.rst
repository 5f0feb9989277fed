09 Top sign-off
===============

The first whole sign-off of the top ``xbar``, in both modes, on the layout of run 04 (flow at commit f27eb05) with the views and GDS of the partitions from the same run, and the sign-off configuration, constraints and bench of commit f9b1318. It took 66 minutes on 8 threads, most of them in DRC.

Verdict: ``SIGNOFF FAIL xbar (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, routing, power, ir, drc, lvs, parasitics, slack, electrical, levels, record``.

Passed: lock, placement, size, grid, design, corners, crossings, bench, macros, coverage, exceptions, clocks, constrained, sdc, mutants, goals (64.0 Gb/s a port).

Main misses
-----------

- Port buffers (structure, equiv, rtl, parasitics, power, ir). The flow of run 04 named the top's port buffers and their nets with bare brackets, so the netlist written from the layout shorted each port to its own buffer: 297 loops and fighting drivers on ``egr_data`` and ``ing_ready``, 297 of 1,603 outputs different from the RTL, 598 nets without parasitics, and a netlist that the power run can't build (``Wire inputs its own output, creating circular logic``). The flow has named them with plain characters since commit a0beb44.

  ::

    fail loop: 297 combinational loops not listed under [[allow]] what = "loop": (egr_data[1000]_port_buffer), ...
    fail outputs: 297 of 1603 outputs differ from the RTL: ing_ready, egr_data[236], egr_data[237], ...

- Setup (slack). ``output_setup/func/SS: -0.30438 ns``, 215 of 1,607 port endpoints, from slice 3's ``egr_data`` through the top to the north pins, and ``setup/func/SS: -0.16222 ns``, 67 endpoints, from ``row_part_occ`` of slice 0 into the row adders. Hold passes (+2.5 ps). The slice's output pins drive up to 49 fF of the top's wire before the first buffer, with up to 0.84 ns of slew (electrical: 179 pins over 0.32 ns at SS, 3 pins over the 46 fF limit).
- DRC. 7,524 of 8,158 markers are V6 spacing in the top's power grid via arrays between M6 and M7 (``Min. spacing between V6 : 45nm``), and the rest M4 to M7 spacing where signal routes crowd: the west pins at the middle channel (near x = 6, y = 477) and the ingress partition's outer pins on the south edge.
- Routing and LVS. 283 router violations at the same places, and 127 shorts in the traced layout.
- gatesim. The bench judged the egress outputs in the first cycle, before reset had acted, in every run from random starts (``ERROR cycle 1: output 1 sent a beat with no credited departure``).
- levels. No sign-off of the partitions has passed on these GDS files, which the top's check needs.
- record. runs/signoff.csv has no row for the top yet.

Not judged here: timing inside the partitions (the top reads their Liberty views) and the flat paths across the hierarchy, which the flat check covers.
