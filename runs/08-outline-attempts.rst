08 Outline attempts
===================

The plan's slice (two rows of eight banks, 295.056 x 136.08 um) gives a die of 321.0 x 619.92 um, 1.93:1, and did not route at 45.4% (run 04). We tried three ways of keeping the slice near 46% while reaching about 2.2:1, and one that gives up utilization for the outline. Each was taken through floorplan, scan flops and placement with repair on the RTL of commit 43e783f, and then globally routed with the same probe: slow corner, M2 to M6, 25% reserve on every layer, congestion allowed. The probe on the planned slice reads that slice's placement from run 04.

.. list-table::
   :header-rows: 1

   * - slice
     - size (um)
     - die (um), ratio
     - placed utilization
     - setup at placement
     - overflow (M6)
     - worst spot
   * - planned: two rows of 8
     - 295.056 x 136.08
     - 321.0 x 619.92, 1.93:1
     - 39.5%
     - +40.8 ps
     - 23,965 (12,522)
     - 146% at (112.9, 44.5), strip beside timestamp macro 1
   * - rows of 7, 2 and 7
     - 275.184 x 146.88
     - 300.0 x 663.12, 2.21:1
     - 39.0%
     - +58.9 ps
     - 49,897 (34,558)
     - 143% at (251.9, 31.9), bank 6's pin channel
   * - rows of 7, 2 and 7, wider
     - 285.12 x 146.88
     - 310.5 x 663.12, 2.14:1
     - 35.6%
     - +58.5 ps
     - 46,604
     - 143% at (244.0, 37.6), bank 6's pin channel
   * - two rows of 8, taller strip
     - 295.056 x 149.04
     - 321.0 x 671.76, 2.09:1
     - 31.1%
     - +46.4 ps
     - 5,562 (3,702)
     - 137% at (187.0, 140.2), north pins of column 2

Run 04 also moved the timestamp macros of columns 1 and 2 beside those of columns 0 and 3 on the planned slice, in a scratch run. That halved both the overflow and the router's violations, which still left thousands.

Rows of 7, 2 and 7
------------------

Banks 7 and 15, the second banks of bus column 3 in each row, faced each other across a 6 um pin channel at the east end of the strip, and banks 6 and 14 stood alone in their rows with a pin channel of their own. The slice is then 275 um wide and the die 2.21:1 at 46%. Global routing overflowed twice as much as on the planned slice, nearly all of it on M6 over the east end: bus 3 enters on the south edge below bank 6, its port registers sit in the strip west of the strip banks, and its write data goes back east to four banks in three places, while the strip's logic has 200 um of width instead of 295. The same arrangement 10 um wider, at about 40%, overflowed nearly as much, so the arrangement and not the density was at fault. We did not try the strip banks in the middle of the strip, which would cut the strip's logic in two, with the row read multiplexers' inputs on both sides.

Two rows, taller strip
----------------------

With two bank rows the width is fixed, so the ratio is (75.6 + 4H) / 321 for a slice H um high: 2.09:1, within 5% of 2.2:1, needs H of at least 148.9 um. At 149.04 um the strip grows from 40.3 to 53.3 um, and overflow fell to 5,562, a quarter of the planned slice's. With 15% reserve on M2 and 10% above, the same placement left 47 tracks over. The slice's utilization falls to 31% placed, about 35% routed by the growth seen in run 04.

Decision
--------

We take the taller slice. The outline is met within the 5% that the specification allows, the slice has the best chance of routing clean of all five, and the utilization of about 35% is a listed miss against 46%, after the three attempts above. The figures above are from global routing only: whether the taller slice routes clean is judged in its first route.

Not run: detailed routing of any of the trial slices, and the top on either trial outline.
