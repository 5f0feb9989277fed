18 Seven survivors at the top: idle egress data, and six mutants that the ports do not show
==========================================================================================

The first mutants check of the top passed its bars and left seven survivors: 1, 28, 30, 93, 96, 99 and 108. We read each change in the mutated netlist of that run, since a note can name a net by another of its names (96 names output 0's reset for a change in output 2's gate), and applied it by hand to the one instance it names in a scratch copy of the RTL. A second scratch bench drove the mutated plane and the design side by side from the same inputs and compared every port in every cycle of the eleven runs, so we could see what each mutant changes at the ports and when. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - survivor
     - cause
     - test or reason
     - caught by the new check
   * - 96
     - the serializer of slice 0's output 2 (plane output 8) takes a clock in every cycle outside a core reset and stops during one, so a cut cell's beats shift out onto ``egr_data`` after the reset with ``egr_valid`` low, which nothing judged
     - idle outputs must hold ``egr_data``, checked in every run
     - yes, ``ERROR cycle 959: output 8 changed egr_data from 54d1d7d05782c977 to f51668737e77bad4 with egr_valid low`` (core_reset, and r5 too)
   * - 1
     - slice 0's queue of output 3 and input 14 loses the bypass of a one-cell queue dequeued and enqueued at once
     - equivalent, the head register is reloaded from the timestamp macro before stage A reads it
     - no, every run passes
   * - 30
     - every enqueue during a dequeue of slice 2's queue of output 1 and input 12 takes the bypass
     - equivalent, by the same reload
     - no, every run passes
   * - 28
     - bit 3 of the occupancy of slice 2's queue of output 0 and input 11 reads as 0 in the compare with 1
     - unreachable, only an occupancy of 9 changes the compare
     - no, every run passes
   * - 108
     - bit 2 of the older count of slice 3's queue of output 1 and input 11 goes wrong when a dequeue meets a checkpoint
     - equivalent, output 1 never dequeues in a checkpoint cycle
     - no, every run passes
   * - 93
     - the row read register of slice 2's bank row 1 loads in every cycle
     - not equivalent, but the extra loads reach ``egr_data`` only inside a core reset, which the interface leaves free
     - no, every run passes
   * - 99
     - the ECN product of slice 3's output 3 (plane output 15) loads in phases 0, 2 and 3 instead of 1
     - not equivalent, but a mark only reads ECN_SLOPE two cycles later, which the interface leaves free
     - no, every run passes

Survivor 96: idle egress data
-----------------------------

The mutant inverts the reset in the enable of output 2's serializer gate in slice 0 (``slice_egress.sv`` line 145). Every beat with ``egr_valid`` high is unchanged, because a cell's beats come from its load and three shifts, which both versions make. After a cell the mutant goes on shifting, but it shifts down copies of the buffer's top beat, which is the beat 3 that the design holds, so steady traffic shows nothing. A core reset that cuts a cell does show it. The mutant's serializer stops early in the reset with the cut cell's remaining beats inside, and shifts them out onto ``egr_data`` when the reset falls, while ``egr_valid`` is low. The design shifts during the reset and then holds one value.

The design holds ``egr_data`` of an idle output by construction, since outside a reset its serializer takes a clock only to load a cell or to shift one out, and each such edge is followed by a cycle with ``egr_valid`` high. We made that a rule in the interface specification (section Cells out). While ``egr_ready`` stays high, output j keeps ``egr_data`` of the cycle before in every cycle with ``egr_valid[j]`` low. The bench checks it for every output in every run (``IDLE OUTPUTS`` in ``core_step``), from the second cycle of ``egr_ready``, and the SUMMARY line counts the idle cycles judged (``idle_holds``). No run was added, so the designs keep their eleven runs.

On the design every run passes, with 2,708 (workload) to 970,692 (r2) idle cycles judged. With the mutant applied by hand to ``u_slice0``'s output 2, sign-off's bench step fails two runs:

::

    fail run/test=core_reset: BENCH FAIL: 7 errors in test core_reset, after: ERROR cycle 959: output 8 changed egr_data from 54d1d7d05782c977 to f51668737e77bad4 with egr_valid low
    fail run/test=r5: BENCH FAIL: 12 errors in test r5, after: ERROR cycle 3298: output 8 changed egr_data from 0ecf60bd32dfef89 to 40e8566c639f727a with egr_valid low

Survivors 1 and 30: the head register reload
--------------------------------------------

Both mutants change the bypass term of ``slice_xpoint.sv`` line 30 for one queue. Mutant 1 drops the bypass of a one-cell queue that is dequeued and enqueued in the same cycle, so the head register keeps the old head's stamp. Mutant 30 adds a bypass for a queue of two or more cells in that case, so the register takes the new tail cell's stamp and a clear stale bit.

In both cases the dequeue is output o's stage B in cycle g - 1, and the queue still holds a cell in cycle g. So the timestamp read of ``slice_head_age.sv`` line 66 fires in phase o, and line 177 reloads stamp and stale bit at the end of phase o + 1 (``load_hit``). No bypass can take priority there, because the queue is not empty and output o dequeues only in phase o - 1. Both versions make the same load, so the register agrees again from phase o + 2. The register of output o reaches nothing else than stage A and the scan pick, both in phase o + 2 (``slice_arbiter.sv`` lines 63 to 80). A core reset between the two leaves the queue empty, and a queue leaves the empty state only through a bypass, which rewrites the register. Both mutants are equivalent. In the eleven runs the design met mutant 1's case 31 times (29 in r1's bypass trials) and mutant 30's 22 times, and the side-by-side runs showed no port difference.

Survivor 28: an occupancy of 9
------------------------------

The stuck bit changes the compare with 1 only for an occupancy of 4'b1001. A queue holds at most ``XPOINT_DEPTH`` = 8 cells, because an input sends only with a crosspoint credit (interface specification, section Cells in), so the case is unreachable. The queue stayed at 8 or below in all runs.

Survivor 108: a checkpoint dequeue of output 1
----------------------------------------------

The mutated bit is in the value that the older count takes at a checkpoint when the queue is dequeued in the same cycle (``slice_head_age.sv`` line 192), for output 1. Output 1 dequeues only in its stage B, in phase 0 (``slice_arbiter.sv`` lines 64 and 186). The checkpoint flag and the phase are loaded at the same edge from the same ``time_now`` (``slice_timebase.sv`` lines 23 and 25), and the flag needs ``time_now[13:0]`` = 2^14 - 3, which gives phase 3. So the multiplexer never selects the mutated input, whatever ``time_now`` does, and the mutant is equivalent. A scratch proof on ``slice_timebase`` alone (k-induction) shows that the flag implies phase 3 from the first edge on, and the same proof with phase 0 in the assertion fails at its first step. The mutated netlist keeps this multiplexer apart from the one of line 194, so ``newer`` is not touched.

Survivor 93: the row read register
----------------------------------

The mutant holds the row read register's gate of slice 2's bank row 1 open (``slice_read_mux.sv`` line 112). The register feeds only the cell buffers of outputs 2 and 3 of the slice (plane outputs 10 and 14), whose gate opens on ``row_load`` or in a reset. ``row_load`` follows a cycle with ``read_valid_1``, in which both versions load the register, so every buffer load outside a reset takes the same value. At the first edge of a core reset the buffers load without a read before it and take a value that only the mutant had loaded. The serializers shift during a reset, so that value reaches ``egr_data`` for one cycle about five cycles into the reset, and from the second reset edge on both versions hold the same state. In the side-by-side runs ``egr_data`` of outputs 10 and 14 differed in one cycle of 11 of the 19 core resets, four cycles after the reset was asserted, with ``egr_valid`` low, and never outside a reset.

During a core reset the interface specification (section Resets) fixes ``egr_valid``, ``egr_ready``, ``ing_ready`` and ``ing_credit`` and leaves ``egr_data`` free. The design's own ``egr_data`` changes during a reset as the serializers shift, so a check there would have to predict internal register values. No test within the interface can kill this mutant, which is not equivalent.

Survivor 99: the ECN product
----------------------------

For output 3 of slice 3 the product register loads in phases 0, 2 and 3 instead of phase 1 (``slice_egress.sv`` line 98). The mark is decided in phase 0 of the load cycle, g + 5, from the product of g + 4. Both versions use the excess taken in g + 1, so the mark differs only through ECN_SLOPE, which the mutant reads at g + 4 and the design at g + 2. The core copy of ECN_SLOPE changes only when a ring transfer is captured, at a core edge that the interface leaves free within the transfer window (interface specification, section Registers). The specification (Egress) fixes the cycle of NCB and of the LFSR, but not the cycle of a cell's life in which ECN_MIN and ECN_SLOPE are read, and the design itself reads them in two different cycles. The mutant still reads ECN_SLOPE between the grant and the serializer, so a test would have to predict the design's pipeline to tell them apart. The copy of output 15 changed 45 times in the runs, and the side-by-side runs showed no port difference. Not equivalent, and not killed.

Results
-------

``signoff run CONFIG --only design,bench -j 3`` on the work tree, with the new check:

.. list-table::
   :header-rows: 1

   * - level
     - design
     - bench
   * - top
     - PASS, 14 of 14 items
     - PASS, 15 of 15 items
   * - slice
     - PASS, 14 of 14 items
     - PASS, 15 of 15 items
   * - ingress
     - PASS, 14 of 14 items
     - PASS, 14 of 14 items

The eleven runs of the top take the same cycles as before, from 2,912 (workload) to 73,726 (r2), and 13.6 s together. The six other hand-made mutants pass every run of the new bench in the simulator, as their causes say. The side-by-side runs gave the same port differences in the simulator and in Verilator.

.. list-table::
   :header-rows: 1

   * - survivor
     - before
     - after
   * - 96
     - survived
     - fails core_reset and r5 by hand
   * - 1, 30, 108
     - survived
     - equivalent, shown from the RTL
   * - 28
     - survived
     - unreachable with a depth of 8
   * - 93, 99
     - survived
     - survive, the interface leaves their change free

Sign-off's mutants check on the top with the new check (``signoff run signoff/xbar.toml --only mutants``, commit 3c6d76a) gives ``90 % (at least 85), 27 of 30 caught (2 others proved equivalent)`` and ``85 % (at least 70), 17 of 20 caught``, against 80% (16 of 20) of control mutants before, and no longer lists survivor 96. The other six survive as above. Gatesim has not run the new check on the netlists. The proofs of 1 and 30 are the argument above and not a formal run. The scratch benches of this record (the side-by-side plane, the hand mutants and the timebase proof) are not kept.
