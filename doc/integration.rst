Artesian-XBAR plane: integration
================================

The plane is a hard block of 321.0 x 671.76 um on ASAP7. The ingress partition lies along the south edge and the four slices are stacked above it, with the egress pins on the north edge. Cells enter on the south pins and leave on the north pins. Clocks, resets, time, ring in and scan enter on the west edge at the height of the middle channel, and ring out leaves on the east edge beside slice 3. The plane routes its signals on M2 to M7 and carries its supply mesh on M8 and M9, with its supply pins on M9.

The ports and their behaviour are given in the interface specification and the sizes in the specification. Figures name the run in runs/ that made them. The partitions' layouts are those of run 16 and the top's that of run 17, and the positions below are taken from the top's final layout (build/xbar/final.def).

Pins
----

Signal pins are 0.024 by 0.084 um and stand on the die edge, on M5 along the north and south edges and on M4 along the west and east edges.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - place (um)
   * - south
     - M5
     - ``ing_*``
     - 1,585
     - x = 3.456 to 298.512 in 16 groups of 18.441 um, input i in group i from the west, ``ing_ready`` with input 15
   * - north
     - M5
     - ``egr_*``
     - 1,057
     - x = 4.572 to 297.324, output j in a quarter of bus column j div 4, outputs 0 to 15 from west to east, ``egr_ready`` with output 15
   * - west
     - M4
     - ``core_clk``, ``ring_clk``, resets, ``time_now``, ``ring_in_*``, ``scan_*``
     - 47
     - y = 347.772 (``core_clk``) to 357.468 (``scan_out[3]``)
   * - east
     - M4
     - ``ring_out_*``
     - 17
     - y = 570.828 (``ring_out_valid``) to 617.196 (``ring_out_data[15]``)

Power
-----

The plane has one supply domain, VDD and VSS at 0.70 V. Its supply pins are 26 M9 straps, 13 for each rail, 1.6 um wide and running the height of the die from y = 0.261 to 671.499 um. They stand in pairs, a VDD strap with a VSS strap 1.0 um east of it, one pair every 25 um. The pairs are placed from the partitions' M6 supply pins. The middle of the slices' pins is at x = 150.984 um (the west margin of 3.456 um plus half of the slice's 295.056 um), and the pair there has its VDD strap centred 1.3 um west of that point and its VSS strap 1.3 um east. One more pair stands the same way about the middle of the ingress partition's pins at x = 160.488 um.

.. list-table::
   :header-rows: 1

   * - rail
     - strap centres, x (um)
   * - VDD
     - 24.684 + 25n for n = 0 to 11 (24.684 to 299.684), and 159.188
   * - VSS
     - 27.284 + 25n for n = 0 to 11 (27.284 to 302.284), and 161.788

The specification plans for the chip to feed the mesh at several points on the straps under each bump pad, with bumps at a 50 um pitch (section Sizes and margins). Sign-off's static analysis feeds each rail along the whole length of every M9 strap. The drops below hold only when the chip's grid meets each strap along its length.

The plane takes 3% of each rail (21 mV at 0.70 V) from the chip's static IR-drop budget. The top's mesh has 2.5% of it and each partition 0.5%, because their drops add. The sign-off figures below are the worse rail of each level, and the slice's and the top's rest on the memories' stated power (see Estimates).

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - static drop at sign-off
     - run
   * - top
     - 2.5%
     - 1.76% on VDD (12.3 mV) and 1.75% on VSS, with the plane at 660.3 mW, an estimate
     - 25
   * - slice
     - 0.5%
     - 0.48% on VSS (3.38 mV) and 0.41% on VDD, an estimate
     - 25
   * - ingress
     - 0.5%
     - 0.35% on VSS (2.48 mV) and 0.34% on VDD
     - 25

The worst drops of the top and of a slice add to at most 2.24% on a rail. At 660.3 mW and 0.70 V the plane draws about 0.94 A. Both figures are estimates.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - pin
   * - ``core_clk``
     - 1.0 ns (1.0 GHz)
     - 10 ns
     - west, y = 347.772 um
   * - ``ring_clk``
     - 8.0 ns, asynchronous to core_clk
     - 10 ns
     - west, y = 348.204 um

Both clocks enter at the height of the middle channel, between slices 1 and 2, so that they reach the partitions from the middle of the stack. Inside the plane a clock tree serves the top's registers, and each partition's clock pin has a separate feed from the clock port. The feeds are trimmed so that the partitions' registers are clocked with the top's registers at both corners.

The port budgets count from the mean clock arrival at the top's registers. The constraints (constraints/xbar.sdc) take this reference from sign-off's SDC procedures. Before the clock tree is built the delays are given against the ideal clock, and afterwards against the register whose arrival lies nearest the mean at each corner. An input delay is the time after that edge at which the data reaches the pin, and an output delay is the time the data still needs after the pin before the next edge. Data on ``ing_data``, for example, must reach its pin within 500 ps of the mean edge, and ``ing_credit`` leaves the plane early enough to give the chip 550 ps before the next one. The budgets therefore hold when the chip's registers at the far end of each port path are clocked with the plane's registers, and the chip's clock tree should balance the plane's clock pins with the insertion delays below.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the top's registers (ps)
     - skew (ps)
     - arrival at the partitions' clock pins (ps)
     - partitions' registers against the top's mean (ps)
   * - ``core_clk``
     - SS
     - 536.5
     - 28.2
     - 272.7 to 286.3
     - -8.5 to +9.0
   * - ``core_clk``
     - FF
     - 320.7
     - 30.2
     - 149.7 to 181.9
     - -10.4 to +18.5
   * - ``ring_clk``
     - SS
     - 394.6
     - 19.9
     - 291.8 to 325.6
     - -7.4 to +7.9
   * - ``ring_clk``
     - FF
     - 229.7
     - 18.2
     - 168.2 to 190.5
     - -11.7 to +16.4

These are the flow's figures for the routed top of the clean build of commit 13e6cf8 (runs/25; build/xbar/route_detailed.figures, the last stage report that gives the tree), measured from the clock port with the constraints' driving cell on it. The flow writes them for the slow and fast corners only. They are the router's timing: sign-off's timer reads the long wires of the partition feeds slower, and put the ingress partition's clock pin 25 ps later at FF on the layout of run 17. Each routing of an ECO also moves the wires beside the feeds and their coupling, which moved the ingress partition's clock pin by up to 19 ps at FF in runs/21. The top's Liberty views, built by ``make views``, take their arcs from the clock pins and so carry this latency at each corner, and the chip's timer needs no separate figure.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``ing_valid``, ``ing_data``
     - core_clk
     - 500
     -
   * - ``ing_credit``, ``ing_row_occ``, ``ing_col_occ``, ``ing_ready``
     - core_clk
     -
     - 550
   * - ``egr_credit``
     - core_clk
     - 400
     -
   * - ``egr_valid``, ``egr_data``, ``egr_ready``
     - core_clk
     -
     - 400
   * - ``time_now``, ``scan_en``, ``scan_in[0]`` to ``scan_in[2]``
     - core_clk
     - 500
     -
   * - ``scan_out[0]`` to ``scan_out[2]``
     - core_clk
     -
     - 550
   * - ``scan_in[3]``
     - ring_clk
     - 500
     -
   * - ``scan_out[3]``
     - ring_clk
     -
     - 550
   * - ``ring_in_valid``, ``ring_in_data``
     - ring_clk
     - 3,600 (45%)
     -
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - ring_clk
     -
     - 3,600 (45%)

These are the maximum delays in functional mode. In shift mode each port has 4,000 ps (40% of the 10 ns period). With minimum delays of 0, an input may change as soon as the mean edge has passed. The constraints drive each input with a BUFx4_ASAP7_75t_R and load each output with 5 fF, which assumes a buffer or register of the chip beside each pin. Setup uncertainty is 30 ps, hold uncertainty 8 ps, and the derates are 5% early and late.

The resets have no input delay. A maximum delay of 1,000 ps from each reset port, without clock latency, keeps assertion within a cycle across the plane, and the resets have no hold check.

``time_now`` carries the global time T and must count up by one in each core_clk cycle. All planes and all ingress pipelines must see the same T, since the plane does no alignment at reset.

Resets and ready ports
----------------------

Both resets are asynchronous and active low. Each partition synchronizes each reset in its own clock domain, asserting it at once and releasing it after two rising edges. The rest of the plane uses synchronous resets, because no ASAP7 scan flop has an asynchronous one, and a reset therefore acts only on clock edges. The chip must keep both clocks running through a reset and hold each reset low for its minimum length:

- ``core_rst_n`` for at least 40 core_clk cycles
- ``ring_rst_n`` for at least 8 ring_clk cycles

Shorter resets let the core capture a configuration that is no longer held (specification, section Clocks, resets and modes). The release needs no alignment with either clock.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - edge
     - high when
   * - ``ing_ready``
     - core_clk
     - south
     - all partitions have loaded their configuration and all queues are empty
   * - ``egr_ready``
     - core_clk
     - north
     - the four slices are out of reset with their egress credit counters at zero (the top ANDs the slices' ``egr_ready``)
   * - ``ring_in_ready``
     - ring_clk
     - west
     - all five ring nodes are out of reset (an AND of the nodes, with no register after it)

Inside the plane each slice reports ``dep_ready`` to the ingress partition once it is out of reset and has loaded its configuration, and the ingress partition raises ``ing_ready`` only when its own configuration is loaded and all four are high. ``dep_ready`` has no pin on the plane.

While ``core_rst_n`` is low, from the second rising edge of core_clk at the latest, ``ing_ready``, ``egr_ready``, ``egr_valid`` and ``ing_credit`` are low and beats on ``ing_*`` are ignored. A cell half sent on ``egr_data`` is cut off, and the downstream must drop it. The ring goes on serving requests. After ``core_rst_n`` rises:

- ``egr_ready`` rises within 5 cycles with the egress credit counts at zero. The downstream then returns one ``egr_credit`` pulse for each free slot. Pulses while ``egr_ready`` is low are ignored.
- ``ing_ready`` rises within 200 core_clk cycles of the later of the releases of ``core_rst_n`` and ``ring_rst_n``, and stays low while ``ring_rst_n`` is low, since the load needs the ring. The ingress pipeline then sets its credit count for each crosspoint to XPOINT_DEPTH (8), and a beat 0 in the first cycle with ``ing_ready`` high is taken.

``ring_in_ready`` falls as soon as ``ring_rst_n`` falls, without a clock edge, and rises at the second or third rising edge of ring_clk after the release (interface, Configuration ring). The ring master holds a flit until it enters with ``ring_in_valid`` and ``ring_in_ready`` both high, and starts again from a header flit after ``ring_in_ready`` has been low. ``ring_out`` has no ready, so the chip must take a flit in every ring_clk cycle with ``ring_out_valid`` high, including the flits of the first two rising edges of ring_clk after ``ring_rst_n`` falls. A request cut by a ring reset can leave as a header flit alone, so the ring's far end must be reset with ``ring_rst_n`` or must drop a header that no data flit follows. A ring reset alone returns the ring registers to their defaults while traffic goes on, and the core copies then take the defaults as the interface's Resets table gives.

Scan
----

The plane has four full scan chains, each from ``scan_in[c]`` to ``scan_out[c]``. Shift holds ``scan_en`` at 1 and runs both clocks at 100 MHz, and functional mode holds it at 0. Chains 0 to 2 are on core_clk and chain 3 is on ring_clk, and no chain mixes the two. Each chain runs through the ingress partition, then slices 0 to 3, then the top's own flops. The clock gates' test enables are tied to ``scan_en``, which opens all gates in shift. Because both modes hold ``scan_en`` constant, no change of it is timed inside the plane. In the RTL ``scan_out`` is tied low and is driven only once the chains are stitched, and a chip simulation with the plane's RTL sees no chains.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - ingress
     - each slice
     - top
     - total
   * - 0
     - core_clk
     - 1,968
     - 2,636
     - 425
     - 12,937
   * - 1
     - core_clk
     - 1,970
     - 2,636
     - 425
     - 12,939
   * - 2
     - core_clk
     - 1,968
     - 2,634
     - 423
     - 12,927
   * - 3
     - ring_clk
     - 67
     - 175
     - 102
     - 869
   * - all
     -
     - 5,973
     - 8,081
     - 1,375
     - 39,672

The lengths are those of the chain lists of runs 16 and 17 (build/ingress, build/slice and build/xbar, scan_chains.txt). On these layouts ``make check-scan`` flushed each chain of each level, all intact, and shift at 100 MHz passes sign-off at the top with +462.7 ps of setup slack (runs/17).

ASAP7's scan flop has only a QN output, and each flop drives the next one's scan input from it, so a chain inverts once per flop. Flop k, counted from 1 at ``scan_in``, holds the shifted bit inverted k - 1 times. All four chain lengths are odd, so each ``scan_out`` gives the complement of the bit that entered ``scan_in`` as many cycles earlier as the chain is long. When the chip stitches these chains into its own, its chain description must carry these inversions. The top's chain list (build/xbar/scan_chains.txt) gives each chain's length and inversion count, then its flops from ``scan_in`` to ``scan_out``.

Routing over the plane
----------------------

M7 runs north-south at a pitch of 0.064 um. The plane keeps its signals below M8 and leaves every third M7 track to the chip, 1,672 tracks at a pitch of 0.192 um from x = 0.016 um. Its layout blocks these tracks over the whole height of the die, so that the top's wires stay on the other two-thirds. The top's M7 straps take some of them. There are 56 straps, 0.544 um wide, in VDD and VSS pairs 0.096 um apart every 12.5 um, with one more pair about the ingress partition's pin middle and one 1 um inside the east end of the rows. They cover 184 of the chip's tracks and leave 1,488 (runs/16), a listed miss against the requirement that every third M7 track is left to the chip (runs/23).

.. list-table::
   :header-rows: 1

   * - layer
     - what the plane holds
   * - M1 to M6
     - the top's rows and cells, the partitions, and the top's wires on M2 to M6
   * - M7
     - the top's wires on two of every three tracks, and the 56 straps
   * - M8
     - the mesh, 1.6 um straps running east-west, one VDD and one VSS strap every 5.364 um
   * - M9
     - the 26 supply straps, which are the plane's VDD and VSS pins

The plane's abstract leaves these free M7 tracks open, because they are the only place where the chip can route over the plane. The abstract writer merges the top's M7 shapes into blocks over the free tracks too, so ``make views`` writes the M7 obstructions of the top's abstract anew from the track grid and the straps: its log reads ``M7: 1488 of 1672 chip tracks open over the whole die``. Each open track keeps 0.048 um clear on either side of its centre line, the least width plus the spacing.

Hand-off views
--------------

``make views`` builds the views that the chip takes, for the top and for each partition. They are built from the committed files and are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the merged layout, the top with both partitions (the memory macros' cells are empty)
   * - LEF
     - the abstract
   * - Liberty
     - timing models at slow (SS), typical (TT) and fast (FF), each written with that corner alone
   * - Verilog
     - the final netlist
   * - SPEF
     - parasitics for each of the three corners; the kit's extraction rules hold one model, which sign-off also takes at every corner, so the three files are one extraction
   * - SDC
     - the constraints of each mode (func, shift) as the timer wrote them after reading the level's constraints with that mode set, so that no environment variable is needed
   * - pin table
     - each pin with its direction, edge, layer, place and size in um (CSV)

East strip and the narrowed revision
------------------------------------

The east strip runs from the slices' east edge at x = 298.512 um to the die edge at 321.0 um. It is 22.488 um wide, against the 22.26 um that 6% of the width plus 3 um asks for. It holds no top logic, only straps, the ring-out route and fill, and the ingress partition reaches into it to x = 317.52 um. The one exception lies in the 3 um that the narrowed revision keeps, where a column of rows 2.65 um wide beside slice 3's ring-out pins holds the buffers at those pins and the last ring repeater.

After base sign-off the east 6% of the width goes to the packet-buffer controller. The narrowed revision (runs/19) differs from the base plane in these points:

- The die is 301.704 x 671.76 um (202,673 um2). The cut of 19.296 um is the smallest whole number of 0.144 um steps, the common pitch of M3, M4 and M5, that reaches 6%.
- The north, south and west pins stay in place, unchanged in shape and layer. The 17 east pins keep their order and their offsets from the south edge and move west by 19.296 um.
- The slices are the base's files in the base's places. The ingress partition is rehardened at 295.056 x 21.6 um (51.52% routed, runs/25) and signed off.
- The base plane's last M9 pair stands in the strip, and its VSS strap (x = 301.484 to 303.084 um) crossed the new edge and is removed, so the narrowed plane has 25 supply pins on M9. Its abstract leaves 1,394 of its 1,572 chip M7 tracks open (``make views``).
- The ring-out column's leaf clock nets run up M7 in the strip in the base. The narrowed top routes them inside the new edge, with a clock repeater midway on each of the ten whose registers stand more than 60 um from their leaf buffer (runs/20), so the last ring repeater's registers are clocked through one more buffer than in the base.
- The narrowed ingress partition's ``scan_in[0]`` to ``scan_in[2]`` carry a hold minimum of 80 ps (its own constraints, eco/ingress_narrow.sdc), which the top's west-margin wires give (106 to 136 ps at FF), so the partition pads them no more and the top keeps the setup that the pad took (runs/22). The chip sees no change at the top's ports.
- The narrowed ingress partition is signed off; the narrowed top passes every check but its die-area goal, listed in the table below.

Estimates
---------

The kit's memory macros (``fakeram7_64x256`` for the banks, ``fakeregfile_64x64`` for the timestamp macros) have a typical timing view only and ship no layout. All corners read the typical view with a 10% derate, and their power is what their Liberty and the limits files state (3.5 mW a bank, 1.5 mW a timestamp macro). These figures rest on them and are estimates:

- the power of a slice (151.5 mW, runs/25; 129.7 mW of it in the macros) and of the plane (660.3 mW, runs/25), and the supply current derived from it
- the static drop of the slices (0.48%) and of the top (1.76%), runs/25
- the timing of paths inside a slice that touch a bank or a timestamp macro
- DRC and LVS, which take the macros as black boxes by their LEF pins

The merged GDS leaves the macros' cells empty, so it is not complete without the memories' layout. The ingress partition holds no macros, and its figures are not estimates.

Open misses
-----------

Both tops' timing closes at sign-off, and flat timing across the hierarchy passes, in ``make signoff`` on a clean checkout of commit 13e6cf8 (runs/25). What stays open: the die areas, the slice's utilization and the chip's M7 tracks under the top's straps stand in the project's pending list, and the slice's equivalence is a limit of the check, recorded in runs/16.

.. list-table::
   :header-rows: 1

   * - miss
     - figure
     - run
   * - die area
     - 215,635 um2 (321.0 x 671.76 um) against at most 198,000 um2
     - 08, 13
   * - slice utilization
     - 33.1% routed against 46%, after three attempts at a 46% slice that did not route
     - 08, 13, 21
   * - slice equivalence to the RTL
     - the rtl check proves the final netlist with ``scan_en`` at 0 only
     - 16
   * - narrowed die area
     - 202,673 um2 against at most 198,000 um2
     - 19
   * - chip M7 tracks
     - 184 of the chip's 1,672 M7 tracks (178 of 1,572 narrowed) lie within spacing of the top's 0.544 um M7 straps, against every third track left to the chip
     - 23

