10 Taller slice: route and sign-off
===================================

The slice of run 08's decision (295.056 x 149.04 um, logic strip 53.3 um) on the RTL with ``ring_in_ready`` (commit 43e783f), taken to GDS twice and signed off whole both times.

First route
-----------

Commit 7f2e0dd, with the routed hold repair of run 04 (both corners loaded, 30 ps margin). Global routing at 15% reserve on M2 and 10% above left 91 tracks over after repair, and detailed routing converged to 0 violations in about 20 minutes, where the planned slice had stalled near 7,600. Setup +11.1 ps at SS and hold +19.8 ps at FF in the flow, but 17,508 hold buffers and 39.6% utilization.

Its whole sign-off (commit 9f76e45, the bench of that commit) passed routing, DRC, LVS, structure and parasitics, which had all failed in run 05, and failed on two faults:

- Banks 8 and 9 were clocked by ring_clk. The flow hung each memory clock pin on the nearest register leaf of the tree, and on the taller strip the nearest leaf to those two banks belonged to the ring registers. Sign-off reported ``1094 crossings with no [[crossing]] entry: g_bank[9].u_bank.u_ram.rd_out[9] (ring_clk) to g_row[1].u_read_mux.row_data[9] (core_clk)``, ``2 of 4816 macro inputs differ from the synthesised netlist: g_bank[9].u_bank.u_ram/clk, g_bank[8].u_bank.u_ram/clk``, and a workload that failed on the final netlist. Each detached pin now keeps the clock port that fed it (commit a3c6ea3).
- The bench of that commit did not yet honour ``ring_in_ready`` and failed ``ring_reset`` and ``r5``.

Second route
------------

Commit b303e20: memory clocks on leaves of their own clock, hold met without margin before routing, routed setup repair with both corners, then routed hold repair in a session of the fast corner alone at an 8 ps margin that stops at the margin, with the kit's delay cells allowed and the port buffers kept.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - second route
   * - router violations
     - 0
     - 0
   * - hold cells
     - 17,508
     - 6,152
   * - cell area, utilization
     - 7,089 um2, 39.6%
     - 6,157 um2, 34.4%
   * - setup at SS (flow)
     - +11.1 ps
     - +9.3 ps
   * - hold at FF (flow)
     - +19.8 ps
     - +8.8 ps

Sign-off of the second route
----------------------------

``signoff run signoff/slice.toml`` at commit b303e20 with the bench of commit 480a307, on 8 cores, with the rows for structure, routing, DRC, LVS and parasitics taken out of signoff/pending, since run 10's first sign-off had passed them.

``SIGNOFF FAIL slice (not signed off): 21 passed; failed: equiv, rtl, power, slack; open: ir, electrical, record``. It took 50 minutes, most of them in two single-threaded audits of the constraints at SS. Equiv, rtl, power and slack failed only because their rows in signoff/pending no longer had anything under them (``nothing fails under the pending row slice:slack: remove the row``), so those rows are gone. Sign-off's figures: setup +2.7 ps, hold +7.4 ps, 151.8 mW, 6,009 um2 of cells. The rtl check passed with ``not a full proof: 28 of 29519 compare points rest on 20000 random cycles`` (the ECN product registers).

Passed among others: routing, DRC, LVS, structure, crossings, equiv, rtl, parasitics, slack, power, bench (10 runs), gatesim (20 of 20), coverage, mutants. Still failing:

- electrical: ``slew/func/SS: 54 pins over; worst rebuffer17/A 0.3979 ns (at most 0.32)``. The routed setup repair adds buffers after the slew repair of global routing, and their input wires are not repaired again.
- ir: ``drop/VDD: 1.5114 % (at most 0.5), 10.6 mV at g_stamp[1].u_stamp.u_regfile``, VSS 1.394%. The timestamp macros are 8.36 um wide and take their supply from the one or two M5 straps of the 5.4 um pitch that cross their M4 bars.

Not run: flat timing with these views, and an ECO for the slew misses.
