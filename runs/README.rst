Runs
====

Each run that decided something has a record beside this file. Timing is the placed
timing of ``make place`` at the slow corner (1.08 V, 125 C) in functional mode, with
ideal clocks, 5% derates, 3% setup uncertainty and wire parasitics estimated from
placement. From run 006 on it comes from a fresh session on the saved database. Runs 001
to 004 took it from the placement session, which run 006 found up to 0.09 ns kind. Hold is
reported but not repaired before the clock tree. Overflow is global placement's final
density overflow. Cell area is the synthesized standard-cell area without macros.

Runs 101 and up are the back end. Run 101's figures are after the tree's repair at the slow
corner, with hold the worse of the slow and fast corners; run 102's are at global route,
where overflow is the global router's. Detailed routing of run 102 had not ended when this
table was last written (1,106 router violations after its eighth iteration), so no run has
a DRC count yet.

===== =============================== =========== ======== ========= ======== ======== ===== ============
run   what                            reached     WNS ns   TNS ns    hold ns  overflow DRC   cells, um2
===== =============================== =========== ======== ========= ======== ======== ===== ============
001   first full-size placement       placement   -9.459   -8319.4   -0.553   0.0992   --    1,036,144
002   prefix adders                   placement   -8.578   -8115.0   -0.497   < 0.10   --    1,023,218
003   divider in two passes           placement   -0.930   -261.6    -0.616   0.0986   --    1,073,288
004   setup repair at placement       placement   -0.357   -9.2      -0.616   0.0986   --    1,073,288
005   floorplan check, damaged input  check       --       --        --       --       --    --
006   placement repair, sizing only   placement   -0.075   -0.141    -0.553   0.0990   --    1,057,610
007   grid strap width                placement   -0.000   -0.000    -0.527   0.0998   --    1,057,198
009   floorplan check, outline        check       --       --        --       --       --    --
101   first clock tree                clock tree  -0.303   -8.7      0.049    --       --    --
102   routing view of the macros      global rte  -0.690   -373.0    0.033    0        --    --
105   edge bars in the supply grid    global plc  --       --        --       0.0999   --    1,057,198
===== =============================== =========== ======== ========= ======== ======== ===== ============

Records:

- ``001-first-placement.rst``
- ``002-prefix-adders.rst``
- ``003-divider-two-passes.rst``
- ``004-placement-repair.rst``
- ``005-floorplan-check-bad-input.rst``
- ``006-placement-sizing-only.rst``
- ``007-grid-strap-width.rst``
- ``009-floorplan-check-outline.rst``
- ``101-clock-tree.rst``
- ``102-routing-view.rst``
- ``103-supply-vias-over-macros.rst``
- ``105-edge-bars.rst``
