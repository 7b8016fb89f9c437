Runs
====

Each run that decided something has a record beside this file. Runs 001 to 099 end at
placement. Their timing is the placed timing of ``make place`` at the slow corner (1.08 V,
125 C) in functional mode, with ideal clocks, 5% derates, 3% setup uncertainty and wire
parasitics estimated from placement. From run 006 on it comes from a fresh session on the
saved database, and from run 008 on the estimates use the wire values measured on a routed
layout (0.16 fF and 2.5 ohm per um), where runs up to 007 took the technology LEF's Metal3
values and read about 2.6 ns kind. Hold is reported but not repaired before the clock tree.
Overflow is global placement's final density overflow. Cell area is the synthesized
standard-cell area without macros.

Runs 201 and up are the ``claim_order`` ECO on a copy of run 118's final database. Their WNS and
hold are the stage's own figures on placement estimates after repair (run 201's on the routed
changed paths), and their DRC count is the detailed router's at the point the run reached (run 201
finished routing, runs 202 and 203 did not). The cell area is the patched copy's synthesis. From
run 205 on the figures are the global routes' where no routed layout was extracted (runs 205, 206
and 210), and the ECO's own extraction of the routed layout in runs 207, 208, 211 and 212 (those of runs 208
and 211 taken by hand, with the stage's own procedure, from the database that the stage wrote before
it stopped on its last shorts; run 212's is its patch stage's, since its repair round was stopped in
detailed routing). Run 213's are its repair round's on the extraction and estimates, with the
detailed router's count when it was stopped; run 214's are those of its rerun with the committed scripts, on its repair round's own
extraction. Run 215's are its first repair round's (by hand, on run 214's patch stage), on its own extraction. Runs 216 and 217 lay the level out anew with the flow's own stages on the patched copy: run 216's figures are its global routes' after repair (setup at the slow corner, hold at the fast), since it was stopped in detailed routing, and run 217's are its sign-off's, as run 118's are. Run 218 is both levels in one ``make signoff``, a row for each level, with its sign-off's figures. Hold is the worse of the two corners. Run 209 ended in a crash of the global router.

Runs 101 and up are the back end. Run 101's figures are after the tree's repair at the slow
corner, with hold the worse of the slow and fast corners; run 102's are at global route,
where overflow is the global router's. Runs 104 and 108 give the detailed routing stage's
own extraction, and runs 106 and 107 the whole sign-off run (setup at the slow corner with
maximum RC, hold over every mode and corner, DRC count from the router's checker at
sign-off).

===== =============================== =========== ======== ========= ======== ======== ===== ============
run   what                            reached     WNS ns   TNS ns    hold ns  overflow DRC   cells, um2
===== =============================== =========== ======== ========= ======== ======== ===== ============
001   first full-size placement       placement   -9.459   -8319.4   -0.553   0.0992   --    1,036,144
002   prefix adders                   placement   -8.578   -8115.0   -0.497   < 0.10   --    1,023,218
002a  single-pass divider, 3 tries    synthesis   -4.39    --        --       --       --    --
003   divider in two passes           placement   -0.930   -261.6    -0.616   0.0986   --    1,073,288
004   setup repair at placement       placement   -0.357   -9.2      -0.616   0.0986   --    1,073,288
005   floorplan check, damaged input  check       --       --        --       --       --    --
006   placement repair, sizing only   placement   -0.075   -0.141    -0.553   0.0990   --    1,057,610
007   grid strap width                placement   -0.000   -0.000    -0.527   0.0998   --    1,057,198
008   measured wire values            placement   -2.761   -825.1    -0.632   --       --    1,057,198
009   floorplan check, outline        check       --       --        --       --       --    --
010   MA request change, edge bars    placement   -0.820   -106.8    -0.632   --       --    1,054,394
011   store flip decoded in EX        placement   -0.517   -60.7     -0.620   --       --    --
012   delay target, corner RC, slew   placement   -0.318   -16.0     -0.459   --       --    1,061,236
013   overlapped digit selection      placement   -0.315   -0.904    -0.448   --       --    1,104,771
101   first clock tree                clock tree  -0.303   -8.7      0.049    --       --    --
102   routing view of the macros      global rte  -0.690   -373.0    0.033    0        --    --
103   supply vias over turned macros  det. route  --       --        --       0        57 *  --
104   first detailed route            det. route  -2.944   --        0.040    0        0     --
105   edge bars in the supply grid    global plc  --       --        --       0.0999   --    1,057,198
106   first full pass and sign-off    sign-off    -3.054   -1185     met      0        21    1,057,198
107   trunk nets routed again in ECO  sign-off    -3.054   -1147     met      0        0     1,057,198
108   MA request change routed        det. route  -1.113   -302.1    -0.179   0        0     1,054,394
109   grid vias beside the code banks floorplan   --       --        --       --       0     --
110   repair on routes and in the ECO ECO         -2.608   -1021.4   -0.088   0        0     --
111   frozen RTL with the edge bars   sign-off    -1.426   -434.9    met      0        25    1,057,070
112   closure run, RTL d6263b0        sign-off    -0.495   -29.27    met      0        0     1,021,346
113   closure run in one piece        sign-off    -0.735   -27.38    -0.0015  0        0     1,021,433
114   ECO trial on run 113's routes   slack only  -0.735   -26.63    +0.076   0        --    --
115   closure run with the ECO fix    sign-off    -0.735   -26.63    +0.076   0        0     1,021,346
116   setup causes in the RTL         clock tree  -0.880   --        -0.230   --       --    1,024,567
117   RTL setup attempt, whole run    sign-off    -0.779   -64.09    +0.014 * 0        --    1,033,388
118   release run of 1.1              sign-off    +0.196   0.000     +0.031   0        0     1,107,365
201   claim order ECO, first run      det. route  -6.8     --        --       --       0     --
202   claim order ECO, bins at 65%    det. route  -0.175   -0.554    +0.167   --       1787  --
203   claim order ECO, final patch    det. route  -0.284   -1.075    +0.168   --       3143  1,115,544
204   claim order ECO, free site      det. route  -0.175   -0.465    --       --       3     --
205   claim order ECO, bounded passes det. route  +0.245   0.000     -0.171   --       3965  1,115,544
206   claim order ECO, crossing nets  det. route  -0.992   -1.347    -0.171   --       0     1,115,544
207   claim order ECO, routed timing  ECO routed  -10.246  -370.716  -0.011   --       0     1,115,544
208   claim order ECO, rebuilt start  ECO routed  -9.354   -385.037  -0.028   --       10    1,115,544
209   ECO with layer adjustments      global rte  --       --        --       --       --    1,115,544
210   ECO repair on global routes     det. route  +0.065   0.000     -0.171   --       94    1,115,544
211   repair round on run 208         ECO routed  -5.037   -283.837  -0.025   --       2     1,115,544
212   claim order ECO, fenced place   ECO routed  -8.906   -517.050  -0.009   --       0     1,115,544
213   repair round estimates          det. route  -0.032   -0.043    +0.005   --       8612  1,115,544
214   start counted in the fence      ECO routed  -0.785   -16.783   -0.049   --       0     1,115,544
215   round: scaled estimates, guides ECO routed  -0.205   -0.921    +0.004   --       0     1,115,544
216   claim order, new run            global rt.  +0.033   0.000     -0.122   0        --    1,115,544
217   mended claim order, new run     sign-off    +0.129   0.000     +0.057   0        0     1,116,518
218   release 1.2, 1.1 level          sign-off    +0.196   0.000     +0.031   0        0     1,107,365
218   release 1.2, claim order        sign-off    +0.129   0.000     +0.057   0        0     1,116,518
219   macro diodes, 1.1 level         ECO round   +0.034   0.000     +0.046   0        0     1,107,365
219   macro diodes, claim order       ECO round   +0.057   0.000     +0.022   0        0     1,116,518
220   antenna ECO, 1.1 level          antenna ECO +0.034   0.000     +0.046   --       0     1,107,365
220   antenna ECO, claim order        antenna ECO +0.060   0.000     +0.022   --       0     1,116,518
===== =============================== =========== ======== ========= ======== ======== ===== ============

Run 219's figures are its ECO round's own extraction, setup at the slow corner on the kit's
cell Liberty 0.1.4 and hold at the fast corner, with the router's count after the round. Run 220's
are its antenna ECO stage's own extraction, read the same way; that stage's log keeps no overflow
figure of its global routing. Run 103's count is the router's after its fifth iteration, in a trial that was stopped. Run
116 was stopped after the clock tree, and its figures are that stage's own at the slow corner.
Runs 116 and 117 ran an RTL change that was not merged as it stood (commit 4195d04). Run
117's sign-off was stopped after its slack and electrical checks, so its hold figure (*) is the
ECO stage's own at the fast corner and it has no DRC count. Run 118's figures are its sign-off's, setup at the slow
corner with maximum RC and hold the worst over every mode and corner, and its cell area is
synthesis's. Run
106's hold is met in every mode and corner, and its DRC
count is the Min_Area markers that sign-off's own router check found on the trunk nets, which
the ECO stage left open (see its record). Run 109's DRC count is sign-off's deck on the
floorplan's macros and supply grid alone. Run 110 repeats the back end of run 107's layout with
the new repair steps, and its figures are the final ECO stage's own extraction. Run 011's
figures come from a placement of commit 7cbec9f in a build of its own.
Run 002a gathers the three attempts at a single-pass divider that preceded run 003. Its figure
is the best attempt's worst stage in synthesis of the divider alone, unplaced, less the 7.04 ns
that a stage has at the slow corner.

Records:

- ``001-first-placement.rst``
- ``002-prefix-adders.rst``
- ``002a-single-pass-divider.rst``
- ``003-divider-two-passes.rst``
- ``004-placement-repair.rst``
- ``005-floorplan-check-bad-input.rst``
- ``006-placement-sizing-only.rst``
- ``007-grid-strap-width.rst``
- ``008-measured-wire-values.rst``
- ``009-floorplan-check-outline.rst``
- ``012-delay-target-corner-rc.rst``
- ``013-overlapped-digit-selection.rst``
- ``101-clock-tree.rst``
- ``102-routing-view.rst``
- ``103-supply-vias-over-macros.rst``
- ``104-first-detailed-route.rst``
- ``105-edge-bars.rst``
- ``106-first-full-pass.rst``
- ``107-trunk-nets-rerouted.rst``
- ``108-ma-change-routed.rst``
- ``109-grid-via-overlap.rst``
- ``110-repair-on-routes.rst``
- ``111-frozen-rtl-edge-bars.rst``
- ``112-closure-run.rst``
- ``113-one-piece-closure.rst``
- ``114-eco-estimates-trial.rst``
- ``115-closure-run-eco-fix.rst``
- ``116-setup-causes-placement.rst``
- ``117-rtl-setup-attempt.rst``
- ``118-release-run.rst``
- ``201-claim-order-eco-first.rst``
- ``202-claim-order-eco-bins.rst``
- ``203-claim-order-eco-final-patch.rst``
- ``204-claim-order-eco-free-site.rst``
- ``205-claim-order-eco-bounded-passes.rst``
- ``206-claim-order-eco-over-cells.rst``
- ``207-claim-order-eco-routed-timing.rst``
- ``208-claim-order-eco-rebuilt-start.rst``
- ``209-claim-order-eco-layer-adjustments.rst``
- ``210-claim-order-eco-repair-on-global-routes.rst``
- ``211-claim-order-eco-repair-round.rst``
- ``212-claim-order-eco-fenced-placement.rst``
- ``213-claim-order-repair-estimates.rst``
- ``214-claim-order-counted-fence.rst``
- ``215-claim-order-round-estimates.rst``
- ``216-claim-order-new-run.rst``
- ``217-claim-order-mended-run.rst``
- ``218-both-levels-in-one-piece.rst``
- ``219-macro-pin-diodes.rst``
- ``220-antenna-eco.rst``
