24 Top clock slew: moved registers back on a near leaf
=====================================================

This run takes the clock-slew miss that run 23 listed at ``u_spine.slice_bus_time[53]`` (101.8 ps at TT against 60 ps). The layouts below were built in the working tree at commit 0d1072d. The partitions were not built again: their files are run 23's, which were run 22's byte for byte.

Cause
-----

Run 23 blamed global placement. Reading the databases of each stage showed otherwise. In the placed database the register stands at (226.4, 33.2) um, beside the other registers of its leaf, and the tree builder put it on ``clknet_leaf_21_core_clk``, whose driver stands at (211.7, 30.5) um; the tree builder itself reported a largest slew at a register of 37.0 ps. In the clock stage's database the register stands at (225.4, 186.8) um, 155 um further north, still on that leaf. Setup repair after the tree moves cells along late paths, registers too, and left the moved register on its old leaf; the clock stage then read 90.5 ps of slew at its clock pin. It was the only register moved further than 15 um between placement and the end of the clock stage (the next were ``u_spine.slice_bus_data[510]``, 14.6 um, and ``u_spine.slice_bus_valid[6]``, 14.4 um).

Change
------

The top's clock stage notes every register's place on the register tree right after the tree is built. After the setup and hold repairs, a register that has moved more than 40 um from there hangs on the register leaf of its clock whose driver stands nearest (flow/xbar/clock.tcl, commit 0d1072d). In this run that took one register, ``u_spine.slice_bus_time[53]``. The clock stage then read a largest clock slew of 40.8 ps at TT (90.5 ps before), with setup at SS +21.5 ps (+21.2 ps before). After routing the flow read 46.3 ps.

Base top
--------

``make gds-xbar`` from the clock stage on took 32 minutes: the router ended with 0 violations, the setup ECO took out ten stages and upsized nine cells (its check's worst +13.22 ps at SS), and the GDS has sha256 f5ea41473608.

Sign-off, ``signoff run signoff/xbar.toml --record``, 31 minutes::

  SIGNOFF FAIL xbar (not signed off): 26 passed; failed: clocks, electrical; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

- clocks: the clock slew now reads 53.95 ps at TT (limit 60), and every slew and skew item passed. The check failed only on its pending row, ``xbar:clocks:slew/*``, under which nothing failed any more. The row is taken out of signoff/pending.
- electrical: one pin, ``eco_slew_989665/A``, at 324.1 ps at SS against 320 ps, in both modes. It is the input of a buffer of the routed slew ECO. That ECO runs three rounds, each a check followed by buffers: its third check found 2 load pins over its aim of 288 ps, 320.6 ps at this one, and the buffers of that round were not checked again. The miss is listed as ``xbar:electrical:slew/*``. A fourth round, or a last check that fails the stage, has not been tried.
- slack passed all 36 items: setup +9.9 ps at SS (func), hold +6.2 ps at FF (func).
- IR 1.76% (12.3 mV), power 660.5 mW, DRC, LVS, routing, levels, mutants, gatesim and bench passed.

The verdict above was read with the pending list of commit 0d1072d. With the two edits to the list, the same layout would read OPEN on the electrical row; that has not been run.

Narrowed top
------------

``make gds-xbar_narrow`` rebuilt the narrowed revision from the new base in 10.5 minutes: its setup ECO took out two stages and upsized none (worst +13.22 ps), router 0 violations, GDS sha256 1e8b71b238a3. Its sign-off, ``signoff run signoff/xbar_narrow.toml --record``, 32 minutes::

  SIGNOFF FAIL xbar_narrow (not signed off): 26 passed; failed: power, ir, levels; open: goals; not applicable: antenna, rebuilt, faults, record

Power, IR and levels did not run: each reads the narrowed ingress partition's sign-off report, and that partition (unchanged since run 22) was not signed off in this working build. Slack passed (setup +13.0 ps at SS, hold +6.4 ps at FF), and clocks, electrical, DRC and LVS passed; the open goal is the listed die area.

Not run in this run
-------------------

Targets, flat timing, the narrowed revision's own checks and the scan flush of the new tops were not run on these layouts, and ``make signoff`` from a clean checkout has not been run since run 22. The base top was signed off while the narrowed top was being built beside it.
