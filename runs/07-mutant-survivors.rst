Mutant survivors after the second bench pass
============================================

The benches at commit 1e66d30 were run against the sign-off's mutant draw at each level (``--only mutants``). Every level clears its bars. The survivors are listed here with what was found about each, since a survivor is answered with a better test and never by a change to the design.

.. list-table::
   :header-rows: 1

   * - level
     - caught, all / control
     - survivors
   * - top
     - 27 of 30 / 16 of 20
     - 1, 28, 30, 93, 96, 99, 108
   * - slice
     - 26 of 30 / 20 of 20 (was 25 of 30 / 19 of 20)
     - 3, 11, 18, 26
   * - ingress
     - 28 of 30 / 19 of 20
     - 6, 18, 106

What each survivor changes, and why no port shows it yet:

- Head-age bypass (top 1, 28, 30): 28 holds an occupancy bit at 0 that never reaches 1 with a depth of 8, so it cannot change the compare. 1 survives an exact-cycle trial of a one-cell queue enqueued and dequeued at once on all 16 outputs: the new head also gets its age from the timestamp load in phase o+1, before the next stage A, so the bypass term is redundant there. 30 bypasses queues of two or more cells, whose value the same load overwrites before stage A. Not proved equivalent.
- Checkpoint counts on a slice's output 1 (top 108, slice 26): only a slice's output 0 can have its stage B on a checkpoint cycle, so these are unreachable by the schedule.
- ECN product register (top 99): survived 23,000 exact mark checks with occupancy jumps. Only a change of ECN_MIN or ECN_SLOPE inside the two cycles could show it, and the interface leaves that timing free.
- Clock-gate enables (top 93, 96): 93 only adds idle loads of the row read register; 96 changes ``egr_data`` while ``egr_valid`` is low, which the interface leaves undefined.
- Loaded flag and copy register (slice 11, ingress 6 and 106): the core copies survive a core reset, so a skipped or early reload is invisible except as an earlier ``ing_ready``, whose timing is free within 200 cycles.
- Slice 3, slice 18 and ingress 18 are explained in runs/14-three-survivors.rst. Slice 3 is now caught by the testbench run ``stale_ties``. Slice 18 inverts bit 1 of the depth register at every edge, which reads right four edges after each load, so only a ``time_now`` that skips could show it. Ingress 18 holds the ring side's pending flag at 1, which delays the TEL_FORCE copy within the interface's 32 ring cycles.
