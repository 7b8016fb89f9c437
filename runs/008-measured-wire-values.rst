Measured wire values at placement
=================================

Run 104 found the extracted layout 2.6 ns worse than every estimate before it, because the
estimates took the technology LEF's Metal3 values (0.092 fF and 0.52 ohm per um), where the
extracted layout holds 0.16 fF and 2.5 ohm per um with its vias. Run 008 repeats synthesis
and placement of run 007, unchanged but for the wire values, which every stage now takes
from that measurement (``set_wire_parasitics`` in ``flow/lib/open.tcl``).

Result
------

::

   timing: setup WNS -2.761 ns, TNS -825.054 ns, hold WNS -0.632 ns

================================== ============ ============
placement, slow corner             run 007      run 008
================================== ============ ============
wire values                        LEF Metal3   measured
setup WNS (ns)                     -0.000       -2.761
setup TNS (ns)                     -0.000       -825.1
violating endpoints                0            2,078
================================== ============ ============

Cause
-----

The violations gather on one loop. From the MA stage's slot register, the path selects the
slip entry, compares the trailing store's 39-bit word (``ma_write``), raises the bank request,
crosses about 700 um to the bank arbiter at the centre, and brings the grant back into the
enables of the stale-load watch (``lead_read`` includes ``dreq_gnt``)::

   pipe[0].pipeline.ma_slot[0]$_SDFF_PN0_/Q              0.504
   ...  _082867_/Y (sg13g2_nand4_1, 0.084 pF, slew 1.509)  8.034
   pipe[0].pipeline.stale_watch.held_addr[1][4]/D        9.416   slack -2.761

Worst slack per register group:

========================================== ========= ===========
group                                      endpoints worst (ns)
========================================== ========= ===========
stale_watch.held_addr, held_stale, held    96        -2.761
MD-stage marks and result                  36        -2.224
data bank macro inputs                     200       -1.732
arbiter lock address, AHB wait             14        -1.708
multiply accumulator (slot_acc)            250       -1.609
divider stages                             about 800 -0.721
========================================== ========= ===========

About 30 logic levels stand on the worst path, and two weak gates driving long wires add
about 1.5 ns of it. Sizing alone (the placement stage leaves buffering to the tree stage)
took the slack from -2.859 to -2.761 ns.

Trials
------

A variant of the placement stage that set a 0.6 ns slew limit and a 500 um wire length for
``repair_design`` was stopped after 20 minutes at its first iteration, with no net repaired.

Decision
--------

The request and grant logic of the MA stage is restructured in RTL, inside its stage, so
that the store compare and the wide enables leave the grant path. Until then the tree
stage's repair, which may buffer, takes the placement as it is.

Not checked
-----------

Hold, which is repaired after the tree.
