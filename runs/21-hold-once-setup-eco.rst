21 Hold repaired once after routing, the hold ECO last, and a routed setup ECO
==============================================================================

This run takes the top's hold miss of run 20 and the hold cells of every level at their cause, and then the top's setup. Figures marked "sign-off" come from ``signoff run signoff/NAME.toml --only parasitics,slack,clocks,electrical`` on the layout named ("partial"), or from the whole runs named at the end; "flow" figures come from the stage reports. The trials were built in a second work tree of the project at the commits named, with ``make gds-xbar``; the trial states that were not kept were never committed.

The hold ECO searched with a bound of zero
------------------------------------------

On the clean layout of run 20 (b791c4c), OpenROAD's session of flow/xbar/hold_check.tcl reads ``ing_data[201]`` into the ingress partition at +0.32 ps on the DEF after the ECO's last round, and -1.25 ps on the final DEF (sign-off -0.83 ps), yet its last round listed no end under the 8 ps margin. The path search took its bound in the libraries' time unit (ps) and the script gave it in seconds (8e-12), so the ECO padded only ends that already missed. Searched with ``8``, the same session lists 971 ends under the margin; with ``0.008`` or ``8e-12`` it lists none. The check now converts by the session's unit and fails when the session's worst hold slack lies under the margin while it lists no end; that guard was seen to fail on the old conversion (``worst hold slack 0.32 ps is under the margin, but no end was listed``). Commit 9e6de2b.

Hold cells: most were padding that the routed layout did not need
------------------------------------------------------------------

For each hold cell of the clean layouts of run 20, the worst hold slack through its output at FF, in an OpenROAD session on sign-off's own parasitics and constraints:

.. list-table::
   :header-rows: 1

   * - level (hold cells)
     - under 5 ps
     - 5 to 15 ps
     - 15 to 30 ps
     - 30 to 60 ps
     - over 60 ps
   * - slice (6,084)
     - 0
     - 48
     - 1,475
     - 3,238
     - 1,323
   * - ingress (2,840)
     - 0
     - 15
     - 2,424
     - 400
     - 1
   * - top (9,599)
     - 1,342
     - 347
     - 83
     - 14
     - 7,813

A hold cell adds 12 to 30 ps at FF, so a cell on a path with over 30 ps of slack was not needed there. In the top, ``u_ingress/bus_data[843]`` reached its spine register through 7 hold buffers with +114.7 ps of hold at sign-off, and the router's own routed timing read +95.4 ps on the same path: the padding came from the repairs before routing, with both corners loaded, on estimates, and before the partition feeds were trimmed on extracted wires. In the slice, each egress credit input ran through four hold cells (177 ps at SS, +44.6 ps of hold at FF); on slice 0, whose credit wires cross three slices, that was the 43.7 ps setup miss of run 20. The ingress partition's padding is close to what its paths need, and it is left as it is.

Fix (cb52539). The slice and the top repair hold once, on the routed layout, at the fast corner alone (``hold_repair_before_route 0``). The slice then took 2,447 hold cells, and its partial sign-off read setup +24.8 ps at SS and hold +6.6 ps at FF (``make hold-groups-slice``: 1,015 chains from logic to registers, worst +18.5 ps; 630 from registers to scan inputs, worst +8.2 ps; 2 from ports, +37.3 ps).

Trials on the top
-----------------

Each trial is a whole top build from placement, with the slice of the fix above.

- Trial 1. Hold once after routing, and a minimum input delay of 100 ps at the slice's ``egr_credit`` inputs, so that the top pads slice 3's short credit wires and no copy pads its own. The slice: 2,682 hold cells, setup +1.8 ps; its constraint audit failed in shift mode, where the bound applied too. The top: 784 hold cells, 26,031 cells, and its detailed route closed in 239 s with no swing. Sign-off: output setup passed; setup -35.6 ps (``scan_in[1]`` into the ingress partition) and -26.9 ps (``egr_credit[0]`` into slice 0); hold -7.5 ps at 515 ingress outputs into spine registers. Cause of the hold miss: the hold ECO's last check read its worst end at +7.18 ps and ``u_spine.slice_bus_data[186]`` at +11.3 ps (sign-off -7.5 ps), and then the routed slew ECO routed its buffers, the router moved the wires beside the ingress feed's first trunk, its coupling fell from 22 to 15 fF (same 161.7 um on M7), and the partition's clock came 18.7 ps earlier at FF.
- Trial 2. As 1, with the credit bound in func mode alone, feeds spaced at three times the rule on M6 and M7, and the hold ECO after the slew ECO with a check after its last round. Hold passed at sign-off. But slice 3's credit inputs now needed about 100 ps of padding at the top, and no row above slice 3 had room: the routed hold repair put the cells in the channel below it, 150 um away, the slew ECO then walked its buffers west along that channel, and setup read -319 ps with slew up to 1.23 ns. The credit bound was taken out: the routed hold repair of the slice pads those inputs just enough.
- Trial 3. As 2 without the credit bound, and the router's setup repair at global route aiming 35 ps past zero. Its incremental route after the repair left an overflow of 28,008 (15,553 in run 20), and the slew ECO found 69 loads over its margin. Stopped; the margin was taken out.
- Trials 4 and 5. As 3 without the margin (4), and also without the feed spacing (5): the slew ECO still found 72 and 73 loads over its margin, most at partition output pins. The output buffer of slice 1's ``row_part_occ[111]``, placed on the row beside its pin at the slice's south edge, had been resized to a BUFx2 and moved by legalization to (292.8, 347.8) um, the channel above the slice, at placement already; run 20 had kept it at (290.7, 197.1) um. Stopped.
- Trial 6. As 5, with the partition output buffers legalized after global placement and then locked and kept from repair (the change kept in 3310f20). The slew ECO's rounds found 5, 3 and 2 loads over the margin, the hold ECO ended with no end under 8 ps (1,432 buffers). Sign-off: hold and output setup passed; setup -73.5 ps (``scan_in[0]``, 14 endpoints); slew 4 pins up to 1.27 ns, at buffers that the slew ECO had put for slice 2's ``ring_out_data[4]`` and ``[5]`` (pins at mid-height on the slice's east edge) halfway over the slice, which the router legalized at x = 39.5 um, 260 um away.
- Trial 7. As 6, with the ECO's buffer moved to the nearest row point first: the router still legalized it 260 um away. The ECO now looks for the nearest place on a row where the buffer fits between the placed cells (3310f20). Built with it, the slew ECO found 9 loads over its margin and then none, and sign-off's slew passed.

Top setup: what sign-off reads that the router does not
-------------------------------------------------------

On the layout of trial 6, sign-off's timer read -80.9 ps at ``scan_in[0]`` where the router's read -27.3 ps at its worst. On that path two BUFx3 cells drive 36.4 and 34.9 fF of the west-margin wires with 108 and 122 ps of slew; on ``egr_credit[0]`` into slice 0 a BUFx2 and BUFx3 stand between BUFx12f cells. The router's timer reads these long, loaded wires faster (run 16), so its repair leaves the small buffers. The routed setup ECO (flow/xbar/setup_eco.tcl, with flow/xbar/setup_check.tcl) mirrors the hold ECO: an OpenROAD session times setup at the slow corner alone as sign-off does, lists the buffers of up to x6 on the worst path of each end under its margin, and the router gives each a BUFx12f and routes the edit, in up to two rounds, taking a round back if the worst slack comes out lower. It runs after the slew ECO and before the hold ECO. On a copy of trial 6's routed top, one round upsized 42 buffers and took the worst setup from -80.88 to -34.26 ps (6 ends; the second round found only dont_touch cells). The worst end left is slice 0's ``row_part_occ[98]`` into its row adder, behind its partition output buffer, a BUFx8 that drove 36.7 fF and that the ECO may not touch; those buffers are now BUFx12f. Built into the flow with a margin of 0 ps, the ECO found no end under it on the next layout (worst +0.2 ps), and the hold ECO after it moved ``scan_in[2]`` to -10.0 ps at sign-off; with the margin at 15 ps, as committed (41ed0af), it upsized 13 buffers over two rounds and left the worst end at +10.2 ps in its own timing.

Results
-------

The layouts of commit 41ed0af (its successor 9308b4e changes only signoff/pending), built by ``make`` in the second work tree. The slice and both ingress partitions came out byte for byte the same in two builds of these scripts (sha256 of each final GDS), and the ingress partitions are byte for byte those of run 20. The base figures of run 20 are its clean build's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 (b791c4c)
     - this run, base (41ed0af)
     - this run, narrowed (41ed0af)
   * - top setup at SS (sign-off, partial)
     - -43.7 ps, 2 endpoints
     - +3.3 ps
     - -2.8 ps, 1 endpoint (``scan_in[2]`` into the ingress partition)
   * - top output setup at SS (sign-off, partial)
     - -13.1 ps, 3 endpoints
     - met
     - met
   * - top hold at FF (sign-off, partial)
     - -0.8 ps, 5 endpoints
     - +9.1 ps
     - +9.1 ps
   * - top slew, capacitance, clock slew (sign-off, partial)
     - met
     - met
     - met; frozen passes
   * - top setup at SS (flow)
     - -16.5 ps
     - +18.5 ps
     - 
   * - top cells / hold cells (flow)
     - 31,742 / 9,599
     - 25,017 / 1,177 (709 of them from the hold ECO; 13 buffers upsized by the setup ECO)
     - 
   * - top's detailed route
     - stopped on its 600 s limit
     - its first pass closed in 303 s, within the cap of 24 iterations
     - 
   * - slice hold cells; utilization (flow, ``make check-targets``)
     - 6,084; 34.39%
     - 2,447; 33.08%
     - the base's slice
   * - slice setup at SS / hold at FF (sign-off, partial)
     - +0.6 / +7.1 ps
     - +24.8 / +6.6 ps
     - 
   * - flat timing, func (``make check-flat``)
     - setup -39.3 ps; hold +8.1 ps
     - setup +14.4 ps; hold -9.9 ps at 8 row-adder registers
     - setup +13.2 ps; hold -9.9 ps at the same 8
   * - flat timing, shift
     - pass
     - pass
     - pass

The figures of the whole runs stand under "Whole sign-off" below.

What stays open
---------------

- The narrowed top misses setup by 2.8 ps at ``scan_in[2]`` into the ingress partition: its west-margin wire runs through four BUFx12f already, so the setup ECO finds nothing to upsize, and the hold ECO after it moved the end from +4.6 ps in the ECO's own timing. A repeater on that wire, or a setup margin that covers the hold ECO's disturbance, is the next step. Listed.
- Flat timing misses hold by up to 9.9 ps at FF at 8 row-adder registers on both revisions. The top's hold ECO times through the slices' Liberty views, where these ends read 8 ps or more; flat timing reads them through the slices' netlists and parasitics, where the adders' full-adder arcs and the slices' own trees give up to 18 ps less. Timing the hold ECO flat, or a larger margin at the row adders, is the next step. Listed.
- The die area and the slice's utilization stay listed (runs/08, runs/13); the slice's figure fell to 33.1% with the fewer hold cells.
- Each routing of an ECO moves the wires beside the partition clock feeds and shifts the partitions' clock arrivals by up to about 19 ps. The hold ECO now comes last and checks the layout it leaves, but the feeds themselves remain sensitive. Spacing them at three times the rule (trial 2) was not kept, since trials 4 and 5 could not tell it from the output-buffer fault; it was not tried again alone.
- The credit inputs' hold padding (trial 1's bound) was withdrawn; the slice's routed hold repair now pads them as its own timing needs.

Whole sign-off
--------------

``signoff run signoff/NAME.toml --record`` on every level of both revisions, one run at a time, on the working build of commit 9308b4e (the layouts of 41ed0af), from 06:04 to 07:24. The verdict lines::

    SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ingress: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN xbar (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ingress_narrow: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN xbar_narrow (not signed off): 28 passed; open: slack, goals; not applicable: antenna, rebuilt, faults, record

The base top's one open item::

    fail die_area_um2: 2.1563e+05 (at most 1.98e+05)

Its figures: setup +3.3 ps at SS, hold +9.1 ps at FF, shift setup +495.3 ps, worst slew 278.8 ps at SS, clock slew 37.5 ps at TT, IR drop 1.68% (11.7 mV at ``rebuffer16511``), 659.4 mW on the workload at TT. The slice: setup +24.8 ps, hold +6.6 ps, clock slew 55.4 ps, IR drop 0.48%, 151.5 mW. The figures of every run are in runs/signoff.csv. The own checks on the same build are listed in the README (section Sign-off). ``make signoff`` from a clean checkout has not been run at these commits.
