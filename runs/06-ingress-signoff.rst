First whole sign-off of the ingress partition
=============================================

The installed sign-off ran whole on the ingress partition's routed layout of run 04 (commit 7d2c701, ``signoff run signoff/ingress.toml``, 4 cores, 25 minutes). Verdict: SIGNOFF FAIL, 22 checks passed.

::

    PASS  lock, placement, grid, size, structure, design, rtl, crossings, lvs, routing, electrical,
          corners, slack, equiv, coverage, bench, drc, mutants, sdc, constrained, exceptions, clocks
    FAIL  parasitics   26 of 30826 loaded nets have no or partial parasitics: time_now[1] ...
    ERROR power        the parasitics do not fit the layout (instance time_now\[1\]_port_buffer:A not found)
    ERROR ir           (the same)
    FAIL  gatesim      synth/test=workload: BENCH FAIL ... ERROR cycle 1: output 2 sent a beat ... with no credited departure 3 cycles before

Routing, DRC and LVS are clean, and setup and hold pass at every corner in both modes. The partition is at 62.9% utilization against 48%, because routed hold repair took a 30 ps margin (run 04); no sign-off check measures that, and the target check reports it.

Causes and fixes
----------------

- parasitics, power, ir: the port buffers and their inner nets were named from the port names, bare brackets included, so sign-off's extraction and the written netlist no longer matched. Renamed with plain characters in the flow (commit a0beb44); not yet rerun.
- gatesim: the bench judges the egress outputs from the first cycle. From a random start the slices' egress registers hold random values until the reset synchronizer's first edge has acted, so a beat appears in cycle 1. The interface allows two edges after reset falls, and the bench has to wait for them before it judges. Not yet fixed.
- record: no figures are recorded until a run is clean enough to keep.

Each failing item stands in signoff/pending with its figure.
