Trial synthesis and crosspoint depth
====================================

The first synthesis of every level ran on the full RTL at commit 9116541 (``make synth``), with the slow ASAP7 libraries, clock gates from the RTL and registers kept. We then synthesized the slice again with ``XPOINT_DEPTH`` at 12 and 8, from copies of the RTL that differ only in the package parameter.

.. list-table::
   :header-rows: 1

   * - level
     - depth 16
     - depth 12
     - depth 8
   * - slice, cells (registers)
     - 31,802 (8,353)
     - 30,595 (8,161)
     - 30,043 (8,085)
   * - ingress partition
     - 12,443
     - 12,443
     - 12,443
   * - top, own cells
     - 3,405
     - 3,405
     - 3,405
   * - plane, four slices counted
     - 143,056
     - 138,228
     - 136,020

Synthesis log lines of the depth-16 slice::

    Note: [FLOW-040] 31802 cells, 8353 of them registers, area 29930.7; the clock of 1000 ps is met with 3 ps to spare, by an estimate of the layout

The slice came out at 31,802 cells against the planned 24,000, while its logic area (about 4,100 um2 less the macros) is under the planned 4,600 um2, so the cells are smaller than the plan assumed rather than more. The ingress partition came out at 12,443 against 19,000. Depth moves the total by only 7,000 cells, because the banks stay 64 words deep and depth changes only pointer and counter widths.

Decision: ``XPOINT_DEPTH`` = 8, the depth nearest the planned 125,000 cells. The plane stays 9% above the plan. No logic is added or removed to reach a size.
