Prefix adders
=============

Run 001 lost about 4.5 ns in a ripple carry. Synthesis now maps every ``$lcu`` to a
Sklansky prefix tree (``-extra-map +/choices/sklansky.v``). The RTL moved on between the
two runs (slot PCs circulate, the pair state follows the compare), so part of the change
is the RTL's.

Result
------

::

   68894 1.02E+06 cells
   floorplan: cells 1023314 um2, macros 1181948 um2, core 2606.88 x 1629.18 um, utilization 51.9%
   [INFO GPL-1005] Routability final weighted congestion: 1.2593
   timing: setup WNS -8.578 ns, TNS -8115.003 ns, hold WNS -0.497 ns

============ ========= =========
figure       run 001   run 002
============ ========= =========
cells        70,313    68,894
WNS (ns)     -9.459    -8.578
TNS (ns)     -8319.4   -8115.0
endpoints    2008      2066
============ ========= =========

The prefix trees cost no area. The worst path still starts at ``ex_control[2]``, and its
first 5 ns are a chain of ``nor2`` cells inside the divider's EX logic
(``divider.control_ex``), which is the RTL's structure and not an adder. The divider's
stages stay the worst: ``residual_ma`` -8.578, ``divide_result`` -8.268,
``residual_la`` -8.018, ``residual_md`` -7.765 ns.

Decision
--------

The divider's logic per stage is the RTL's to cut, which the flow cannot do. Run 003 has
the divider of commit 12fcdb9 (two passes, two radix-4 digits per stage).
