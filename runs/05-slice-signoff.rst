First whole sign-off of the slice
=================================

The installed sign-off ran whole on the slice's first routed layout (commit 1737827 with the layout of run 04, ``signoff run signoff/slice.toml``, 6 cores, about 50 minutes). Verdict: SIGNOFF FAIL, 15 checks passed.

::

    PASS  placement, grid, size, design, macros, crossings, corners, bench, coverage, gatesim,
          exceptions, clocks, constrained, sdc, lock
    FAIL  structure    7 combinational loops ... drivers that can fight: ring_out_data[10] ...
    FAIL  equiv        7 of 447 outputs differ from the synthesised netlist: ring_out_data[8] ...
    FAIL  rtl          7 of 447 outputs differ from the RTL: ring_out_data[8] ...
    FAIL  routing      rules/Corner_Spacing/M3: 15 ... VSS and _08123_ at 110.800 45.654 um
    FAIL  drc          rule/M4.S.2: 160 ...; rule/M5.S.2: 242 ...; rule/M3.S.6: 3; stock blocks have none
    FAIL  lvs          404 shorts: bus_data[288] to net14804 ...
    FAIL  parasitics   81 of 49478 loaded nets have no or partial parasitics
    FAIL  slack        hold/func/FF: -0.007188 ns, egr_credit[2] to g_output[2].u_egress.credit_pulse; 113 of 20911 endpoints
    FAIL  electrical   slew/func/SS: 3 pins over; worst rebuffer435/A 0.3303 ns (at most 0.32)
    ERROR power        the parasitics do not fit the layout (net g_bank\[7\].u_bank.u_ram_clk_buffer not found)
    OPEN  mutants      83.333 % (at least 85), 25 of 30 caught

    figures: setup_slack_ns=0.044894 hold_slack_ns=-0.007188 cell_area_um2=6264.2 wire_length_um=9.5486e+05

Causes and fixes
----------------

- structure, equiv, rtl: the port buffer pass moved each output port to a new net and left the port's name on the inner net, which also fed the ring node's hold path. The netlist that sign-off writes from the layout then gave ``ring_out_data[8:15]`` two drivers and a loop. Fixed in the flow (commit a02ca5f): the cells move to an inner net and the buffer drives the port's own net. The clock stage of the slice now writes each port driven by its buffer alone. Not yet rerun through sign-off.
- power, and so ir: the flow named the macro clock buffers from instance names with their escapes stripped, so the names held bare brackets and the extracted parasitics missed them. Renamed with plain characters (commit 01069fe). Not yet rerun.
- routing, drc, lvs, parasitics: the router's 4,855 left-over violations, all in the logic strip beside the timestamp macros of bus columns 1 and 2 and in the pin channels of those columns (run 04). This is the floorplan's open problem (finding R9), and each of these items stays pending until the slice routes clean.
- slack: hold at FF misses by up to 7.2 ps at input ports, where sign-off takes its reference pin at each corner on its own; electrical: three slew misses of 10 ps on rebuffered nets. Both are for the routed repair or an ECO on the routed database.
- mutants: the run used the bench before its second pass. The bench at commit 1e66d30 catches 26 of 30 and 20 of 20 at this level.

Each failing item stands in signoff/pending with its figure.
