First clock tree
================

The first run of ``make cts`` took the placed database of run 006's RTL (the placement
of 05:55, before the sizing-only repair) through the block's own clock structure and
timing repair at the slow and fast corners. The structure is that of the specification's
floorplan: a root at the south centre, a trunk to a junction in the channel between the
two data bank pairs, and one branch buffer for each band between macro columns (seven
regions of 232 to 2,238 registers). The tree builder builds only the region trees below
the branch buffers.

Result
------

With the tree builder's buffer distance at 100 um it strung single buffers along every
wire, eight to eleven levels deep::

   clock: registers' mean arrival 1.776 ns at the slow corner, 31 delay cells on macro taps
   timing: after the tree, slow corner setup WNS -0.938 ns, hold WNS -0.286 ns

A trial on the same placement with a distance of 300 um, and nothing else changed, gave a
mean arrival of 1.33 ns, 5% to 95% of the registers between 1.300 and 1.367 ns, and 14%
fewer tree buffers (1,873 against 2,171). Setup before repair was 0.11 ns better.

======================================== ============= =============
figure (slow corner, before repair)      100 um        300 um
======================================== ============= =============
register clock arrival, mean (ns)        1.776         1.328
tree buffers                             2,171         1,873
setup WNS (ns)                           -0.938        -0.829
setup TNS (ns)                           --            -98.2
======================================== ============= =============

The repair at 100 um, for the record, ended at setup -0.303 ns (TNS -8.7 ns) and hold
+0.070 ns slow and +0.049 ns fast, with 200 hold buffers and 0.3% of area, in 30 minutes.

Decision
--------

The tree builder's buffer distance is 300 um. The macros' lead came out at 0.48 to 0.52
ns against the specification's 0.6 ns, because the memory branch's long wires eat most of
the three stages that the macros skip. The flow now adds a buffer ahead of every region
branch while the macros' mean lead is short; that step has not run yet.

Not checked
-----------

Timing here rests on placement estimates of the wires. The delays of the SRAM models are
the kit's Liberty at each corner.
