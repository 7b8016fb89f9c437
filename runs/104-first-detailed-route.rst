First detailed route
====================

The clock tree of the 08:14 placement (the lead balanced from the register side, macros
0.53 to 0.66 ns ahead of the registers' mean), routed globally through the routing view
with one supply via row in four kept over the turned macros (run 103), then routed in
detail with the kit's LEF.

Result
------

Detailed routing took 16 iterations to reach no violation, then two rounds of antenna
repair (64 nets, 145 diodes and 6 jumpers; then 2 nets), each followed by another detailed
route, in 54 minutes on 4 threads with a peak of 6.9 GB::

   iteration   0       1      2      3    4   5   6   7   8   9   10  11  12  13  14  15  16
   violations  20,878  2,996  2,019  110  67  44  44  23  22  22  22  4   2   2   1   1   0
   [INFO ANT-0002] Found 0 net violations.
   route: 0 router violations

Extraction with the kit's rules then timed the layout 2.6 ns worse than every estimate
had::

   eco: routed, slow corner setup WNS -2.944 ns, hold WNS 0.212 ns
   eco: routed, fast corner setup WNS 2.422 ns, hold WNS 0.040 ns

========================================== ========= ========= =========
setup WNS at the slow corner (ns)          tree      global    extracted
========================================== ========= ========= =========
estimate with the LEF's Metal3 values      -0.347    -0.715    --
extraction                                 --        --        -2.944
estimate with the measured values          -2.506    --        --
========================================== ========= ========= =========

Cause
-----

The worst paths are long nets that placement buffered with ``sg13g2_buf_1`` and
``nor2_2`` drivers, for example a 0.18 pF net across the die from the control registers
to a register file column of the far pipeline, with slews near 1 ns. The extracted layout
holds 976 pF and 15.2 Mohm on 6.09 m of wire: 0.16 fF and 2.5 ohm per um with the vias
(20 ohm a cut in the kit). The estimates took the technology LEF's Metal3 values, 0.092 fF
and 0.52 ohm per um. With the measured values the tree stage's own estimate gives -2.506
ns, near the extracted figure.

The same run showed two faults of the flow's own making: the clock nets had their
buffers' names, which made about 1,000 coupling entries of the parasitics file ambiguous
(STA-1652), and the ECO stage's repair stopped on RSZ-0089, since no wire values were set
in its session.

Decision
--------

The back end's estimates use the measured values, and the tree stage repairs slew and
wire length before setup. Clock nets take the suffix ``_out``. Placement still estimates
with the LEF's values, which is for the placement stage to change.

Not checked
-----------

Setup and hold on this layout after repair; DRC, LVS and the rest of sign-off.
