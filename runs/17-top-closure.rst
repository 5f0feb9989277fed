17 Top closure: west-margin wires, the repair's price, ring-column clocks and a hold ECO
=======================================================================================

This run takes the top's misses of run 16 path by path. The partitions were rebuilt by make at each step and came out byte for byte as in run 16 (``cmp`` of both final GDS files), so their signed-off runs stand. Figures marked "sign-off" come from ``signoff run signoff/xbar.toml --only parasitics,slack,clocks,electrical`` on the layout named, and "flow" from the stage reports.

Causes
------

- Scan and reset inputs. The west pins sit at the middle channel, and about 300 nets run north and south along the 3.456 um west margin to the partitions' west pins. The router ran some of them on thin layers: the net of ``eco_slew_140700`` went 148 um on M3 (4,951 ohm, 29.5 fF at sign-off), and on the path of ``scan_in[0]`` the net of ``rebuffer358`` went 157 um on M5 (3,294 ohm). On M7 these wires have about 13.7 ohm/um. This gave the slew misses (up to 0.350 ns) and the 77 ps setup miss of ``scan_in[0]`` into the ingress partition.
- The router's repair price. At global route the setup repair stopped at -93.7 ps (``Room was not short (11935 um^2 free, 468.7 % of the cells): further steps gained less than they cost``, and ``The target was taken to be out of reach``). The top holds cells on 10% of its core, so area costs it little.
- Ring-out column clocks. The last ring repeater's registers stand in the column east of slice 3 and hang on leaf buffers in the channel below it, about 100 um away (``clkbuf_leaf_6_ring_clk`` at y = 517.9 um for a register at y = 614.0 um), routed on M4 and M5: 64.0 ps of clock slew at TT.
- The estimates are not the cause. Over the top's 5,176 nets that run at least 92% on M7, sign-off's extraction gives a median of 13.69 ohm/um and 0.130 fF/um, against 12.5 ohm/um and 0.147 fF/um in the platform's wire values.

Fixes
-----

- Nets with every pin within 2 um of the west margin, pins more than 60 um apart north to south, and a driver within 100 ps of missing setup keep to M6 and M7 (``west_edge_layers``): 31 nets before the global-route repair, 14 after. The ECO's own slew nets keep to M6 and M7 at the top too.
- The clock nets of the ring-out column's registers keep to M6 and M7 (11 leaf nets).
- Setup repair at every stage of the top prices 1% of the period at 20% of area and goes on with the ends within reach (``repair_spends_area``). After the clock tree the flow's worst setup went from -28.2 to -1.0 ps, and at global route the repair ended at -19.8 ps, against -93.7 ps in run 16.
- Routed hold ECO (flow/xbar/hold_eco.tcl). With the fixes above, sign-off read hold -12.6 ps at 990 data inputs of the ingress partition, where the router's hold repair read +8.4 ps. The ingress clock feed's two trunk buffers drive long wires, and sign-off's timer gives them 82.6 and 64.8 ps where the router's gives 67.3 and 55.4, so the partition's clock pin arrives 25 ps later at FF. An OpenROAD session now times hold at FF alone as sign-off does (flow/xbar/hold_check.tcl, -13.02 ps on the same layout where sign-off read -12.6 ps) and the router puts a BUFx2 in front of each end under 8 ps, in rounds: 961, 465 and then no ends, 1,426 buffers.

Attempts not taken
------------------

- All 637 nets with a pin within 12 um of the west margin and pins over 30 um apart on M6 and M7: detailed routing left 11,769 violations, 6,033 of them on M7, all within 25 um of the west edge (``route_detailed.figures``: ``router_violations 17527``). M7 beside the margin has about 260 free tracks for the chip's and the top's wires. The run was stopped.
- A routed setup repair of the router at a 30 ps margin on the layout of this run, in a scratch folder: the flow's worst setup went from -14.84 to -10.28 ps in the first round (2 buffers, 7 cells upsized), and the second round was undone for too little gain (``Round 2 undone: too little gain``). Not taken.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (6c40605)
     - this run (b94c1bb)
   * - setup at SS (sign-off)
     - -76.7 ps, 12 endpoints
     - -43.2 ps, 2 endpoints (``egr_credit[8]`` into slice 0)
   * - output setup at SS (sign-off)
     - -26.7 ps, 6 endpoints
     - -14.1 ps, 3 endpoints (slice 0's ``egr_data``)
   * - hold at FF (sign-off)
     - +3.9 ps
     - +0.5 ps
   * - slew (sign-off)
     - 3 pins, up to 0.350 ns
     - 2 pins, up to 0.3225 ns
   * - clock slew at TT (sign-off)
     - 64.0 ps at one pin
     - within 60 ps
   * - setup at SS (flow)
     - -52.9 ps
     - -14.7 ps
   * - hold cells (flow)
     - 4,705
     - 10,064, 1,426 of them from the hold ECO
   * - top cells (flow)
     - 28,251
     - 32,209
   * - SLVT share of the top's cells (flow)
     - 25.0%
     - 29.6%

The hold cells doubled before the ECO (8,638 at detailed route, against 4,696): the repair at the new price upsized and swapped cells to SLVT on short paths too. The area is there (cells cover 11.6% of the top's core), and hold at sign-off passed without margin.

What stays open
---------------

- Setup into and out of slice 0. Both paths cross three slices, about 520 um of M7 with repeaters only in the channels. On ``egr_credit[8]`` the top's part takes 342 ps against 299 ps left by the budgets, and three buffers stand in series in the channel between slices 2 and 3 (62 ps). The repairs of runs 16 and 17 and the routed repair above did not take them out. Inside the slice, flat timing (``make check-flat``) shows the same input running through four hold cells (177 ps at SS) between the port and its register: the four slices are one layout, so each pads hold for slice 3, whose credit wires are short. These misses are listed in signoff/pending.
- Flat timing on these layouts: func setup -37.5 ps at SS (TNS -37.5 ps, ``egr_credit[8]`` into slice 0's ``credit_pulse`` register) and hold +8.1 ps at FF, where run 16 read -1.7 ps; shift passes (+241.2 ps setup).
- Two slew pins up to 0.3225 ns at SS: the ECO's rule put their nets on M6 and M7, but detailed routing left 12 nets off their layers (``DRT-9860 12 net(s) miss the layers or lengths of set_net_routing``), among them ``eco_slew_net_1764051``, 144 um on M3.
- The hold ECO times the layout without fill. Sign-off, with fill, read +0.5 ps where the ECO read at least 8 ps.

Whole sign-off
--------------

``signoff run signoff/xbar.toml --record`` on this layout, with the partitions' runs of run 16 standing on the same GDS, gives ``SIGNOFF OPEN xbar (not signed off): 26 passed; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record``. It is the top's first whole run: DRC (258 rules, no marker), LVS, IR (1.77%, 12.4 mV at ``rebuffer33501``), power (661.1 mW on the workload at TT), the bench (64 Gb/s a port), mutants (90% of all, 80% of control mutants), coverage, gate-level simulation, equivalence, the rtl check, crossings, the constraint audits, clocks and levels pass. Its figures stand in runs/signoff.csv. Seven mutants survived at the top, all in the slices' logic, and are taken up in runs/18.

