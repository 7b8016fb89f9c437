Setup repair at placement
=========================

Run 003 left 877 endpoints failing by up to 0.930 ns, most of them by a few tenths.
The cells that ABC sized for no wires had never been resized for the placed wires. This
run took run 003's global placement again and added ``repair_timing -setup`` after
``repair_design``, ahead of detailed placement, with the clocks still ideal.

Result
------

::

   [INFO RSZ-0099] Repairing 772 out of 772 (100.00%) violating endpoints...
       0* |  0 |   0 |   0 | 0 |   0 | +0.0% | -0.845 | -25.8 | -218.9 | 772 | ...divider.first_cycle6\[81\]...
    final |  6 | 283 | 167 | 0 | 117 | +0.1% | -0.107 |  -4.8 |   -0.3 |   6 | ...multiplier.product_q\[30\]...
   [WARNING RSZ-0062] Unable to repair all setup violations.
   timing: setup WNS -0.357 ns, TNS -9.196 ns, hold WNS -0.616 ns

The repair took about 12 minutes on 4 threads and added 0.1% of area. Legalization then
took back a quarter of a nanosecond: the repaired estimate was -0.107 ns, the legal
placement -0.357 ns.

========================== ========= =========
figure                     run 003   run 004
========================== ========= =========
WNS (ns)                   -0.930    -0.357
TNS (ns)                   -261.6    -9.2
failing endpoints          877       184
design area (um2)          2,602,356 2,604,682
========================== ========= =========

The worst endpoints are now the multiplier's: ``slot_acc`` -0.357 (33 endpoints),
``multiplier.product_q`` -0.291, ``md_result`` -0.251, then the divider's first pass
(``first_cycle4`` -0.116) and the stale-load watch (``held_addr`` -0.060).

Decision
--------

The placement stage keeps ``repair_timing -setup``. Run 006 is the first with it in the
flow.
