First full pass
===============

Run 008's placement (the RTL before the MA request change, and the grid without edge
bars) taken through the clock tree, global and detailed routing, the ECO stage, fill and
GDS, with the whole sign-off run on the result. It ran at commit c62663e, with the GDS
format fix of a later commit and the supply connections of commit 3c27eb5 applied to the
final stage, on 4 threads.

Stages
------

========================= ============= ========================================================
stage                     time          result
========================= ============= ========================================================
clock tree and repair     21 min        setup -2.841 ns (slow), hold +0.129 ns (slow) and
                                        +0.050 ns (fast), estimated; macro leads 0.53 to 0.67 ns
global route              13 min        overflow 0 before and after repair
detailed route            60 min        0 violations after 5 iterations; antenna repair added
                                        145 diodes and 6 jumpers, then 9 diodes; peak 6.2 GB
ECO                       19 min        102 cells added or resized for hold, 197 nets routed
                                        again, 0 violations after 4 iterations
fill, GDS                 3 min         GDS streamed by KLayout
========================= ============= ========================================================

Detailed routing converged faster than run 104's (0 violations at the fifth iteration,
against the sixteenth)::

   iteration   0       1      2      3    4   5
   violations  10,045  3,241  2,393  135  73  0

The detailed routing stage's own extraction timed the routed layout::

   eco: routed, slow corner setup WNS -2.705 ns, TNS -1031.521 ns, hold WNS -0.076 ns, TNS -0.207 ns
   eco: routed, fast corner setup WNS 2.462 ns, TNS 0.000 ns, hold WNS -0.130 ns, TNS -4.319 ns
   eco: setup -2.705 ns is beyond what an ECO can repair, left as it is
   eco: 102 cells added or resized
   eco: 197 nets changed, routing them again

The extracted setup slack is 0.14 ns better than the tree stage's estimate with the
measured wire values, where run 104's LEF-value estimate was 2.6 ns kind.

Faults of the flow found here
-----------------------------

- KLayout could not tell the format from the temporary name ``quail_lsc.gds.new``, so
  streaming stopped. The stream script now names GDS2.
- The first whole sign-off run failed its grid check with 384,112 supply pins on no net:
  every antenna diode, ECO buffer and fill cell. The detailed routing stage reads a DEF,
  which drops the supply connection rules, so the later ``global_connect`` calls did
  nothing. Every stage that adds cells now states the rules again, and the final stage stops
  on a supply pin without its net.
- The structure check found ``htrans[0]`` unread, which the interface specification
  intends (SEQ is served as NONSEQ). It is listed with that reason.

Sign-off
--------

The whole run (``signoff run signoff/quail_lsc.toml -j 6 --record``) took 68 minutes, most of it in
DRC::

   SIGNOFF FAIL quail_lsc (not signed off): 20 passed; failed: equiv, rtl, crossings, routing, drc,
   lvs, parasitics, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

=============== ==========================================================================
check           result
=============== ==========================================================================
bench, gatesim  11 runs pass on the RTL, and on the synthesized and final netlists from three
                random starts and all ones (memory BIST and the peak workload among them)
coverage        99.86% lines, 99.60% branches
mutants         29 of 30, 17 of 20 in control
power           191.5 mW in the peak workload's load phase (64.0 mW macros, 39.9 mW clock)
ir              VDD 1.14% (13.7 mV), VSS 1.34% (16.0 mV), limit 1.6%
slack           setup -3.054 ns in func and mbist at the slow corner, 1,537 of 24,844
                endpoints; shift +3.385 ns; hold +0.051 ns (fast corner), met everywhere
electrical      50 pins over slew (worst an SRAM A_DIN, 0.99 ns against 0.595 ns) and 63
                over capacitance (worst 377 fF against 300 fF) at the slow corner
routing, lvs,   the four trunk nets (``clk_core``, ``clock_root_out``,
parasitics      ``clock_memory_east_out``, ``clock_memory_west_out``) open, with 21
                minimum-area markers on them
drc             the same 21 minimum-area markers, and 25 TopVia1 and Metal5 markers where two
                grid via arrays overlap at x = 628 um beside pipeline 0's code banks
equiv, rtl,     no [[inserted]] entry for the scan and no [[crossing]] entries; both were
crossings       added after the run, and equiv and crossings then passed on this layout
=============== ==========================================================================

The project's own checks on the same layout: the scan flush passes on the final netlist (eight
chains, 152 to 1,631 flops, 256 bits each), the clock trunk check and the routed floorplan check pass,
and the current-density check fails with 89 grid items over 60% of the LEF's limit at 1.25 times
the current (Metal1 rails up to 126%, Metal5 straps up to 151%; taps up to 42.2 mA).

The trunk nets were whole in the detailed routing stage's database, where sign-off's routing check
alone passed. The ECO stage's detailed routing read them back and wrote them open: ``clk_core``'s
Metal4 from its pin to the first via came out as a single point::

   - clk_core ( PIN clk_core ) ( clock_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
     + ROUTED Metal3 ( 1335840 31920 200 ) ( 1346400 * 200 )
     NEW Metal4 ( 1335840 840 0 )
     NEW Metal3 ( 1335840 31920 ) Via3_XY

The ECO stage now takes the trunk nets' wires off with those of the changed nets, so that they are
routed afresh. The picture ``doc/layout_routed.png`` is this layout (``make layout-routed-image``).
