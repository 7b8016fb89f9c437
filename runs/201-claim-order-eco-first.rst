Claim order ECO, first full run
===============================

Run 201 is the first whole run of the ``claim_order`` layout stage (``eco/claim_order/eco.tcl``) on a
copy of release 1.1's build, run 118's final database with its fill. It took the claim order's RTL
patch as it stood at commit 5b51863, before a claim on another bank took a pair off the list, and it
ran on the flow's 8 threads beside other work.

The stage synthesized the patched copy with the flow's script, found the four arbiters' ports in the
routed netlist by simulating both netlists, synthesized each bank's arbiter alone at a 2 ns target,
and planned the patch from them: 245 released cells and 245 nets out, 1,011 cells and 36 tie cells
in, 84 registers changed and no output of the block. New cells went onto runs of fill beside their
pull, with only the fill under them removed, the 36 new flip-flops into the two nearest scan chains
(1,692 and 1,691 flip-flops against 1,673 and 1,674) and onto the nearest leaves of clk_core's tree
with room under the fanout limit of 8.

Result
------

Detailed routing of the changed nets took 54 minutes and the first antenna round 17 more, and the
router ended with no violation. Timing did not close. The placement bins beside the crossbar had
been filled to 90% with new cells, the new nets detoured round them, and the slow corner read
-6.8 ns on the routed changed paths. The stage now lets a bin take new cells only up to 65% of its
sites (commit d1f639a), and the run was not taken further than routing.

The run showed the two costs that decide the stage: the arbiters stand in the crossbar's centre
column, where the free sites beside them are few, and the router needs most of an hour for a
change of about 1,500 nets there. Release 1.1's own ECO rerouted 4,835 nets in about 5 minutes a
pass.
