Design review
=============

The plan was reviewed once before design work, from the requirements and the plan alone. Three independent reads each hunted one kind of fault across the whole design (ordinary operation; limits, errors and mode changes; budgets), worked concrete cases by hand and reported only faults they could show. Nine distinct faults came out. R10 came later, from the first top placement, and changes the numbering of outputs within the slices; an independent read of it, from the requirements, the plan and the change, found two faults, R11 and R12. A second read of the plan against the requirements found R13 and R14, and a read of the design against the interface and the requirements found R15 and R16. The specification carries each fix, and each needs the test or run named in the last column. The state column says what has run so far.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 22 22 14

   * - id
     - severity
     - failing case
     - fix
     - test or run that covers it
     - state
   * - R1
     - high
     - Output 1 grants input 1 and reads timestamp word (1, slot 5) in phase 1 while bus 0 writes input 1's new cell for output 0 to slot 5 of queue (1, 0): same word, same edge, undefined read, about once in 256 reads at full load.
     - Timestamp write port on the falling edge of core_clk; a write is seen by the next rising-edge read; the same-queue bypass stays.
     - Testbench run ``r1``; the same-edge assertion in our model of the two-port macro; the output-loop model, whose rising-edge variant fails.
     - bench run passes; the model passes and its rising-edge variant fails
   * - R2
     - medium
     - Output 9 gets no egress credit for 40,000 or 70,000 cycles. Bare 16-bit stamps make a 40,000-cycle-old head lose to a fresh one, and after 2^16 cycles it looks 4,464 cycles old and reports that sojourn.
     - Age test at every head load, background scan, stale from 2^14, two checkpoint counts per queue moved every 2^14 cycles, stale cells oldest, sojourn saturates.
     - Testbench run ``r2``: one output stalled 40,000 cycles and another 70,000, two backlogged inputs and a fresh third, grant order and sojourn checked. Testbench run ``stale_ties``: stale heads of every input at every output, released one credit at a time, ties on equal and on different NLB inside every bus group of every slice.
     - bench run passes: stale heads first, 0xFFFF sojourn
   * - R3
     - high
     - Output 7's downstream is full and output 3 has sent two beats when core_rst_n falls. Counters reset to full overrun the downstream; reset to zero they never send again; the half cell is undetectable.
     - ``egr_ready`` output, low in core reset; counters reset to zero; the downstream drops a partial cell when it falls and returns a credit per free slot when it rises.
     - Testbench run ``core_reset``: core reset with a downstream full and a cell half sent, egress beats and credits checked through recovery.
     - bench run passes
   * - R4
     - high
     - Queue (3, 5) holds 10 cells behind a clock gate enabled by enqueue or dequeue. core_rst_n falls in an idle cycle, the gate stays shut, occupancy stays 10 while the ingress pipelines are told 16 credits.
     - Every clock gate's enable includes the synchronized reset; each reset stays low for at least 8 cycles of its clock.
     - Testbench run ``core_reset`` checking every queue empty, every credit full and no phantom departure after release; the four-state reset check.
     - bench run and the four-state reset check pass
   * - R5
     - medium
     - The ring programs ECN thresholds and core_rst_n alone pulses: core copies return to defaults while the ring reads back the programmed values. A toggle synchronizer reloads only after an odd number of writes.
     - Four-phase request and acknowledge handshake; the core requests a reload after its reset and ``ing_ready`` waits for it; after a ring reset alone the defaults are pushed and the core follows.
     - Testbench run ``r5``: each reset alone after an even and an odd number of ring writes, with traffic; the credit-protocol model. Own check ``check-late-ring-release``: a core reset whose reload waits for a ring release that slice 1's ring synchronizer takes one edge late, after which ``ing_ready`` must rise one ring cycle later than after a plain release; ``check-late-ring-release-bad`` lets the ingress partition raise ``ing_ready`` on its own load in a copy of the RTL.
     - bench run passes; the credit model passes; ``check-late-ring-release`` passes (``ing_ready`` 29 and 37 core cycles after the ring release) and its case fails (27 and 27)
   * - R6
     - high
     - Cores sized from synthesis area land at 55 to 75% against 46%, since routing adds 8 to 24% and the bank inputs need about five hold buffers each.
     - Cores sized from a post-route estimate; bank clock pins on the register tree and falling-edge launch ahead of hold buffers.
     - First placement and clock-tree run of each partition, with measured utilization and hold-buffer count in runs/.
     - with hold repaired once, after routing, at FF alone: slice 2,447 hold cells, 33.1% routed; top 1,177 (runs/21; 6,084 and 9,599 when hold was also repaired before routing, most of them on paths with over 30 ps of hold at sign-off); ingress 2,840 and 48.3% (runs/16); hold cells sorted by path kind by ``make hold-groups``
   * - R7
     - high
     - A slice draws about 2.8 W/mm2, so the top's drop over a slice is 2.3% at best against a 2.0% share.
     - IR limit split 2.5% top and 0.5% partitions; several feed points under each pad; reserved M7 via columns to partition supply pins.
     - Top-only IR run on the first top floorplan; ir at each level in the first full sign-off.
     - sign-off: slice 0.48% after straps over every macro and a 2.7 um M5 pitch (passes), ingress 0.35% (passes); top grid designed from the partitions' currents at their pin middles, 1.87% without the partitions' own power in a partial run (runs/16)
   * - R8
     - medium
     - A height of 627 um over a width of 320 um gives about 2.0:1, not 2.2:1, and the stack leaves nothing to tune.
     - Outline from the first placed areas; two columns of two slices rejected; a shortfall over 5% is listed with its cause and never padded.
     - Floorplan record in runs/ with the derived outline and ratio.
     - 2.09:1 with a taller strip, after three attempts at 46% (see R14); the die's 215,635 um2 misses the outline goal of 198,000 um2 for the same cause
   * - R9
     - medium
     - Facing banks put 512 read-data pins in one 12.3 um band, against about 620 escape tracks, before the hold buffers.
     - Pin channels of at least 6 um, one bank of each facing pair mirrored about x, first 2:1 read-mux level in the channel.
     - Slice global-route congestion map and overflow count in runs/ at the first placement.
     - placement probe 23,965 over and 4,855 router violations on the planned slice; on the taller strip (R14) 5,562 over and a clean route (runs/10)
   * - R10
     - high
     - Found at the first top placement, after the review: with each slice owning four consecutive outputs and the north pins spread evenly, every egress wire ran up to 220 um east-west before climbing 445 um, and the top missed the 0.6-cycle egress budget by 240 ps after repair.
     - Slice s serves outputs s, s + 4, s + 8 and s + 12, so the north pins of outputs 0 to 15 run west to east above the bus columns that drive them; the spine decodes the slice from DEST[1:0].
     - Top placement run (runs/02-first-placement.rst); the testbench checks the beat-0 phase of every output; the floorplan check holds the pin order.
     - top +40.6 ps at placement
   * - R11
     - medium
     - Review of R10: the ingress partition still grouped its departure and column-occupancy pins by the old numbering, so 168 wires of 12 slice outputs jogged up to 218 um east-west in the channels (about 674 um in all against 560 um in the budget).
     - Column k of the ingress partition takes plane outputs 4k to 4k + 3; the floorplan check now holds those pins to their column.
     - The floorplan check, which reported 168 misplaced pins on the old ingress placement and passes on the corrected one.
     - fixed at placement
   * - R12
     - low
     - Review of R10: the slices are identical, so only one slice's egress pins line up with its die pins; slice 0's wires run 447 um north and jog up to 54 um, against the 450 um that the egress budgets assumed, and slice 3's jogs share the 3.24 um north margin.
     - Budgets restated for 505 um (about 250 ps repeated, inside the slice's 650 ps output budget); north-margin congestion to be checked at the first top route.
     - Top placement (+52.6 ps on these paths); the first top route.
     - the first top route missed by 339 ps on these paths; with the partition clock feeds and buffers at the slice pins the egress data meets at +4.6 ps on the taller floorplan, and the worst path is now ``egr_credit[8]`` down to slice 0 at -27.5 ps (flow, runs/12)
   * - R13
     - high
     - ``ring_rst_n`` alone is pulsed in mid-traffic, and the master sends an ECN threshold write in the first ring cycle after the release. The nodes' reset synchronizers still hold them for up to two cycles, so the write and any flits behind it are dropped while the master counts them as sent, and the plane runs on default thresholds. The ring had no ready, unlike the core ports.
     - ``ring_in_ready`` on the west edge, the AND of every partition's node being out of reset, falling at once with ``ring_rst_n``; a flit enters only with valid and ready high, and the top gates its first repeater with it.
     - Testbench run ``ring_ready``: minimum ring reset in mid-traffic, writes offered from the first cycle after the release, read back and seen in the marking of later cells; on the RTL before the fix the same case loses the writes.
     - fixed: ``ring_ready`` passes at every level; on the RTL before the fix it failed with 12 errors, the header dropped at the ingress node (a flit at the second edge after the release was still served, which is why the older ``ring_reset`` run passed)
   * - R14
     - medium
     - The plan accepted a 1.93:1 outline as a listed miss before any attempt, while a listed miss needs three well-founded attempts; two rows of eight banks cannot get narrower, and reaching 2.2:1 by height alone drops the slice below 46%.
     - Attempts at 46% (the planned slice routed; rows of 7, 2 and 7; the same 10 um wider; rows of seven around bus 3's pin channel) and a taller strip, recorded in runs/08-outline-attempts.rst and runs/13-strip-column.rst; the slice is now 295.056 x 149.04 um and the die 2.09:1, and the slice's utilization (about 34%) and the die area are the listed misses instead.
     - Global-route probes of each attempt; the first route of the taller slice.
     - outline within 5%; the taller slice routes with no violations and signs off (runs/10, 16); a third 46% attempt laid out from bus 3's data flow overflowed 58,657 against 6,244 (runs/13)
   * - R15
     - high
     - Each partition synchronizes ``core_rst_n`` on its own, so a slice can leave core reset a cycle before the others. It then opened its egress credit counter from its own ``egr_ready`` copy and counted an ``egr_credit`` pulse sent in the cycle before the pin ``egr_ready`` rose, and an output started with one credit more than its downstream's free slots.
     - The top passes each slice's ``egr_credit`` only while its ``egr_ready`` register, the pin, is high. The specification states the LFSR steps of a slice that leaves reset early, and the interface that ``ring_in_ready`` can rise at the third ring edge when the nodes resolve the release apart.
     - Own check ``check-staggered-release``: the bench case ``staggered_release`` with slice 1's reset synchronizer held one core cycle longer, a credit pulse in the cycle before ``egr_ready`` rises and one cell after it; ``check-staggered-release-bad`` takes the gate out of a copy of the RTL.
     - fixed: on the RTL before the fix the case failed with 3 errors (the cell left with no credit); it passes now
   * - R16
     - medium
     - The top's M7 supply straps, 0.544 um wide, cover 184 of the chip's 1,672 M7 tracks, against the requirement that every third M7 track is left to the chip; the floorplan check only counted the chip-track obstructions.
     - The floorplan check fails on any M7 shape within spacing of a chip track beyond the listed count. A grid of 0.032 um straps on the top's own tracks between the chip's tracks (flow/xbar/pdn_chip_tracks.tcl) leaves every chip track open, but the top's detailed route did not close on it in four attempts, so the wide straps stay and the miss is listed (signoff/pending ``xbar-chip-tracks``).
     - Floorplan check with a planted strap on a chip track and one half a track from another (``check-floorplan-bad-xbar``); the top's detailed route on each grid.
     - listed: 184 of 1,672 tracks (178 of 1,572 narrowed); the planted case fails with both shapes reported; the narrow-strap grid left 98 to over 1,000 router violations (runs/23)
