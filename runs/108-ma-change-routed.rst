MA request change routed
========================

The RTL of commit 7323d1b (the MA request and grant restructure, before the store flip was
moved to EX) with the edge bars of run 105, placed as run 010 and taken through the clock tree,
global and detailed routing and the ECO stage at commit cd21ab4, on 4 threads. No GDS or
sign-off run was made of it: it tells how far the restructure takes the routed timing.

Result
------

========================= ============ ==============================================
stage                     time         result
========================= ============ ==============================================
placement (run 010)       22 min       setup -0.820 ns, TNS -106.8 ns
clock tree and repair     20 min       setup -0.883 ns, hold +0.137 / +0.051 ns
                                       (estimates); macro leads 0.54 to 0.67 ns
global route              8 min        overflow 0
detailed route            70 min       0 violations after 7 iterations; two antenna
                                       rounds (156 diodes, then 1)
ECO                       28 min       143 cells added or resized for hold, 279 nets
                                       routed again
========================= ============ ==============================================

The detailed routing stage's extraction timed the layout::

   eco: routed, slow corner setup WNS -1.113 ns, TNS -302.096 ns, hold WNS -0.139 ns, TNS -1.127 ns
   eco: routed, fast corner setup WNS 2.545 ns, TNS 0.000 ns, hold WNS -0.179 ns, TNS -9.107 ns

============================= ============ ============
routed, slow corner           run 106      run 108
============================= ============ ============
setup WNS (ns)                -2.705       -1.113
setup TNS (ns)                -1031.5      -302.1
============================= ============ ============

The MA loop no longer sets the worst paths. They now run from ``ex_valid`` into the divider's MA
registers (``residual_ma``, ``dividend_ma``), which is where the next pass starts. Detailed
routing with the edge bars converged as without them.

Not checked
-----------

GDS, sign-off and the own checks on this layout; the store flip moved to EX (design review E1)
and the crossing reset fixes (C1, C2), which came after this RTL; the bank macro pins' slack
with the routed clock.
