Divider in two passes
=====================

The same flow as run 002 on the RTL of commit 12fcdb9, whose divider runs two passes of
two radix-4 digits per stage. The adder file of the following commit was already in the
working tree.

Result
------

::

   69371 1.07E+06 cells
   floorplan: cells 1073388 um2, macros 1181948 um2, core 2637.12 x 1648.08 um, utilization 51.9%
   [INFO GPL-1005] Routability final weighted congestion: 1.2489
   Design area 2602356 um^2 60% utilization.
   timing: setup WNS -0.930 ns, TNS -261.641 ns, hold WNS -0.616 ns

877 endpoints fail setup. Worst by register, with the unit and, where the register's name
gives it, the pipeline stage that ends the path:

============================================= ======= ========= ===============================
register                                      worst   endpoints where
============================================= ======= ========= ===============================
``divider.first_cycle6``                      -0.930  70        divider, first pass, cycle 6
``divider.sum_final``                         -0.744  46        divider, remainder fix-up
``stale_watch.held_addr``                     -0.737  80        stale-load watch
data bank ``A_DIN``                           -0.661  80        crossbar write data, MA
``stale_watch.held_stale``, ``held``          -0.646  16        stale-load watch
``divider.carry_final``                       -0.618  46        divider, remainder fix-up
``csr.inj_mem_armed``                         -0.617  1         control registers
data bank ``A_ADDR``, ``A_MEN``               -0.612  10        crossbar request, MA
``data_xbar.ahb_wait``                        -0.610  3         crossbar AHB arbitration
``divider.residual_ma``                       -0.598  64        divider, MA
``bank.arbiter.lock_addr``                    -0.531  10        crossbar sub-word lock
``multiplier.product_q``                      -0.390  9         multiplier
``slot_acc`` (multiply accumulator)           -0.314  114       multiplier, MA
============================================= ======= ========= ===============================

Besides the divider, the paths that miss end in the crossbar, where a request with its
arbitration, reservation and store gating reaches a data bank's pins, and in the
stale-load watch, which compares every bank write with the held load addresses.

Hold fails by up to 0.616 ns at the SRAM inputs, as the plan expects before the clock
tree takes the macros' clocks early and delay cells are added. The clocks are ideal here.

============ ========= =========
figure       run 002   run 003
============ ========= =========
cells        68,894    69,371
WNS (ns)     -8.578    -0.930
TNS (ns)     -8115.0   -261.6
endpoints    2066      877
============ ========= =========

Not checked
-----------

The goal of -0.36 ns is missed by 0.57 ns. Routability stays above its target
(weighted congestion 1.25), which routing will have to show.
