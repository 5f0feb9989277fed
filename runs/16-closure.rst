16 Closure of the slice, the top's grid, clocks and ECO
========================================================

This run takes the misses of runs 10 to 12 class by class. Every layout here was built by make from a clean build folder on the RTL of commit 43e783f. Figures marked "flow" come from the stage reports, and "sign-off" from ``signoff run`` on the layout named.

Sign-off's timer and the router's
---------------------------------

The largest single cause was found on the slice: on the same parasitics, the router's timer and OpenSTA, which sign-off runs, disagree on long and heavily loaded nets. At one scan-enable pin of the slice of commit 3ab6842, a router session that read sign-off's own SPEF printed 184.9 ps of slew, and an OpenROAD session that read the same SPEF printed 336.3 ps, the figure that sign-off failed the slice on. The router offers no other delay calculator (``the delay calculator stays dmp_ceff_elmore; arnoldi is not implemented``). The gap also explains the top's row adder paths of run 12, where the flow read +4.0 ps and sign-off -66.7 ps on long M6 and M7 wires. The cut resistances are not the cause: the router already takes the values that sign-off sets (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7), and on the slice's worst 40 endpoints its slack and sign-off's agree within 3 ps (``scripts/compare_extraction.tcl``).

So every level now ends its routing with an ECO (flow/common/eco.tcl). An OpenROAD session reads the routed DEF, extracts it as sign-off does (with the cut resistances set, which took the extraction from 483,911 to sign-off's 637,349 resistor segments and its slews to sign-off's to within 0.1 ps) and lists the load pins over 288 ps, 90% of the cells' limit. The router then buffers those pins off their nets halfway between the driver and the pins, routes the edits and repeats, up to three rounds. A second part takes the wires out of any net that detailed routing left in violation and routes them again.

Slice
-----

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (b303e20)
     - this run (6c40605)
   * - slew over the limit at sign-off
     - 54 pins, 0.398 ns
     - none
   * - static drop at sign-off
     - 1.51% VDD, 1.39% VSS
     - 0.48% (3.385 mV)
   * - setup / hold at sign-off
     - +2.7 / +7.4 ps
     - +0.6 / +7.1 ps
   * - port registers against the mean clock arrival
     - within 50 ps
     - 20.6 ps
   * - power
     - 151.8 mW
     - 151.7 mW
   * - hold cells
     - 6,152
     - 6,084
   * - routed utilization
     - 34.4%
     - 34.4%

Slew. The buffers of the routed setup repair had gone in after the last slew repair. Each repair round now keeps the 20% slew margin of global routing, which cleared those 54 pins on the first layout of this run (sign-off's electrical passed on commit 332bfb0). A later layout failed on three scan-enable pins again (0.336 ns), which the router's timer read at 185 ps. The ECO above now buffers such pins: 6 buffers in one round on commit 3ab6842's layout, after which sign-off's electrical passed, and 12 in three rounds on this run's. The slice's outputs now also keep the cells' 320 ps limit in its constraints: the ring outputs cross the whole slice from the ring node to the east edge on the relaxed ring clock and left it with 675 ps of slew at 5 fF, which the top's wires behind them took to 1.6 ns at sign-off's timing.

Static drop. Each timestamp macro was fed by one or two core M5 straps of the 5.4 um pitch. Each macro now has M5 straps of its own over its width (five pairs over a timestamp macro, twice the core pitch over a bank), joined to its M4 bars and the core's M6. Sign-off then read 0.87% on VDD and 0.91% on VSS, worst at the timestamp macros' clock buffers, which stand at the ends of rows cut by the macros' halo and were fed only through 5 um of M1 and M2 rail. Running the core straps up to the macros' edges took VSS to 0.61%, and the core M5 pitch of 2.7 um to 0.48% (``drop/VDD`` 3.386 mV), under the 0.5% share.

Hold cells. ``make hold-groups`` sorts the hold cells of a routed level by the kind of path they pad and reports the clock arrivals at both ends of each group's worst path at FF. On the slice, most chains pad scan shift paths (register to scan input, about 1,500 chains) and the bus input registers behind the ports (about 1,300), with 35 to 40 ps between launch and capture clock. The port budgets count from the mean arrival at the registers, and the registers at the ports sit later than the mean, so every bit of a bus input needs padding. We tried a bound on the tree's skew: at 15 ps the tree was balanced to 6.7 ps, and with the M5 pitch of 5.4 um the hold cells fell from 6,285 to 5,128 and setup rose from +9.2 to +18.1 ps. With the final grid the gain was gone (5,734 against 5,809 cells, setup +3.0 against +23.0 ps), and sign-off's clocks check failed the bounded tree: ``port_skew/func/SS/core_clk: 0.053427 ns (at most 0.05), u_occupancy.row_part_occ[55]$_DFF_P_/CLK at 0.3785, mean 0.3251; 42 of 1719 port registers over``, where the unbounded tree passed. The tree stays unbounded. Evening out the routed tree with the router's clock repair was undone by the router itself (hold slack fell to -24.4 ps) and was dropped.

The slice's whole run at commit 6c40605 gives ``SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record``, with ``--record`` (runs/signoff.csv). The same layout, before the GDS merge stopped writing its timestamps, had passed at commit aed68b0 too.

Ingress partition
-----------------

The ingress partition's layout is that of runs 11, rebuilt on this flow: the ECO found no pin over 288 ps and added nothing. Its whole run at commit 6c40605 gives ``SIGNOFF PASS ingress: 26 passed``, with ``--record``: setup +13.8 ps, hold +6.1 ps, static drop 0.35%, 13.4 mW, the figures of run 11.

Top
---

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (960f5c6)
     - this run (6c40605)
   * - router violations
     - 0
     - 0
   * - hold cells
     - 11,126
     - 4,705
   * - partition registers against the top's mean arrival, core_clk, SS and FF (flow)
     - -25.6 to +20.2 ps
     - -5.7 to +14.9 ps
   * - setup at SS (flow)
     - -27.5 ps
     - -52.9 ps, TNS -0.59 ns
   * - setup at SS (sign-off)
     - -66.7 ps, 35 endpoints
     - -76.7 ps, 12 endpoints; outputs -26.7 ps, 6 endpoints
   * - hold at FF (sign-off)
     - +17.5 ps
     - +3.9 ps
   * - slew over the limit (sign-off)
     - 42 pins, 0.905 ns
     - 3 pins, 0.350 ns
   * - placement check (sign-off)
     - no verdict
     - passes
   * - static drop (sign-off)
     - 9.05% VDD, 7.83% VSS
     - 1.87% (13.1 mV), the plane at 658.3 mW

What changed, in the order the causes were found:

- Ring-out slew. Slice 3's ring-out pins had no top row within 140 um. A column of rows 2.65 um wide now stands beside them, in the 3 um of the east strip that the narrowed revision keeps, fenced for the pin buffers and the last ring repeater. Unfenced, the column took 1,285 cells from global placement. The slew itself came mostly from the slice: its ring outputs left it at 675 ps at 5 fF, which the slice's own check does not judge at a port. The slice now keeps the 320 ps limit on its outputs, and in its new slow view no output leaves slower than 156 ps at the smallest load.
- Placement check. The routed database now drops the placement fences, and sign-off's check_placement gives its verdict (passes).
- Hold. The routed hold repair runs in a session of the fast corner alone at 8 ps, as at the partitions, and leaves slew alone: in that session it had mended slew with pairs of repeaters that cost egress paths over 130 ps at SS. The kit's delay cells stay barred at the top: allowed, setup repair took them for repeaters and the egress paths missed by 278 ps in the flow.
- Clock offsets between corners. ``make hold-groups`` showed the top's hold cells on the paths between the partitions and the top: the feeds aligned the partitions' registers with the top's at SS, but at FF they came 13 to 30 ps early, because the top's tree was SLVT (1.54 times as slow at SS as at FF) and the partitions' LVT (1.67 times). The shares of ``partition_clock_share`` were also stale: measured again with ``scripts/partition_clock_share.tcl`` (without the clock ports' driving cell, as the views are written), the slice's registers sit at 0.53 of its view's clock-path range, not 0.72, and the ingress partition's ring registers at 0.32. With an LVT tree and the new shares the offsets fell within -5.7 to +14.9 ps and the hold cells from 11,126 to 4,705. Of these, 3,706 follow another hold cell; the largest group pads the spine registers' inputs from the ingress partition (809 chains).
- Power grid, designed from the current at the partitions' pins: sign-off's analysis takes each partition's current at the middle of each of its M6 supply pins, which stood 5.3 um of thin M6 from the nearest M7 column. The new grid puts an M7 pair at those middles every 12.5 um, M8 straps matched to the slice's pin rows and M9 straps beside the columns, and the hand calculation stands in the specification. A trial top in a scratch folder with the partitions' power read 1.64% and 1.63% at sign-off. The M7 straps cover 184 of the 1,672 M7 tracks that are left to the chip (every third), against 86 before.

A partial run at commit 6c40605, after the partitions' whole runs, with ``--only placement,routing,lvs,grid,macros,power,ir,parasitics,slack,clocks,electrical,goals,bench,levels,structure,equiv,size,corners``:

::

    SIGNOFF FAIL xbar (not signed off): 13 passed; failed: levels; open: slack, clocks, electrical, goals

Levels failed only on its stale pending row: both partitions' runs pass on the GDS that the top uses, so the row is gone. Placement, routing, LVS, grid, structure, equivalence, power (658.3 mW for the plane, each slice at its own run's 151.7 mW) and ir (1.87%, 13.1 mV) pass. An earlier partial run on the same layout, before the partitions' runs were in place, had read the same drop. Still failing, each listed in signoff/pending:

- slack: ``setup/func/SS: -0.076697 ns (at least 0), scan_in[0] to u_ingress/scan_in[0]; 12 of 9349 endpoints miss`` and ``output_setup/func/SS: -0.026686 ns (at least 0), u_slice0/egr_data[169] to egr_data[553]; 6 of 1608 endpoints miss``. Hold passes at +3.9 ps.
- electrical: ``slew/func/SS: 3 pins over; worst eco_slew_1940718/A 0.3501 ns (at most 0.32)``, the inputs of the ECO's own buffers on wires across the partitions, where the ECO's three rounds ended with 8 pins over 288 ps.
- clocks: ``slew/func/TT: 64.036 ps (at most 60), u_ring_repeater5.ring_out_data[14]$_DFF_P_/CLK; 1 of 1375 pins over``. The repeater's leaf buffers stand outside the fenced column.
- goals: ``die_area_um2: 2.1563e+05 (at most 1.98e+05)``; the throughput goal passes at 64.0 Gb/s.

Two later tries were not kept. Aiming the tree at a sharper slew changed nothing, since the tree was already at 37 ps. Moving the ring repeater's 12 leaf buffers into the column passed the clocks check but lost 50 ps of setup in the flow and left 1,040 ingress inputs 27 ps short of hold at FF, so it was taken back.

Own checks
----------

On these layouts ``make check-scan`` flushed every chain of every level (8,081 flops in the slice, 5,973 in the ingress partition, 39,672 at the top, all intact), ``make check-reset-x`` passed (``18 core and 6 ring control outputs known through 463 core cycles``), and ``make check-targets`` passed at the ingress partition and the top and failed at the slice on its listed utilization (``utilization 34.39 % is more than 2.0 points from the target of 46.0 %``). The floorplan check now allows top cells in the east strip only inside the ring-out column, and was seen to fail on a copy of the placed top with one repeater flop moved to x = 310 um. ``make check-flat`` in func read -48.3 ps of setup at SS (TNS -310.4 ps, worst ``scan_in[0]`` into the ingress partition, then ``egr_credit[8]`` into slice 0) and -1.7 ps of hold at FF (slice 2's ``row_part_occ[55]`` into a row adder), and passed in shift.

Not run
-------

At the top: DRC, mutants, coverage, gate-level simulation, rtl, crossings, the constraint audits and record, and a whole run. ``make signoff`` was not run end to end from a clean checkout.
