26 ing_ready and a late ring release
====================================

A copy of the RTL whose ingress partition raises ``ing_ready`` on its own configuration load OR the slices' ready flags, rather than AND, passed every test in CI at commit 2b59146 (rtl/ingress/ingress_credit.sv, line 53). This record says why no earlier test showed it, and what test does now. No RTL changed.

Why the bench could not see it
------------------------------

Each partition copies its configuration from the ring domain through its own handshake (``xbar_sync``), and ``ing_ready`` is to rise once every partition has loaded. The ingress partition takes its own ``loaded`` flag at once and each slice's through two registers (the slice's ``dep_ready`` and the partition's copy of it), so with the AND ``ing_ready`` rises three cycles after the last load, and with the OR one cycle after the ingress partition's load.

With the minimum core reset of 40 cycles and the ring running, every partition's ring side sees its loaded flag fall and raises its request before the core leaves reset, so all five partitions load at the first edge after their release. With the ring in reset over the core release, all five request at the same ring edge after the ring release. In both cases the loads fall in one cycle, and the OR only raises ``ing_ready`` two cycles early, in the cycle after every partition has loaded, which the interface allows. A slice that leaves core reset one cycle late (the case ``staggered_release``) loads one cycle late, and the OR then raises ``ing_ready`` in that same cycle. No cell reaches a slice within those cycles, so no cell, credit or occupancy output differs either.

The case that shows it
----------------------

The interface lets the partitions' ring reset synchronizers resolve a release apart, so that one node leaves ring reset one ring edge after the others and ``ring_in_ready`` rises at the third edge. If that happens over a core reset whose reload waits for the ring, the late partition requests its reload one ring cycle (8 core cycles) later, and ``ing_ready`` must wait that long for it.

The bench case ``late_ring_release`` (tb/xbar_tb.sv) brings the plane up with traffic, then twice asserts ``core_rst_n`` for 40 cycles and, two cycles in, ``ring_rst_n`` for 10 ring cycles, so the core leaves reset first. The first time the release is plain. The second time the bench sets ``hold_slice1_ring_release``, and the second top of tests/staggered_release_hold.sv holds slice 1's ring reset synchronizer clear through the first ring edge after the release. The case measures ``ing_ready`` from the ring release and fails unless the second delay is at least one ring cycle longer. The assertion ``ring_ready_timing`` expects ``ring_in_ready`` at the third edge while the hold is asked for, so a run without the second top fails on it.

Results
-------

``.ci/run`` on a clean clone of commit 113ef2b passed all ten steps (``ci: 10 passed, 0 failed``; the top's bench, mutants and coverage in 418 s). Its ``staggered-release`` step ran both targets in the simulator's four-state run from an all-X start, and the working tree at the same commit gave the same log byte for byte:

- ``check-late-ring-release``: ``ing_ready rose 29 cycles after a plain ring release and 37 after one with slice 1 one ring edge late``; ``BENCH PASS`` (1,364 core cycles, 1,193 cells sent, 2 core and 2 ring resets).
- ``check-late-ring-release-bad``, on a copy of the RTL with the OR (tests/cases/ingress_ready_or.sed)::

    ERROR cycle 1006: ing_ready rose 27 cycles after the ring release with slice 1's ring synchronizer one edge late, 27 after a plain release: it did not wait the 8 core cycles of slice 1's later reload
    BENCH FAIL: 1 errors in test late_ring_release

- The same case run in the working tree as one top, without the hold module, fails on the assertion (``ring_in_ready is 1 with ring_rst_n 1 at this edge and 1, 1 at the two before``) and on the delay check (29 and 29 cycles).

Both targets run in CI's ``staggered-release`` step and in ``make signoff``. The case cannot run in sign-off's bench, which reaches only the ports and compiles one top, so sign-off's mutant draw at the top and the ingress partition still cannot kill this fault if it draws it.
