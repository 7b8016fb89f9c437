Both levels in one piece: release 1.2
======================================

``make signoff SIGNOFF_ARGS="-j 7 --record"`` from a fresh clone of commit 00184b9, with an empty
build folder, in one piece. The target builds release 1.1's level (8 threads) and the claim_order
level (7 threads) side by side, signs each off once its layout and views are written, and then runs
every own check at both levels (``make checks``, ``make checks LEVEL=claim_order``). After it,
``signoff run signoff/quail_lsc.toml --release -j 6`` and ``signoff run
signoff/quail_lsc_claim_order.toml --release -j 6``, each with its own ``--out``, ran on the same
build from the project's working copy at the same commit's RTL, constraints and configurations.

Flow
----

================= ============= ============= ===========================================================
stage             release 1.1   claim_order   result
================= ============= ============= ===========================================================
synthesis         05:11         05:11         72,031 and 72,900 cells
placement, tree   05:27         05:26         claim_order: setup -0.094 ns placed, +0.052 ns after the tree
global route      05:35         05:34         overflow 0 at both; +0.094 and +0.171 ns after repair
detailed route    05:59         06:02         0 router violations at both
ECO               06:25         06:27         -0.002 and +0.006 ns (slow corner, kit's cell Liberty 0.1.4)
GDS, views        06:29         06:31
sign-off          07:20         07:29         both with -j 7, side by side from 06:29 and 06:32
own checks        07:34         07:40         one level after the other, from 07:29
================= ============= ============= ===========================================================

Each time is when the stage ended, from its log's file time (UTC). ``make signoff`` started at
05:10, and the floorplan ended a few seconds after synthesis. The ECO stage printed
the same lines as runs 118 (release 1.1: 2,067 cells added or resized, 4,835 nets rerouted) and 217
(claim_order: 2,128 and 5,051). Both final databases are equal byte for byte to those of the build
that run 217 made (release 1.1's rebuilt final database and the claim_order level's), and the
claim_order level's netlist, LEF abstract and timing models are equal to run 217's as well.

Sign-off
--------

::

   SIGNOFF PASS quail_lsc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS quail_lsc_claim_order: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` had nothing to compare in the fresh clone, which holds no copy of the specification's
locked limits beside it; it passed in both ``--release`` runs below. ``record`` is not applicable
with ``--record``. Every figure of the claim_order level's report equals run 217's, except the RTL
bench's run time (33.3 s against 27.5 s, with both sign-offs and their flows sharing the machine).
Release 1.1's main figures equal run 118's.

======================================== ============================== ===============================
item                                     release 1.1 (run 118 and 218)  claim_order (runs 217 and 218)
======================================== ============================== ===============================
setup, func and mbist, slow, maximum RC  +0.196 ns                      +0.129 ns
hold, worst                              +0.031 ns (fast)               +0.057 ns (fast)
power, load phase                        172.4 mW                       172.6 mW
static IR drop, worst rail               0.59%                          0.54%
cells in sign-off's count                72,015                         72,884
DRC                                      0                              0
======================================== ============================== ===============================

Own checks
----------

``make checks`` passed every check on release 1.1's level, ``check-views`` among them, which now
holds the timing models to the die's area: run 118's views failed that item, and run 218's, written
anew, pass it. ``make checks LEVEL=claim_order``
passed every check as well. The target ended without an error at 07:40, 2 hours 30 minutes after
it started.

Release runs
------------

``signoff run signoff/quail_lsc.toml --release -j 6 --out build/signoff/release_quail_lsc`` and
``signoff run signoff/quail_lsc_claim_order.toml --release -j 6 --out
build/signoff/release_quail_lsc_claim_order`` ran side by side from 07:26 and 07:38, from the
project's working copy with the specification's locked limits beside it and its build folder linked
to this run's. The working copy differed from 00184b9 only in documents and in the power maps'
generator, which sign-off does not read. They ended at 07:50 and
08:02::

   SIGNOFF PASS quail_lsc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS quail_lsc_claim_order: 31 passed; not applicable: rebuilt, levels, faults

``lock`` passed in both, and ``record`` passed all 32 recorded figures of each level against
``runs/signoff.csv``, which the ``--record`` runs left unchanged, since every recorded figure came
out as before. Release 1.2 is signed off at commit 00184b9. The divide compare bound stays in
``signoff/pending`` as a row of the project's own.
