First pass through clock tree, routing and GDS
==============================================

Every level went through scan stitching, clock tree, routing, final database and GDS, and the partitions wrote their views (commit f27eb05; the top's stages were run by hand on the partitions' final views). Timing here is the flow's own, on its extraction, in both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - ingress
     - top
   * - cells
     - 47,907
     - 30,008
     - 23,571 own
   * - utilization after tree, after routing
     - 42.0%, 45.4%
     - 50.2%, 62.9%
     - 8.9%, 9.9%
   * - setup WNS func SS, FF (ps)
     - +15.8, +164
     - +9.3, +169
     - -339 (TNS -34,402), +22
   * - setup WNS shift SS (ps)
     - +744
     - +697
     - +669
   * - hold WNS SS, FF (ps)
     - +12.2, +5.5
     - +65.7, +24.2
     - +50.5, +7.2
   * - hold buffers after tree, after routing
     - 3,765, 8,334
     - 5,345, 15,896
     - 1,341, 3,321
   * - core_clk latency SS, FF (ps)
     - 300, 180
     - 271, 159
     - 445, 273
   * - clock-pin slew at typical (ps)
     - 43
     - 28
     - 52
   * - router violations
     - 4,855
     - 0
     - 446
   * - scan chains (flops)
     - 2,636, 2,636, 2,634, 175
     - 1,968, 1,970, 1,968, 67
     - 12,937, 12,939, 12,927, 869 through the partitions

Decisions and causes
--------------------

- Bank clocks (R6). Hanging the banks' clock pins on the nearest register leaf took 8,355 hold buffers, 4,773 of them in chains into the bank inputs, since the banks need 50 ps of hold against about 20 ps of clock-to-output. Feeding each bank and timestamp read clock from a placed buffer three levels above the register leaves, so the macros are clocked 40 to 100 ps ahead, took 3,781 after the tree. Routed hold repair raised that to 8,334.
- Slice congestion (R9). Global routing at the stock 25% reserve left 26,759 tracks over, with hot spots on the timestamp macros of bus columns 1 and 2, which take 28 um of the logic strip's 40 um where the read data of the outer columns runs to the middle, and in the pin channels of columns 1 and 2. Detailed routing stalled near 7,600 violations. Moving those two macros beside macros 0 and 3 halved both figures in a scratch run, but breaks the plan's one macro above each bus column, so it is not taken yet. The slice routes with congestion allowed and a 10-minute router limit, and keeps 4,855 violations.
- Port buffers. Placed at the south-edge pins, 1,263 buffers were legalized into the bottoms of the pin channels and detailed routing ended with 80,268 violations. They now go in after hold repair, beside the first cell they serve.
- Ingress hold. Sign-off picks a different reference pin at each corner, and the routed tree has about 30 ps of skew, so 44 input-port endpoints missed hold by up to 17 ps. A 30 ps routed hold margin fixed them at the cost of 15,896 hold buffers and 62.9% utilization against 48%. Levelling the routed tree would be cheaper and is not tried.
- Top clock. The partitions' clock pins arrive 60 to 120 ps later than the tree builder planned, so the partitions' registers launch 60 to 125 ps after the top's, which is most of the top's setup miss. Feeding each partition clock pin from near the root through a placed buffer, trimmed to the top's mean latency less the view's insertion delay, is the next step.
- Top routing. About 5,000 bus repeaters had legalized into the 3.5 um west margin beside the partitions; its rows were removed, and overflow fell from 113,000 to 24,400 tracks, still heavy at the south edge under the ingress partition.

Sign-off excerpts (``--only slack,electrical,clocks``)
------------------------------------------------------

::

    ingress  PASS  slack (setup +10.7 ps, hold +28.2 ps), electrical, clocks
    slice    FAIL  hold/func/FF: -0.007188 ns, egr_credit[2] to g_output[2].u_egress.credit_pulse; 113 of 20911 endpoints
    slice    FAIL  slew/func/SS: 3 pins over; worst rebuffer435/A 0.3303 ns (at most 0.32)
    top      FAIL  setup -162 ps; output setup -304 ps (215 endpoints); 179 slew pins up to 0.84 ns

Not run: DRC and LVS from this pass, except as part of the slice's whole sign-off (runs/05-slice-signoff.rst).
