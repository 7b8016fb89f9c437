Delay target, corner RC and slew target at placement
====================================================

Three flow settings were changed together on the frozen RTL of commit d6263b0 and judged at
placement (``make place``, 8 threads, build of its own):

- Synthesis leaves out the generic ABC pass of Yosys's script, and the final ABC script carries a
  5.5 ns delay target in its mapping and sizing commands. Yosys fills ``{D}`` only in its own
  scripts, so the ``-D`` of the flow's earlier call had no effect.
- The slow corner is estimated at maximum RC and the fast corner at minimum RC, the measured
  nominal wire capacitance times 1.12 and 0.88.
- Repair holds data nets to a slew of 0.75 ns at the slow corner.

Synthesis only, on the same RTL (slow corner Liberty, ABC's own ``stime`` without wires, which
counts the unbuffered reset and test nets)::

   generic pass kept, target 5.0, 5.5, 6.5 ns   62,042 cells, 1,021,346 um2 (the same netlist)
   generic pass out, target 5.5 ns              67,647 cells, 1,061,236 um2, stime 11.70 ns
   generic pass out, target 9.0 ns              66,415 cells, 1,052,524 um2, stime 12.17 ns

At 5.5 ns ABC reports that it cannot meet the target and maps every path for delay. At 9.0 ns it
meets it and recovers area up to it.

Placement, against run 115's placement of the same RTL with the old settings:

===================================== ==================== ====================
figure                                run 115              run 012
===================================== ==================== ====================
setup WNS, TNS                        -0.635 ns, -41.9 ns  -0.318 ns, -16.0 ns
failing endpoints                     --                   103
hold WNS (not repaired here)          -0.444 ns            -0.459 ns
===================================== ==================== ====================

The failing endpoints were the divider's MA stage (``residual_md``, -0.318 ns, 62), its fourth
cycle (``first_cycle5``, -0.251 ns, 37) and the register files' ``A_MEN`` (-0.169 ns, 4). The
settings went on to every later run.
