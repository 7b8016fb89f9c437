Placement repair by sizing only
===============================

The whole flow on the RTL of commit 4a388fe (multiplier 16 by 8, divider in two
passes), with setup repair at placement as adopted in run 004. The first attempt ended
far worse than run 004 had on the older RTL::

   final |  0 | 234 | 139 | 0 | 21 | +0.1% | -0.124 | -4.8 | -0.7 | 18 | ...md_result\[8\]...
   timing: setup WNS -0.699 ns, TNS -19.639 ns, hold WNS -0.533 ns

The worst path, from ``multiplier.shift_q[3]`` to ``md_result[6]``, held about fifty
``rebuffer`` cells of ``repair_timing`` in series, each with a fanout of one, about 5 ns
of buffers. Legalization had pulled them apart, which the repair's own estimate (-0.124 ns)
did not see.

Trials
------

Two variants ran side by side on the same global placement:

============================================== ======== ========= ========== ==========
variant                                        WNS ns   TNS ns    failing    rebuffers
============================================== ======== ========= ========== ==========
``repair_timing -setup``                       -0.699   -19.6     192        many
A: ``-skip_buffering``                         -0.138   -2.9      95         0
B: repair, legalize, repair again              -0.118   -1.5      62         many
============================================== ======== ========= ========== ==========

The flow now sizes and swaps pins without buffering, legalizes, repairs again and
legalizes once more. Two further faults showed in the trials. ``scan_en`` reached all
11,564 scan flops from the port with a slew of 109 ns: ``buffer_ports`` leaves out inputs
under case analysis, and ``repair_design`` leaves a constant net alone. The input now gets
a buffer, and the case is lifted while ``repair_design`` runs (2,206 buffers, 0.6% of
area). ``insert_buffer`` crashed (signal 11 in ``makeNewName``) until it was given a
buffer and a net name.

Result
------

The placement session reported ``setup WNS 0.011 ns, TNS 0.000 ns``. The saved database,
timed in a fresh session, gives::

   timing: setup WNS -0.075 ns, TNS -0.141 ns, hold WNS -0.553 ns

The session's own figure was kind because the cells that detailed placement moved kept
their earlier wire estimates. The placed timing is now always reported from a fresh
session. Five endpoints fail, all in ``divider.residual_ma`` of pipeline 0.

====================================== ======= =========
register                               worst   endpoints
====================================== ======= =========
``divider.residual_ma``                -0.075  153
``slot_acc`` (multiply accumulator)    0.007   811
``divider.first_cycle5``               0.015   146
register file macros' pins             0.015   4
``md_result``                          0.017   64
``bank.arbiter.lock_addr``             0.022   10
``ma_next_pc``                         0.025   64
``divider.residual_md``                0.030   145
``stale_watch.held_addr``              0.037   80
====================================== ======= =========

Other figures of this run::

   67670 1.06E+06 cells
   floorplan: cells 1057706 um2, macros 1181948 um2, core 2630.88 x 1644.30 um, utilization 51.8%
   [INFO GPL-1005] Routability final weighted congestion: 1.2472
   [INFO RSZ-0042] Inserted 12795 tie sg13g2_tiehi instances.
   Design area 2596075 um^2 60% utilization.

Hold fails at the SRAM inputs by up to 0.553 ns with ideal clocks, which the clock tree's
early macro clocks and delay cells are to cover. Twelve SRAM BIST and enable pins exceed
their 0.6 ns slew limit by up to 0.05 ns after the last legalization. The 12,795 tie cells,
one for each reset pin that a register without reset ties high, take 93,000 um2.

Not checked
-----------

Routing, and with it congestion (weighted 1.25 in global placement, above its target),
the grid's IR drop and current density, and timing in the shift and memory BIST modes and
at the fast corner.
