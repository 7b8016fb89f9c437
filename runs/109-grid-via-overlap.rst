Grid vias beside the code banks
===============================

Sign-off's DRC on runs 106 and 107 found 6 TV1.a, 18 TV1.b and one M5.b marker at x = 628 um,
beside pipeline 0's code banks. The TopMetal1 VSS strap from 614.15 to 630.15 um stands over the
east edge of the banks' halo. West of 626.88 um it carries the banks' 3 um Metal5 stripes, which
pdngen joins to it with a TopVia1 array across the whole strap. East of that edge it carries the
rails' via stacks from Metal1, each with a TopVia1 array of its own. The two arrays lie on their
own cut grids. Where a rail's array lies within a stripe's, at the north banks, the cuts overlap
off grid (TV1.a, TV1.b). Where the two overlap by 0.17 um, at the south banks, two Metal5 edges
come 0.15 um apart (M5.b at 628.52, 91.11 um).

The other three corners have the same shapes. Pipeline 1's banks end under the VDD strap from
2041.05 to 2057.05 um, where four rail arrays lie 0.45 to 0.93 um from a stripe's array.
Sign-off found no marker there, and the fix treats them alike.

Fix
---

After pdngen the floorplan removes every rail stack whose TopVia1 array comes within 1 um of a
code bank stripe's array, on either rail, with its Via1 to TopVia1 cuts and its landing pads.
The rail keeps its stacks on every other strap, 55.65 um apart. The floorplan of this commit
reports ten such stacks, six at pipeline 0's banks and four at pipeline 1's::

   grid: VDD rail stack at 2042.68 1621.62 um removed beside a code bank's TopVia1 array
   grid: VDD rail stack at 2042.68 1591.38 um removed beside a code bank's TopVia1 array
   grid: VDD rail stack at 2042.68 1561.14 um removed beside a code bank's TopVia1 array
   grid: VDD rail stack at 2042.68 41.58 um removed beside a code bank's TopVia1 array
   grid: VSS rail stack at 628.51 1617.84 um removed beside a code bank's TopVia1 array
   grid: VSS rail stack at 628.51 1587.60 um removed beside a code bank's TopVia1 array
   grid: VSS rail stack at 628.51 1557.36 um removed beside a code bank's TopVia1 array
   grid: VSS rail stack at 628.51 120.96 um removed beside a code bank's TopVia1 array
   grid: VSS rail stack at 628.51 90.72 um removed beside a code bank's TopVia1 array
   grid: VSS rail stack at 628.51 30.24 um removed beside a code bank's TopVia1 array
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The taps and sign-off's feed points are unchanged (``power_sources.toml`` is the same file as
run 107's).

Check
-----

The floorplan stage of this commit ran on run 107's synthesized netlist in a build of its own.
A scratch OpenROAD session listed every pair of TopVia1 arrays of one net that overlap or lie
within 1 um of each other. Pairs of a stripe array and a rail array:

========================================== ============ ============
floorplan                                  run 107      this commit
========================================== ============ ============
pairs overlapping or within 1 um           10           0
of which overlapping                       5            0
========================================== ============ ============

For sign-off's DRC the unplaced standard cells were taken out of the floorplan database, which
leaves the 16 macros, the pins and the whole supply grid with its edge bars. That database was
written as DEF, streamed with ``flow/lib/stream.py`` and the kit's LEF and GDS as the GDS target
does for the final layout, and checked with a configuration of its own that names the three
macros and points ``files.odb`` and ``files.gds`` at the two files::

   include = "signoff/quail_lsc.limits.toml"
   design = "design.json"
   [[macro]] name = "RM_IHPSG13_1P_256x48_c2_bm_bist", and the two register file masters
   [files] odb and gds: the grid-only floorplan database and its GDS

   signoff run drc_floorplan.toml --only drc -j 4 --out build_flow/signoff_floorplan_drc
   PASS  drc          3 of 3 items passed, 248 s
   SIGNOFF PARTIAL drc_floorplan (not signed off): 1 passed; not run: ...

The deck ran its 862 rules, the main and the extra ones, with no marker (``drc_violations`` 0).

The same steps on run 107's floorplan database, with a configuration that differs only in its
two file paths, give exactly run 107's markers::

   FAIL  drc          3 of 6 items passed, 241 s
           fail rule/M5.b: 1 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (628.52, 91.11) in quail_lsc
           fail rule/TV1.a: 6 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (628.27, 1618.02) ...
           fail rule/TV1.b: 18 of '5.21. TV1.b : Min. TopVia1 space: 0.42 µm' at (628.69, 1587.90) ...

========================================== ============ ============
sign-off drc, floorplan grid and macros    run 107      this commit
========================================== ============ ============
TV1.a                                      6            0
TV1.b                                      18           0
M5.b                                       1            0
========================================== ============ ============

Not checked
-----------

- The grid with the standard cells, the clock tree and the routes. Run 107's markers were all
  between grid shapes, so the next whole sign-off run decides whether the rows ``quail_lsc:drc``
  in ``signoff/pending`` can go.
- Density, which sign-off checks only after fill.
- The IR drop of the ten rails that lost one stack. Each keeps a stack on the next strap.
