15 CI time
==========

``make ci`` had grown to 22 to 25 minutes on 8 jobs. We timed every step of scripts/ci.sh on a clean build folder, while other runs were using the machine (load average 7 to 15 on 15 cores), once before the change and once after.

Cause
-----

The steps ran one after another. The three function steps (bench, mutants and coverage of each level) took 77% of the time, and the top's alone about half, almost all of it in the mutants. The layout steps are short except the early sign-off, whose three levels also ran one after another. Nothing else was large, so no check had to go.

- The function steps and the layout steps need nothing from each other.
- The top's mutants keep every core they are given busy (2,442 processor seconds in 1,283 s on 2 cores), so they scale with jobs. The partitions' function steps also keep their one core busy.
- The slice's floorplan check ran twice, in flow-slice and again in the floorplan step.
- The early sign-off runs took sign-off's own default of cores, so ``make ci-early`` used more cores than CI had asked for.

Fix
---

- scripts/ci.sh runs the top's function step, the partitions' function steps in turn and the layout steps side by side, and prints the results in the old order, with wall and processor seconds for each step. ``CI_JOBS`` (12 by default) is split into half for the top, a quarter for the partitions and the rest for the layout steps.
- ``make ci-early`` runs its three levels at once under ``make -j``, and each early sign-off takes ``EARLY_JOBS`` cores (6 by default, 2 in CI at 12 jobs).
- The floorplan step checks the ingress partition alone, since flow-slice already checks the slice.

Times
-----

Both runs used 4 jobs, as other runs were going. Before, the steps ran in sequence with ``THREADS=4``, sign-off on 4 cores and the early runs on sign-off's default of 6. After, with ``CI_JOBS=4``, the top had 2 cores, the partitions 1, and the layout steps 1 with ``THREADS=1``.

.. list-table::
   :header-rows: 1

   * - step
     - before (s)
     - after (s)
     - after, processor (s)
   * - function-xbar
     - 721
     - 1,283
     - 2,442
   * - function-slice
     - 252
     - 826
     - 825
   * - function-ingress
     - 152
     - 450
     - 448
   * - flow-slice
     - 33
     - 68
     - 68
   * - flow-faults
     - 6
     - 8
     - 8
   * - equivalence
     - 17
     - 25
     - 29
   * - early
     - 284
     - 738
     - 742
   * - floorplan and floorplan-faults
     - 2
     - 0
     - 0
   * - whole run
     - 1,468 (24.5 min)
     - 1,284 (21.4 min)
     -

::

    before: ci: 9 passed, 0 failed
    after:  ci: 9 passed, 0 failed

After the change the whole run is the longest lane, the top's function step. The after run also carries the new ``stale_ties`` run of runs/14-three-survivors.rst at the top and in the slice.

At 12 jobs, which CI has when it runs alone, we estimate each function step from its two timings as a fixed part plus a part that divides by its cores: the top about 160 s plus 2,250 s over its cores, the slice 60 s plus 765 s, the ingress partition 55 s plus 400 s. On 6 cores the top then takes about 530 s, and the partitions on 3 cores each about 320 s and 185 s in turn, so about 500 s. The layout steps took 342 s before on 4 threads and the early runs' 6 cores, and their early runs now overlap, so they stay near 300 s. The whole run should so take about 9 minutes, and about 11 if the lanes slow each other down.

Not measured: the run at 12 jobs itself, since other runs were using the machine, and a run at 8 jobs, the figure of the old 22 to 25 minutes.
