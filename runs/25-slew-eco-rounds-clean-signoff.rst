25 Slew ECO rounds and a clean sign-off on the gated RTL
========================================================

This run takes the slew miss that run 24 listed at the base top (``eco_slew_989665/A``, 324.1 ps at SS against 320 ps) and runs ``make signoff`` from a clean checkout for the first time since the RTL change of run 23. All figures below come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 13e6cf8 with an empty ``build/``, started at 18:17.

Change
------

The routed slew ECO (flow/common/eco.tcl) checks the routed layout with the slow corner and sign-off's cut resistances, buffers each load pin that is over 288 ps (the 320 ps limit less 10%), and routes the edits. In run 24 it ran three such rounds and stopped: the third round's buffers were never checked, and one of their inputs read 324.1 ps at sign-off. At commit 13e6cf8 the ECO runs up to five rounds, and the check after the last round counts the pins still over the aim into the stage figure ``eco_slew_pins_left`` and names them in the log. The row ``xbar:electrical:slew/*`` was taken out of signoff/pending in the same commit.

Builds
------

The builds of all five levels took 59 minutes (18:17 to 19:16). The final GDS files, by sha256 (first 12 digits): slice 378c2076b799, ingress aac1a92f73ed, narrowed ingress 7e358e7425d4 (the same three files as in runs 22 and 23), base top 0ed533b4887b, narrowed top b1db32dc9327; the narrowed revision's slice is the base's file.

The slice's ECO found 56, 6 and 2 pins over the aim in its first three rounds and none in the fourth check, so its edits are run 23's and its GDS did not change. The ingress partition's first check found none.

At the base top the ECO's checks found 21, 3, 2, 2, 2 and 2 pins, and it left 17 buffers; the closing check names ``eco_slew_1589671/A`` (314.6 ps) and ``eco_slew_1689672/A`` (311.2 ps). Rounds 4 and 5 did not lower them. Both nets run along the west margin (x under 6 um) from one channel to the next, over a slice, where the top has no rows: the ECO's buffer is moved to the nearest free row point, which lies in a channel at one end of the span, and the span stays. In the routed database ``eco_slew_net_189657`` is 161.6 um long with 142.2 um of it on M3, and ``eco_slew_net_1189667`` 163.9 um with 149.2 um on M3, although the ECO gives its nets the layers M6 to M7, which the router keeps only as far as it can. The setup ECO then took out nine stages and upsized nine cells (its check's worst +12.68 ps at SS), and the hold ECO added 794 buffers in three rounds (worst +8.03 ps at FF). Router 0 violations.

At the narrowed top the checks found 2, then 1 pin in each later round; the one left is ``eco_slew_5224/A`` at 289.7 ps. Its setup ECO took out two stages and upsized none (worst +12.39 ps).

Sign-off
--------

Each level in turn, one at a time, with ``--record``:

- slice: SIGNOFF PASS, 26 passed. Setup +24.8 ps at SS, hold +6.6 ps at FF, slew 287.3 ps, clock slew 55.4 ps at TT, IR 0.48%, power 151.5 mW.
- ingress partition: SIGNOFF PASS, 25 passed. Setup +13.8 ps, hold +6.1 ps, clock slew 26.5 ps, IR 0.35%, power 13.4 mW.
- base top: SIGNOFF OPEN, 27 passed; open: goals (the listed die area)::

    SIGNOFF OPEN xbar (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

  Setup +14.9 ps at SS (``u_slice0/egr_data[110]`` to ``egr_data[302]``), hold +6.2 ps at FF (``ing_data[790]`` into the ingress partition), shift +442.8 ps. Worst slew 314.5 ps at SS at ``eco_slew_1589671/A`` (limit 320), clock slew 54.0 ps at TT (limit 60), IR 1.76% (12.3 mV), power 660.3 mW, 23,778 placed cells of the top's own, cell area 3,799.9 um2. DRC, LVS, routing, levels, mutants, gatesim and bench passed.
- narrowed ingress partition: SIGNOFF PASS, 27 passed. Setup +3.7 ps, hold +6.2 ps, IR 0.33%, power 13.8 mW.
- narrowed top: SIGNOFF OPEN, 28 passed; open: goals (the listed die area)::

    SIGNOFF OPEN xbar_narrow (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, faults, record

  Setup +14.9 ps at SS, hold +6.3 ps at FF, shift +593.0 ps, worst slew 289.7 ps at ``eco_slew_5224/A``, clock slew 25.1 ps at TT, IR 1.76%, power 660.9 mW, 24,059 placed cells of its own, cell area 3,823.8 um2. The frozen check passes against the base top.

The lock check shows as not applicable at every level, since a clean clone has nothing to compare. runs/signoff.csv is the file that these runs' ``--record`` wrote in the clean clone, copied as it is.

Own checks
----------

In the same run, after the sign-offs:

- Reset from an unknown state passes: 18 core and 6 ring control outputs known through 463 core cycles.
- ``check-staggered-release`` passes, and its case on the ungated RTL fails as it should (3 errors in test ``staggered_release``).
- Scan flushes all four chains of each of the five levels; each top has 39,672 flops on its chains.
- Floorplan: passes at the slice, the ingress partition and the top; at the top 184 of 1,672 chip tracks lie within spacing of its straps, the listed miss. The planted case (``check-floorplan-bad-xbar``) fails as it should.
- Targets: pass at the ingress partition (48.34%, SLVT 0.16%), the top (SLVT 26.87%, 6,389 of 23,778 cells), the narrowed ingress partition (51.52%) and the narrowed top (SLVT 26.55%); fail at the slice on its listed utilization of 33.08% against 46%.
- Flat timing, OpenSTA, one corner a session:

  ========  ===========  ===========  ==========  ==========
  revision  setup SS     hold SS      setup FF    hold FF
  ========  ===========  ===========  ==========  ==========
  base      +0.4 ps      +9.1 ps      +191.4 ps   +2.6 ps
  narrowed  +25.9 ps     +4.6 ps      +214.9 ps   +7.8 ps
  ========  ===========  ===========  ==========  ==========

  These are func mode; shift passes in both revisions. The base's worst setup end is ``scan_in[2]`` into the ingress partition's ``g_gather[0].u_gather.port_data[28]``, through the partition's scan-input buffer and a 105 ps hold cell (``hold1072``): the listed weakness of the base ingress partition's zero hold minimum on its first three scan inputs. In run 22 the worst end was ``scan_in[0]`` at +14.5 ps; the top was laid out again in run 23.
- The narrowed revision: the slice's LEF, GDS and three Liberty files are the same files for both tops (sha256), the slice cells in both tops' GDS equal the slice's, the slices stand in the same places, 1,057 north, 1,585 south and 47 west pins of the top and 1,480, 1,585 and 47 of the ingress partition are unchanged, and the 17 east pins keep their order.

The slice's target failure makes the own-check step, and so ``make signoff``, end with an error, as in runs 20 and 22. The whole run took 4 hours 39 minutes (279.4 minutes), 59 of them the builds.

CI (``.ci/run``, the README's test command) ran on another clean clone of 13e6cf8 beside the slice's and the ingress partition's sign-offs: 10 passed, 0 failed, 26.8 minutes at ``CI_JOBS=6``.

Abstracts
---------

After the run, on 22 December, the tops' abstracts were written in the same clone from these layouts (``make build/xbar/views/xbar.lef`` and ``make build/narrow/xbar/views/xbar.lef`` at commit 13e6cf8, the first step of ``make views``; no other view was written). Their logs read ``M7: 1488 of 1672 chip tracks open over the whole die, 1856 obstructions`` and ``M7: 1394 of 1572 chip tracks open over the whole die, 1750 obstructions``: the straps cover 184 of the base's chip tracks, as the floorplan check counts, and 178 of the narrowed revision's, on which the floorplan check does not run.

Left open
---------

- Both tops stay SIGNOFF OPEN on the listed die area, and the slice's utilization and the chip tracks under the top's straps stay listed.
- The slew ECO's two last rounds added buffers in series without lowering the two west-margin pins; the base top's worst slew at sign-off, 314.5 ps, is 5.5 ps under the limit. The ECO does not yet move a net that the router left on M3 against its layer rule, nor split a span over a slice.
