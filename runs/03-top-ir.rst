Top-only static IR drop
=======================

The top's M8 and M9 mesh was checked on the first top floorplan (``make ir-xbar``, commit a20f2d4) with the router's static power-grid analysis, before any partition was routed. Each slice draws its planned 0.110 W (16 banks at 3.5 mW, 4 timestamp macros at 1.5 mW, and logic) and the ingress partition 0.017 W, spread over their M6 supply pins, at 0.70 V. M8 and M9 take 0.01 ohm a square, as sign-off does, since the kit gives them none.

.. list-table::
   :header-rows: 1

   * - mesh
     - VDD drop
     - VSS drop
   * - M8 pitch 25 um, M9 pitch 50 um, bumps every 50 um
     - 3.6%
     - 4.3%
   * - M8 pitch 12.5 um, M9 pitch 25 um, pads centred on M8 crossings, 7 feed points a pad
     - 1.73% (12.1 mV, 91 bumps)
     - 2.38% (16.7 mV, 72 bumps)

::

    rail    bumps  points  worst_mv worst_pct   budget
    VDD        91     637     12.13     1.733     2.5%
    VSS        72     504     16.67     2.381     2.5%

The first arrangement missed the top's share of 2.5% on both rails. A denser mesh and ground bumps set on the M9 straps between the supply bumps, about 35 um north of them, brought both under it. The first ground rows left slice 3's north end far from a bump, which read 2.9%. Only 13 rows of bumps at 50 um fit in the die height for one rail.

This is an estimate: partition power is the plan's figure, not a simulated one, and each partition's own drop (limit 0.5%) is not included. The whole sign-off's ir check, at every level, is still to run (finding R7).
