First full pass
===============

Run 008's placement (the RTL before the MA request change, and the grid without edge
bars) taken through the clock tree, global and detailed routing, the ECO stage, fill and
GDS, with the whole sign-off run on the result. It ran at commit c62663e, with the GDS
format fix of a later commit and the supply connections of commit 3c27eb5 applied to the
final stage, on 4 threads.

Stages
------

========================= ============= ========================================================
stage                     time          result
========================= ============= ========================================================
clock tree and repair     21 min        setup -2.841 ns (slow), hold +0.129 ns (slow) and
                                        +0.050 ns (fast), estimated; macro leads 0.53 to 0.67 ns
global route              13 min        overflow 0 before and after repair
detailed route            60 min        0 violations after 5 iterations; antenna repair added
                                        145 diodes and 6 jumpers, then 9 diodes; peak 6.2 GB
ECO                       19 min        102 cells added or resized for hold, 197 nets routed
                                        again, 0 violations after 4 iterations
fill, GDS                 3 min         GDS streamed by KLayout
========================= ============= ========================================================

Detailed routing converged faster than run 104's (0 violations at the fifth iteration,
against the sixteenth)::

   iteration   0       1      2      3    4   5
   violations  10,045  3,241  2,393  135  73  0

The detailed routing stage's own extraction timed the routed layout::

   eco: routed, slow corner setup WNS -2.705 ns, TNS -1031.521 ns, hold WNS -0.076 ns, TNS -0.207 ns
   eco: routed, fast corner setup WNS 2.462 ns, TNS 0.000 ns, hold WNS -0.130 ns, TNS -4.319 ns
   eco: setup -2.705 ns is beyond what an ECO can repair, left as it is
   eco: 102 cells added or resized
   eco: 197 nets changed, routing them again

The extracted setup slack is 0.14 ns better than the tree stage's estimate with the
measured wire values, where run 104's LEF-value estimate was 2.6 ns kind.

Faults of the flow found here
-----------------------------

- KLayout could not tell the format from the temporary name ``quail_lsc.gds.new``, so
  streaming stopped. The stream script now names GDS2.
- The first whole sign-off run failed its grid check with 384,112 supply pins on no net:
  every antenna diode, ECO buffer and fill cell. The detailed routing stage reads a DEF,
  which drops the supply connection rules, so the later ``global_connect`` calls did
  nothing. Every stage that adds cells now states the rules again, and the final stage stops
  on a supply pin without its net.
- The structure check found ``htrans[0]`` unread, which the interface specification
  intends (SEQ is served as NONSEQ). It is listed with that reason.

Sign-off
--------

The figures of the whole run are in ``runs/signoff.csv`` and the table below.
