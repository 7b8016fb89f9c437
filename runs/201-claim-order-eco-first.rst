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

Detailed routing of the changed nets took 51 minutes and the antenna rounds 18 more (73 minutes for
the stage), and the router ended with no violation. Timing did not close: on the stage's own
extraction the slow corner read -6.762 ns (TNS -380.6 ns), hold +0.142 ns slow and +0.002 ns fast,
with 433 slew and 10 fanout violations. The placement bins beside the crossbar had been filled to
90 to 95% with new cells, and the routed changed nets averaged about 930 um against a bounding box
of about 190 um (detours on Metal4 and Metal5). The delta against release 1.1: 1,167 cells added, 245
removed, 3 resized, none moved; 1,260 fill cells removed, 164 replaced by a smaller piece and 725
added; 1,950 nets rerouted (1,162 new, 178 with changed pins, 610 neighbours whose cells moved).
Fill took 12 s, the GDS 10 s and the views 4 minutes, and the scan flush passed on the ECO's
netlist. The stage then let a bin take new cells only up to 65% of its sites (commit d1f639a).

The run showed the two costs that decide the stage: the arbiters stand in the crossbar's centre
column, where the free sites beside them are few, and the router needs most of an hour for a
change of about 1,500 nets there. Release 1.1's own ECO rerouted 4,835 nets in about 5 minutes a
pass.
