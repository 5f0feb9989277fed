13 Slice with a strip column for bus 3
=====================================

The outline goal of at most 198,000 um2 needs a slice about 278 um wide at 46%, which two rows of eight banks cannot give. The rows of 7, 2 and 7 in run 08 put bus 3's port registers west of the two strip banks and sent its write data back east in three places. This attempt was laid out from bus 3's data flow instead, on the flow of commit 332bfb0 (hold at FF alone, delay cells, the macro straps of that commit). The code of the attempt is kept beside this record as ``13-strip-column.diff``, against that commit.

- Buses 0 to 2 keep their facing pairs. Banks 6 and 14 stand alone at the east end of rows 0 and 1, and banks 7 and 15 sit in the logic strip at its east end.
- One 6 um pin channel runs the full height of the slice, and all four bus-3 banks face it. West of it each row keeps a 12.6 um pocket of rows for bus 3's port and write registers.
- Bus 3's south pins and output 3's north pins move over the channel and pockets (x 221.5 to 273.3). Timestamp macro 3 stands west of bank 15.
- The slice is 274.32 x 143.64 um, for about 46% of the routed cell area at freeze (6,157 of 13,359 um2), and the die would be about 298.7 x 650.16 um, 2.18:1 and 194,200 um2 (computed, not built).

Both slices went through the probe of run 08 (slow corner, M2 to M6, congestion allowed) on their placed databases, the taller slice from the main build of the same commit.

.. list-table::
   :header-rows: 1

   * - figure
     - taller slice (two rows of 8)
     - strip column
   * - size (um)
     - 295.056 x 149.04
     - 274.32 x 143.64
   * - placed utilization
     - 31.0%
     - 41.7%
   * - setup at placement, func / shift
     - +41.4 / +751.0 ps
     - +45.0 / +781.3 ps
   * - overflow at 25% reserve (M6)
     - 6,244 (3,549)
     - 58,657 (34,869)
   * - overflow at 15% on M2, 10% above (M6)
     - 111 (66)
     - 18,045 (9,097)
   * - worst spot
     - 142% at (187.0, 16.0), the pin channel of column 2 in row 0
     - 203% at (200.6, 92.3), west edge of bank 15

The router's own verdict on the attempt was ``1692 gcell edges short of free tracks ... it is unlikely to close``. On this flow the taller slice reads 6,244 where run 08 read 5,562.

Cause
-----

Everything that bus 3 sends or receives crosses a wall of banks: bank 15 in the strip and banks 5 and 13 in the rows leave only M6 over x 200.7 to 221.6, where 1,909 nets have pins on both sides and the router has room for about 1,500 at this reserve. 1,086 of them are bank read data. The specification puts the first 2:1 level of the read multiplexer in each pin channel (R9), but synthesis flattened that level: only banks 0 and 1 share a two-input cell, and every other first-level cell combines three banks (2, 3 and 6 or 7; 4, 5 and 6 or 7; likewise in row 1). So all 1,024 read bits of bus 3's banks must reach cells beside columns 1 and 2. The same flattening is the likely reason why the taller slice's worst spots sit in the channels of columns 1 and 2. The pockets filled to about 75% and are dead ends.

Decision
--------

This is the third attempt at a slice near 46% after the two of run 08, and it overflows nine times as much as the taller slice. We keep the taller slice. Slice utilization (about 34% routed) and die area (215,640 um2 against at most 198,000) stay listed misses with this cause.

Not run: detailed routing, the stages after scan flops, the top and ingress partition on the smaller outline, and the floorplan check, which expects facing pairs in every column.
