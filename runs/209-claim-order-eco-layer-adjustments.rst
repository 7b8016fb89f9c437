Claim order ECO with the flow's layer adjustments: global router crash
=====================================================================

Run 209 ran the patch stage of commit fdce136 beside run 208, on the same start and plan, on 4
threads and with ``ECO_ADJUST=1``: the global routes of the start, and the incremental routes of the
change, then use the flow's own layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above). The
reason to try it: release 1.1's detailed routes round the arbiters fill Metal2 to 25 to 35% of its
tracks and Metal3 to 35 to 60% (run 205's probe), which the incremental global router, at full
capacity on every layer, does not see; the detailed router then meets the start's wires where the
global routes saw room, and detours (runs 207 and 208).

Every line up to the crossing nets equalled run 208's. The incremental global routing then stopped
the program with signal 11 in ``grt::GlobalRouter::updateDirtyRoutes`` (called from
``endIncremental``), 3.1 minutes in. The earlier probe with the same adjustments (run 205's record),
before the crossing start nets were taken up, ran over 12 minutes without ending. The adjustments
are not usable in the ECO's incremental routing with this OpenROAD build, and the patch stage keeps
them off.
