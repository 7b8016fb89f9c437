Claim order ECO with a free site beside each new cell, stopped
==============================================================

Run 204 ran the stage of commit 2fa4d4d on a copy of release 1.1's build, on the claim order's RTL
patch of commit 5b51863 (as runs 201 and 202). Against run 202 it let a placement bin take new cells
up to 75% of its sites, kept a free site between each new cell and the start cells beside it, and
first resized two buffers on release 1.1's failing slow path (``place30625`` from buf_1 to buf_2,
``place24976`` from buf_2 to buf_4; -0.002 ns to +0.017 ns).

::

   eco: 245 cells and 245 nets removed, 1011 cells and 36 tie cells added
   eco: 36 flops placed 159.5 um from their pull on average
   eco: 1011 other cells placed 68.2 um from their pull on average
   eco: 1047 cells legalized, 1298 fill cells displaced
   eco: repaired, on estimates, slow corner setup WNS -0.175 ns, TNS -0.465 ns
   eco: repair added 178 cells and resized 81, of which 2 start cells went back to their size
   eco: 1433 nets changed, routing them again

Detailed routing stood at 3 violations in its late passes after about two hours, and the run was
stopped there. Setup was never measured on a routed layout.

What it showed: only 28 gaps within 200 um of the arbiters hold a 16.8 um scan flip-flop, so the
flops stand 127 to 160 um from their pull; and a free site beside each new cell made the router's
work easier but not short. The placement bins round the arbiters are 35 to 60% full in release 1.1
(40 um bins), so the room exists, but in small gaps between locked start cells.
