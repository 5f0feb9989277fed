22 Flat timing in OpenSTA, and the ingress scan inputs' hold budget
====================================================================

This run takes the two timing misses that run 21 left listed: flat hold -9.9 ps at the row adders on both revisions, and the narrowed top's setup of -2.8 ps at ``scan_in[2]``. The comparisons below were made on the layouts of commit 41ed0af (run 21's working build), in sessions of OpenSTA's ``sta``, of OpenROAD and of the router, each reading the files named. The trials of the setup ECO were made on a copy of the narrowed top's routed database in a scratch folder and never committed. The results of the change that was kept come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit e20b983, which adds to 52353c0 only the pending list's edits and a line of the README (last section).

Flat hold at the row adders: the router's timer
-----------------------------------------------

The flat check (``make check-flat``) read the slices, the ingress partition and the top as netlists with their own parasitics in a session of the router, and found hold -9.9 ps at FF at ``g_row_adder[7].u_row_adder.row_total_occ[7]`` from slice 2's ``row_part_occ[55]``. The same netlists and SPEF files read by OpenSTA (``sta``), the timer that sign-off runs, give that end +35.8 ps. Along the same path, through the same arcs with the same loads and input slews, the router printed negative delays for three full-adder arcs::

    router: 1.2   15.3   -9.1  355.2 ^ _07271_/SN (FAx1_ASAP7_75t_R)
    sta:    1.2   20.7   14.5  378.7 ^ _07271_/SN (FAx1_ASAP7_75t_R)
    router: 2.1   10.2   -0.6  363.1 ^ _07274_/CON (FAx1_ASAP7_75t_R)
    sta:    2.1   37.9   20.5  408.9 ^ _07274_/CON (FAx1_ASAP7_75t_R)
    router: 0.8    9.0  -11.5  351.8 v _07278_/SN (FAx1_ASAP7_75t_SL)
    sta:    0.8   12.3    7.4  416.4 v _07278_/SN (FAx1_ASAP7_75t_SL)

The slices' launch clocks agree within 0.2 ps (293.3 and 293.1 ps at slice 2's flop), and so does the capture clock (349.1 and 349.0 ps). Loading the fast corner alone did not change the router's figure (-9.95 ps either way), so the two corners in one session were not the cause. OpenROAD's own session, whose hierarchical flow reads the partitions' SPEF by instance, left the slices' trees without parasitics (slice 2's flop clocked at 269.6 ps) and read -26.7 ps, so it does not serve either.

The flat check now runs in ``sta``, one corner a session, as sign-off times them (commit dda70d1), and fails if any driver with a load lacks parasitics (48 full-adder carry outputs drive nothing and are named in the log). On the layouts of 41ed0af it reads:

.. list-table::
   :header-rows: 1

   * - revision
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - base
     - +14.5 / +7.6 ps
     - +204.4 / +2.1 ps
     - +289.1 / +7.6 ps
     - +648.4 / +2.1 ps
   * - narrowed
     - +13.2 / +19.0 ps
     - +204.2 / +8.0 ps
     - +412.1 / +23.6 ps
     - +704.4 / +8.0 ps

The planted case (1,030 ps of setup uncertainty) still fails at FF (``func fast: setup WNS -795.6 ps``). The worst flat hold end of the base is ``u_spine.slice_bus_data[144]`` from the ingress partition's ``bus_data[144]`` (+2.1 ps), inside the 4 to 6 ps by which a block's own hold has been seen to read worse flat than alone.

A gap that this left open: on the top's clock trunk, sign-off's extraction and the flow's agree in total (``clknet_1_0_0_core_clk``: 2,174 against 2,165 ohm, 31.3 against 30.5 fF) but not in shape. Sign-off's SPEF has 12 resistors, one of them 1,868 ohm for the long M7 run, with 17.8 and 6.3 fF of coupling at its far end; the flow's has 45. The wire delay to ``clkbuf_2_0_0_core_clk`` is 51.0 ps on sign-off's and 33.4 ps on the flow's, and the row adders' capture clock 377.3 against 349.0 ps. The flat check reads the flow's extraction, so its figures at the top's long wires differ from sign-off's by up to about 28 ps either way; sign-off itself times the top through the partitions' views, where these ends read +10.2 ps.

Narrowed top setup at scan_in[2]: a hold pad inside the ingress partition
-------------------------------------------------------------------------

Sign-off timed the path from ``scan_in[2]`` into the ingress partition the same in both revisions up to the partition's pin (arrival 1,312.1 ps at SS through four BUFx12f on the west margin). The difference lay inside the partition: its view's setup arc at that pin gave 56.5 ps of credit in the base and 50.2 ps in the narrowed revision. Inside, both partitions run the pin through ``scan_in_buffer_2`` (BUFx2, 34 to 35 ps) and then a hold cell, HB4xp67, of 104.3 ps (base) and 106.4 ps (narrowed) at SS, into the first flop of chain 2. The partition needs that pad only for its own budget: with the scan inputs' minimum input delay at 0, its hold at that flop reads +14.3 ps at FF with the pad. At the top, the wires from the west-edge ports bring ``scan_in[0]``, ``[1]`` and ``[2]`` to the partition 127, 106 and 136 ps after their ports at FF, and the top's own hold on these three paths read +123.3, +110.1 and +128.7 ps.

Three trials on the setup ECO's side came first and were not kept. The ECO's check was extended to list the slowest wire on the path of each end under its margin (49 ps, 160 um of M7 between two BUFx12f on the west margin):

- A repeater halfway along that wire. The top has no rows beside the slices (the west margin is 3.5 um wide, and rows lie only in the channels), so the nearest free row place was 72 um from halfway, next to the driver. The ECO's check then read -9.8 ps against +4.6 ps before, and the round was taken back.
- Twice the width and spacing on that wire and the next. The router could not keep the rule in the crowded margin and broke the nets up over M4 to M6 with tapers: -33.7 ps in the check (1 times the width and 3 times the spacing: -26.7 ps).
- Stronger drivers, as probes: the middle buffer from BUFx12f_ASAP7_75t_L to the SL flavor took the check from +4.6 to +12.0 ps; all three to BUFx16f_ASAP7_75t_SL, to -0.02 ps.

The fix was made at the cause instead. Commit f605528 gave the ingress partition's ``scan_in[0]`` to ``scan_in[2]`` a minimum input delay of 80 ps, three quarters of the least that the top gives, in the constraints and in both port-budget tables of the sign-off configurations (``scan_en`` and ``scan_in[3]`` keep 0). Sign-off's port-budget check takes port names literally: a pattern with brackets matched no port and failed, so the three are named one by one; a partial sign-off of the old ingress layout with the new budget (``--only sdc``) then passed its 21 items.

``make signoff`` was started on a clean checkout of f605528 and stopped during the slice's sign-off, once its builds showed the following. The ingress partition came out with 2,837 hold cells (2,840 before), and ``scan_in[2]`` now runs from its port buffer straight into the first flop's scan input. But the base top, placed and routed again on the new views, took another layout: 262 hold cells of its own (1,177 before), and its setup ECO's check (OpenROAD, SS) read -20.3 ps before its round and -23.9 ps after it, at ``egr_credit[8]`` into slice 0. That path runs 485 um from the north pin to slice 0 on M7 with repeaters only in the channels: its three 155 to 160 um wires take 73 to 89 ps each in the check, against 56 to 62 ps in 41ed0af's layout (+64.0 ps there in an OpenROAD session on sign-off's parasitics), with 34 fF on each against 22 fF for wires of the same length and layer, so the difference is the coupling of their new neighbours. The round's 12 upsized buffers made it worse and were taken back; the take-back routes the nets again rather than restoring them.

That new base layout was not closed, so the base partition keeps its released budget, with which the base top meets setup at sign-off by 3.3 ps at ``scan_in[2]``, and only the narrowed ingress partition, which the narrowed revision rehardens anyway, takes the new minimum: in constraints of its own (eco/ingress_narrow.sdc, which reads the base constraints and sets the minimum), used by its stages, its views, its hand-off views and its sign-off configuration (commit 52353c0). The base levels then rebuild byte for byte as in run 21, and the narrowed top is its ECO on the base top with the new partition's views.

Results
-------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit e20b983 with an empty ``build/``, from 10:45 to 15:29 (4 hours 43 minutes); the builds took 48 minutes of it. (A first such run, on a clean clone of 52353c0, was cut off by a restart of the machine during the slice's sign-off; its base GDS files had come out byte for byte those of 41ed0af's working build.) The lock check had nothing to compare in that clone and shows as not applicable. The slice and the base ingress partition and top came out as in run 21: the top has 25,017 cells of its own, 1,177 of them hold cells, and each level's sign-off figures equal run 21's to the last digit shown. The final GDS files, by sha256 (first 12 digits): slice 378c2076b799, ingress aac1a92f73ed, top 78e31f939a91, narrowed ingress 7e358e7425d4, narrowed top cb26c7edf998; the narrowed revision's slice is the base's file (equal sha256).

The narrowed ingress partition, with its 80 ps minimum, has 2,725 hold cells (the base partition, at a minimum of 0, has 2,840 in the same run) and 51.52% utilization; the flow's last timing read setup +0.28 ps and hold +8.02 ps there. The narrowed top, its ECO on the base top with the new partition's views, has 25,478 cells of its own, 1,629 of them hold cells. Its setup ECO's check read +19.50 ps at SS with no end under its 15 ps margin, so it upsized nothing; its hold ECO's first check found 46 ends under 8 ps (worst -1.51 ps), and its second none (+8.01 ps).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS func / shift
     - hold FF
     - static drop
   * - slice
     - SIGNOFF PASS, 26 passed
     - +24.8 / +772.3 ps
     - +6.6 ps
     - 0.48%
   * - ingress partition
     - SIGNOFF PASS, 25 passed
     - +13.8 / +697.1 ps
     - +6.1 ps
     - 0.35%
   * - top
     - SIGNOFF OPEN, 27 passed; open: goals (die area, listed)
     - +3.3 / +495.3 ps
     - +9.1 ps
     - 1.68%
   * - narrowed ingress partition
     - SIGNOFF PASS, 27 passed
     - +3.7 / +695.2 ps
     - +6.2 ps
     - 0.33%
   * - narrowed top
     - SIGNOFF OPEN, 28 passed; open: goals (die area, listed)
     - +12.4 / +642.5 ps
     - +9.1 ps
     - 1.70%

The narrowed ingress partition's worst setup end is now ``local_time[7]`` from ``time_now[7]`` (+3.7 ps), an input-port path whose budget the change did not touch; the base partition's worst end is the same kind of path (``time_now[1]``, +13.8 ps).

The own checks followed in the same run. Reset from an unknown state passes (18 core and 6 ring control outputs known through 463 core cycles). Scan flushes all four chains of each of the five levels, with 39,672 flops at each top, every one on a chain. The narrowed revision's checks pass: the slice's LEF, GDS and three Liberty files are the same files for both tops (sha256), and the slice cells in both tops' GDS equal the slice's; the top's 1,057 north, 1,585 south and 47 west pins and the ingress partition's 1,480, 1,585 and 47 are unchanged; the 17 east pins keep their order and heights. The floorplan and target checks pass at every level but the slice, whose utilization of 33.08% is the listed miss; that failure makes the run's own-check step, and so ``make signoff``, end with an error, as it did in run 20. Flat timing, in OpenSTA on both revisions' netlists and the flow's parasitics, one corner a session, passes everywhere:

.. list-table::
   :header-rows: 1

   * - revision
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - base
     - +14.5 / +7.6 ps
     - +204.4 / +2.1 ps
     - +289.1 / +7.6 ps
     - +648.4 / +2.1 ps
   * - narrowed
     - +25.9 / +19.0 ps
     - +203.8 / +8.0 ps
     - +414.3 / +26.4 ps
     - +705.1 / +8.0 ps

The base figures equal those read on 41ed0af's layouts above; the base's worst flat setup end at SS is ``scan_in[0]`` into the ingress partition (+14.5 ps), a path through the partition's hold pad. The narrowed revision reads +25.9 ps at SS, against +13.2 ps on 41ed0af's layouts. ``make -j2 views`` then built the hand-off views of all five levels in the same clone in 12 minutes. It took the base top's GDS as out of date and wrote it again from the same DEF, with the same sha256. The narrowed ingress partition's func SDC among them gives ``scan_in[0]`` to ``[2]`` their 80 ps minimum. runs/signoff.csv is the file that these runs' ``--record`` wrote in the clean clone, copied as it is. CI (``.ci/run``, the README's test command) passed on a clean clone of e20b983 beside the run's last own checks: 9 passed, 0 failed, 17.1 minutes at ``CI_JOBS=8``.
