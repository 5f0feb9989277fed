11 Ingress partition: hold repaired as sign-off times it
========================================================

Run 04 left the ingress partition at 62.9% against 48%, with 15,896 hold buffers from a routed hold repair at a 30 ps margin. That margin had been chosen because sign-off, which times one corner a session, once read hold at the input ports up to 27 ps worse than the flow, which timed with both corners loaded.

Cause
-----

We compared every endpoint's hold in the flow with sign-off's own timing session on three layouts. Near the limit sign-off read hold at most 4.2 ps worse than the flow, and the reference pins that the port budgets count from differed by at most 2.5 ps between a session with both corners and one with the fast corner alone. The 27 ps gap did not come back, so most of the 30 ps margin bought buffers that sign-off did not need. Two small effects were real: with both corners loaded the reference pin is chosen for both at once, and the stage timing script reads the constraints before extraction, which reads fast-corner hold 1.5 to 2.5 ps low.

Fix
---

Commit b303e20 (with the router hooks of ec89b32):

- Routing repairs setup only, with both corners loaded.
- A last step of the route stage repairs hold in a session with the fast corner alone, extracting before it reads the constraints as sign-off does, at an 8 ps margin, and stops at the margin instead of padding endpoints that already meet it.
- Hold is met without margin before routing. A 10 ps margin there had bought about 1,500 buffers that routing did not need, and -5 ps pushed repair into the fast-corner step, which can't see slow setup (slow setup fell from 14.6 to 7.0 ps).
- Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which reached the same hold with about 40% fewer cells than buffers alone.
- Port buffers are kept from later repair. In two trial runs setup repair at global route removed the buffer of ``time_now[5]``, and sign-off's electrical check failed on the bare port.

.. list-table::
   :header-rows: 1

   * - figure
     - before (flow of 43e783f)
     - after (b303e20)
   * - hold cells: clock, global route, routed
     - 6,046, 7,215, 16,859
     - 2,638, 2,643, 2,840
   * - routed utilization
     - 63.6%
     - 48.3%
   * - router violations
     - 0
     - 0
   * - sign-off setup at SS, func
     - +5.2 ps
     - +13.8 ps
   * - sign-off hold at FF, func
     - +28.5 ps
     - +6.1 ps

With buffers alone and the 8 ps margin the best layout took 5,686 buffers at 50.8%, which misses the target by 0.8 points. The delay cells were not run through DRC, LVS, gatesim and equivalence before the whole sign-off below.

Whole sign-off
--------------

``signoff run signoff/ingress.toml`` at commit 960f5c6 on the layout of commit b303e20, 8 cores, 13 minutes, with the rows for parasitics and power taken out of signoff/pending:

::

    SIGNOFF FAIL ingress (not signed off): 25 passed; failed: ir; open: record

Every check passed but two. ir passed too (static drop 0.34% on VDD and 0.35% on VSS, within 0.5%), and failed only because its row in signoff/pending had nothing under it any more (``nothing fails under the pending row ingress:ir: remove the row``), so the row is gone. record is open, since runs/signoff.csv has no row for the ingress partition yet. Among the passes: routing, DRC, LVS, parasitics, equiv, rtl, slack (setup +13.8 ps, hold +6.1 ps), electrical, clocks, power (13.4 mW), gatesim and mutants. So the delay cells passed DRC, LVS, gatesim and equivalence.

A second whole run, at commit 0fe7980 with ``--record`` and the ingress rows gone from signoff/pending, 14 minutes on 8 cores, on the same layout:

::

    SIGNOFF PASS ingress: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

It wrote the partition's row of runs/signoff.csv: setup +13.8 ps, hold +6.1 ps, 13.4 mW, 3,174 um2 of cells. The ingress partition is signed off on this layout.
