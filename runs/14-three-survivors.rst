14 Three mutant survivors: stale ties, the depth register and the ring's pending flag
=====================================================================================

Run 07 left three survivors unexplained: slice 18, ingress 18 and slice 3. We read each mutant's change in the sign-off's mutant files (``mutants/mutants.csv`` and the mutated netlist) under its ``--out`` folder, since two of the three are not what their one-line notes suggest. The draw is fixed, so the numbers below are those of run 07.

.. list-table::
   :header-rows: 1

   * - survivor
     - what the mutation changes
     - outcome
   * - slice 3
     - bit 1 of input 8's NLB read as 0 in the stage A compare of inputs 8 and 11
     - killed by the new run ``stale_ties``
   * - slice 18
     - bit 1 of the depth register of output 0 inverted at every clock edge
     - unreachable while ``time_now`` counts up by one
   * - ingress 18
     - the ring side's pending flag of the TEL_FORCE handshake held at 1
     - changes only the copy's delay, within the 32 ring cycles that the interface allows

Slice 3: stale ties inside a bus group
--------------------------------------

The mutant sits on pin A of the ``>=`` in ``slice_occupancy.sv`` line 80 that gives ``row_order[2][2]``, the pair of inputs 8 and 11 (bit 73 of ``row_occupancy``). The slice module carries it in all four slices. The pair's NLB compare decides a grant only when both heads are stale, because the enqueue times of the four inputs of a group differ modulo 4 and so never tie. The mutant then changes the result when NLB of input 8 has bit 1 set and NLB of input 11 is equal or one lower. If inputs 9 and 10 tie as well, group 2 has no winner at all and stage B passes the grant to another group.

``r2`` is the only run with stale ties. We logged, in a scratch copy of the bench, every grant of ``r2`` made while inputs 8 and 11 both had stale heads at the output: 336 grants, of which four had settled NLB that meet the condition (43 and 42, 38 and 37 twice, 27 and 26). Each went to a stale head of input 5, 7 or 9 whose NLB was at least as large, so the pair's compare decided nothing.

The new run ``stale_ties`` (``test_stale_ties`` in tb/xbar_tb.sv) builds these ties on purpose:

- every input parks two cells in each of the 256 queues behind stalled outputs, so all inputs start at an NLB of 32;
- the stall lasts ``STALE_SURE_AGE`` plus 100 cycles, so every head is stale;
- the outputs then get one egress credit at a time, 20 cycles apart, in a new random order in each of 32 rounds, so each grant sees NLB that have settled over the model's eight-cycle window.

The reference model checks every grant against every other head as before. It now also counts decided grants between two stale heads of one group with settled NLB, on equal NLB and on different NLB, for each slice and group (``note_stale_order`` in tb/xbar_ref_model.sv). The run fails if any of the 32 counts is zero. The run takes 27,075 cycles and 1.6 s. It is listed in designs/slice.json and designs/xbar.json, which now have eleven runs each.

Run on the design, it passes with 22 to 35 ties on equal NLB and 22 to 39 on different NLB in each group of each slice. With mutant 3 it fails at the first equal tie with bit 1 set:

::

    ERROR cycle 17294: output 10 granted input 12 (age 17121, NLB 31 to 31) in cycle 17290 over input 8 (age 17169, NLB 31 to 31)

The count check failed as it should on a copy of the run with the stall taken out (32 errors, BENCH FAIL):

::

    ERROR cycle 10580: slice 0 decided no stale tie inside inputs 0 to 3 on equal NLB

Slice 18: the depth register
----------------------------

The mutant inverts bit 1 of the next value of ``depth`` in output 0's egress (``slice_egress.sv`` line 89, the output of the multiplexer that holds the register outside phase o + 1). In the loading cycle the bit takes the inverse of NCB bit 1, and in each of the three cycles after it the bit inverts its own value. ``depth`` is read only by the header rewrite, and the serializer takes a header only in phase o + 1, four edges after the last load. By then the bit has been inverted four times and reads right. Any phase sequence other than a cycle of four would show it, and that needs ``time_now`` to skip, which the interface specification (doc/interface.rst, Top ports) rules out. The prover cannot close it because ``time_now`` is a free input there. No test within the interface can kill it.

Ingress 18: the pending flag
----------------------------

The note names ``u_config.u_ring_node.rst`` at ``xbar_reset_sync.sv`` line 18, which is one of the names of the synchronized ring reset. In the mutated netlist the stuck value enters one load of that net only, the reset term of ``src_pending`` in ``xbar_sync`` (``u_config.u_sync``). The ring node keeps its reset, so every ring check passes. With the flag held at 1, the ring side starts a new transfer of TEL_FORCE each time the handshake falls idle. Each transfer carries the register's present value, so the core copy never holds a wrong value, but a write that arrives during one of these transfers waits for it to end.

We measured the delay with a scratch copy of the bench whose copy window is a plusarg, over all its runs. The design passes every run with a window of 6 ring cycles, and ``r5`` fails at 5. The mutant needs 13 and fails ``r5`` at 12:

::

    ERROR cycle 16712: output 6 cell of input 14 (id 0de0085c) has TEL 1, sent 0 with TEL_FORCE bit 0

The interface specification (doc/interface.rst, Registers) lets the core copy follow a write within 32 ring cycles, and the bench allows that window. So the mutant changes only timing that the interface leaves free, as with ingress 6 and 106 in run 07, and no test within the interface can kill it.

Results
-------

``signoff run signoff/slice.toml --only mutants`` at 4 cores, before and after the new run, on the same draw:

::

    before: note: survivor 3 (all): rtl/slice/slice_occupancy.sv:80: u_arbiter.row_occupancy[73] stuck at 0 in ...
    after:  3,all,caught,test=stale_ties,"rtl/slice/slice_occupancy.sv:80: u_arbiter.row_occupancy[73] stuck at 0 in ...

The other two levels come from the CI runs of runs/15-ci-time.rst, before and after the change.

.. list-table::
   :header-rows: 1

   * - level
     - caught before, all / control
     - caught after, all / control
     - survivors after
   * - top
     - 27 of 30 / 16 of 20
     - 27 of 30 / 16 of 20
     - 1, 28, 30, 93, 96, 99, 108
   * - slice
     - 26 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
     - 11, 18, 26
   * - ingress
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 6, 18, 106

``stale_ties`` is now also the first run to catch four mutants that were caught before by longer runs (slice 16 and 103, which ``r2`` caught, and top 9 and 104), since it runs earlier.

Not run: gatesim, which runs every bench run on the netlists from random starts, has not run ``stale_ties`` yet. The scratch benches of this record (the grant log of ``r2``, the copy window as a plusarg and the run without its stall) are not kept.
