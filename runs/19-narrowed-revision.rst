19 Narrowed revision as an ECO
==============================

This run builds the narrowed revision from the base layouts (the slices and the ingress partition of run 16, the top of run 17) with ``make gds-xbar_narrow``, at the pinned 8 threads. The base RTL, constraints and scripts are unchanged, and ``make gds-xbar`` still finds nothing to do. Figures marked "flow" come from the stage reports, and "sign-off" from ``signoff run`` on the layout named. The sizes and the steps are derived in the specification (section Narrowed revision).

Ingress partition
-----------------

The partition starts from the base floorplan database and takes a die of 295.056 x 21.6 um, with new rows, taps and grid. Its ring-out pins move west by 19.008 um at their heights, and every other pin keeps its shape. The base's stage scripts then place, route and time it.

A first build stitched the chains by the new places, as the base's scan script does. Sign-off's frozen check then failed on every scan flop (``fail logic: 5580 changes: g_bus[0].u_bus.bus_data[0] (its cell or an input differs)``), whose scan input had changed. The chains now keep the base's order (eco/ingress_scan.tcl), so the base's scan patterns still apply. What then remained of the frozen check was 12 registers of the local time counter, ``local_time[4]`` to ``[15]`` (``local_time[10] (its logic differs from remap827.Y on)``), whose gates the placement's setup repair had remapped otherwise than in the base. Equivalence proves them equal to synthesis, so they stand under ``except`` with that reason. The layout at 8 threads gives the same sign-off figures as an earlier build at 4.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 16)
     - narrowed
   * - die
     - 314.064 x 21.6 um
     - 295.056 x 21.6 um
   * - routed utilization (sign-off goal)
     - 48.34%
     - 51.53% (at most 54)
   * - setup / hold (sign-off)
     - +13.8 / +6.1 ps
     - +13.9 / +6.7 ps
   * - setup / hold (flow)
     - +11.1 / +6.7 ps
     - +7.2 / +8.1 ps
   * - hold cells
     - 2,840
     - 2,711
   * - static drop (sign-off)
     - 0.35%
     - 0.33% (2.28 mV)
   * - power (sign-off)
     - 13.37 mW
     - 13.84 mW
   * - wire length (sign-off)
     - 156,754 um
     - 182,258 um
   * - router violations
     - 0
     - 0

The wire grew by 16%. The chains in the base's order on the new places are a likely part of it, but the two were not separated. The whole run with ``--record`` gives::

    SIGNOFF PASS ingress_narrow: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Top
---

The ECO reads the base top's final DEF with the narrowed partition's abstract. It moves the 17 east pins west by 19.296 um, removes 394 supply shapes and one M9 pin shape past the new edge, cuts 250 M8 straps back to the core and removes 100 M7 chip-track obstructions. The ring-out column ends inside the new core, so no cell or row was removed. The 79 nets whose pins moved or whose wires crossed the new edge are routed again (0 violations).

The rehardened partition drives some outputs later than the base one, up to 108 ps on ``bus_time[53]`` and 73 ps on ``ing_credit[224]`` at the smallest slew and load of the slow views. The top's hold buffers on the ``ing_credit`` outputs were sized for the base, so after the reroute those outputs missed setup by up to 116.9 ps in the flow, where hold at FF had 100 to 140 ps in hand. eco/xbar_timing.tcl takes out the hold buffers on each such path, nearest its end first, as many as setup needs and as hold at FF allows with 12 ps to spare. On the base of run 17 a repeater stands between the last hold buffer and the port, and a first build that stopped at it took out too few (the flow still read -59.1 ps on ``ing_credit[253]``); the walk now passes over buffers on a single-load stretch: 204 hold buffers out, setup -20.3 ps after. The top's routed hold repair and its hold ECO then run as in the base (80 buffers on ends that sign-off's timer read short, in two rounds). The ECO's clock cells and registers are fixed first, since legalizing these edits once moved a feed delay buffer by a site and the frozen check failed on ``clock_tree: 1 changes: u_slice1_core_clk_feed_delay_0``.

A DEF carries no layer rules, and detailed routing took more nets again than the 79: the ring-out column's clock nets lost their M6 and M7 rule and the last ring repeater's clock slew read 66.6 ps at TT. The ECO now sets the rule again before routing, which gave 62.1 ps, still over the 60 ps limit.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 17)
     - narrowed
   * - die
     - 321.0 x 671.76 um, 215,635 um2
     - 301.704 x 671.76 um, 202,673 um2
   * - setup at SS (flow)
     - -14.7 ps
     - -116.9 ps after the reroute, -18.8 ps at the end
   * - hold at FF (flow)
     - +10.4 ps
     - +10.4 ps
   * - setup at SS (sign-off)
     - -43.2 ps, 2 endpoints; outputs -14.1 ps, 3 endpoints
     - -47.4 ps, 2 endpoints; outputs -9.8 ps, 3 endpoints
   * - hold at FF (sign-off)
     - +0.5 ps
     - +0.6 ps
   * - slew over the limit (sign-off)
     - 2 pins, 0.3225 ns
     - 2 pins, 0.3262 ns
   * - clock slew at TT (sign-off)
     - within 60 ps
     - 62.1 ps at one pin
   * - hold cells (flow)
     - 10,064
     - 9,940
   * - router violations
     - 0
     - 0

The top's whole run with ``--record``, after the partitions' runs (the slice's of run 16, and the narrowed ingress partition's above), gives::

    SIGNOFF OPEN xbar_narrow (not signed off): 26 passed; open: slack, clocks, electrical, goals; not applicable: antenna, rebuilt, faults, record

Frozen passes against the base top's final DEF on ports, logic, clock tree, pins and pin order, with the 17 ring-out pins under ``except``. Levels passes on both partitions' runs, and DRC (258 rules, no marker), LVS, grid, routing, IR (1.80%, 12.6 mV), power (661.6 mW), equivalence, rtl, crossings, the bench, coverage, mutants (90% and 85%), gate-level simulation and the constraint audits pass. Our goals pass: ``width_cut_pct`` 6.011, ``die_height_um`` 671.76 and ``narrowed_die_area_um2`` 202,673. What stays open is listed in signoff/pending:

- slack: ``setup/func/SS: -0.047355 ns (at least 0), egr_credit[8] to u_slice0/egr_credit[2]; 2 of 9349 endpoints miss`` and ``output_setup/func/SS: -0.009786 ns (at least 0), u_slice0/egr_data[150] to egr_data[534]; 3 of 1608 endpoints miss``, the base top's misses. Hold passes at +0.6 ps.
- electrical: ``slew/func/SS: 2 pins over; worst eco_slew_1564049/A 0.3262 ns (at most 0.32), rebuffer10134/A 0.3229 ns``, the base top's two pins on the west margin.
- clocks: ``slew/func/TT: 62.102 ps (at most 60), u_ring_repeater5.ring_out_data[14]$_DFF_P_/CLK``.
- goals: the locked ``die_area_um2: 2.0267e+05 (at most 1.98e+05)``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - planted case (``-bad``)
   * - ``make check-slice-reuse``
     - pass: the slice cell of both tops' GDS equals build/slice/final.gds, the LEF, GDS and three Liberty files that both configurations name are the same files, and the four slices stand at the same places
     - fails as expected: one shape more in the narrowed top's slice cell and another area in the slow Liberty (``slice reuse check: 2 failures``)
   * - ``make check-kept-pins``
     - pass at the top (1,057 north, 1,585 south, 47 west pins unchanged) and at the ingress partition (1,480 north, 1,585 south, 47 west)
     - fails as expected: a north and a south pin moved one M5 track, a west pin on M6 (``kept pin check: 3 failures``)
   * - ``make check-east-pins``
     - pass at the top and at the ingress partition: 17 pins in order at their offsets from the south edge
     - fails as expected: two pins swapped and one a track higher (``east pin check: 4 failures``)
   * - ``make check-targets-ingress_narrow``
     - pass: ``utilization 51.53 %: 3197.6 um2 of cells over 6204.8 um2 of core``, under the 54% limit
     - not planted
   * - ``make check-targets-xbar_narrow``
     - pass: 2,706 ports on their edges, SLVT 30.10%
     - not planted
   * - ``make check-scan-ingress_narrow``, ``check-scan-xbar_narrow``
     - pass: 5,973 flops in 4 chains, and 39,672 at the top on the base top's chain list, all intact
     - not planted
   * - ``make check-flat-narrow``
     - func fails as in the base: -39.9 ps of setup at SS (one endpoint, ``egr_credit[8]`` into slice 0), hold +8.1 ps at FF; shift passes
     - not planted

The planted cases of the target, scan and flat checks were not extended to the narrowed levels. ``make signoff`` was not run end to end, from a clean checkout or otherwise.
