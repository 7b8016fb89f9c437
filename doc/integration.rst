==============================
Quail-LSC integration notes
==============================

Quail-LSC is delivered as one flat hard block, ``quail_lsc``, in IHP SG13G2. It holds two lockstep
RV32IM pipelines, 16 SRAM macros, a 32-bit AHB-Lite slave on the fabric clock and a 144-bit
feed-through stream on the core clock.

Every figure below comes from run 118, a ``make signoff`` from a clean checkout at commit cd016b5
(release 1.1), unless another run is named. Its sign-off ended::

   SIGNOFF PASS quail_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check of the project's own that ``make signoff`` runs after sign-off passed as well. One
target of the specification is still missed, the divide compare bound, which stands listed at the
end with its figure.


Run 219 laid both levels out anew with an antenna diode beside each macro input and beside each gate
that a macro output drives, and with a second ECO round; run 220 added an antenna ECO on run 219's
routed databases. Run 220's layouts, views and sign-off replace those of runs 118, 217 and 219 for
both levels; section Antennas at the end gives its figures. The figures in the other sections come
from runs 118 and 217 as they name, and the diodes and the rounds moved cells and routes: they stand
for the layouts before the diodes, and run 220's sign-off figures are in the README.


Placing the block
=================

The outline is fixed. The die is 2671.20 by 1689.66 um (4,513,420 um2), long side east-west, and the
core inside it is 2630.88 by 1644.30 um, with margins of 20.16 um east and west and 22.68 um north and
south. The origin is the lower left corner of the die.

The block was laid out and analysed in orientation R0, with the feed-through input on the west edge
towards the DMA engine, its output on the east edge towards the memory controller, and the AHB-Lite,
event, clock, reset and test pins on the south edge. A mirror about the vertical axis (MY) keeps every
layer direction and swaps the feed-through edges. A quarter turn would put the block's TopMetal1
straps and Metal5 pins across their preferred directions, and no run has checked it.

The block uses Metal1 to Metal5 for signals and its grid, and TopMetal1 for its supply straps, edge
bars and taps. The LEF abstract obstructs Metal1 to TopMetal1 over the whole die, the pins included,
as OpenROAD writes it. Do not route over the block below TopMetal2. TopMetal2 holds no shape of the
block and belongs to the chip.


Supply
======

Each rail enters at six TopMetal1 taps, three on the north edge and three on the south edge, at W/6,
W/2 and 5W/6 of the die width W. VDD lies just west of each point and VSS just east of it. Each tap is
a TopMetal1 pin 16 um wide and 10 um deep at the end of a block strap. Sign-off feeds the IR analysis
at these twelve pins and nowhere else, so the chip must bring both rails to every one of them.

Inside the block, TopMetal1 straps 16 um wide run north-south over the whole height in VDD and VSS
pairs, 4 um apart, one pair every 55.65 um (W/48). A TopMetal1 bar per rail along the north and south
edges joins the straps to the taps. Metal5 straps run east-west and Metal1 followpins run on every row.

The table gives the current per tap at the peak workload's load phase (172.4 mW at the typical
corner), and the TopVia2 cuts that the chip's TopMetal2 strap needs over each tap at 1.25 times that
current. The technology LEF allows 10 mA a TopVia2 cut, and the specification holds every via to 60%
of that, 6 mA a cut. ``scripts/power_maps.py`` (``make power-maps RUN=118``) computes them from
sign-off's power and IR results, and ``doc/power_tables.rst`` holds its full tables. Sign-off's power
analysis reads the flow platform's cell Liberty (revision 0.1.3) at the typical corner, 1.2 V and
25 C, with its own extraction of the final layout at nominal RC. The tap currents, the drops and the
maps below all rest on that analysis.

.. list-table:: Taps and TopVia2 cuts (run 118)
   :header-rows: 1
   :widths: 8 10 22 14 14 16 16

   * - Rail
     - Edge
     - Pin x range (um)
     - Current
     - At 1.25 times
     - Cuts at 10 mA
     - Cuts at 6 mA
   * - VDD
     - south
     - 427.20 to 443.20
     - 21.8 mA
     - 27.3 mA
     - 3
     - 5
   * - VDD
     - north
     - 427.20 to 443.20
     - 28.5 mA
     - 35.7 mA
     - 4
     - 6
   * - VDD
     - south
     - 1317.60 to 1333.60
     - 19.6 mA
     - 24.5 mA
     - 3
     - 5
   * - VDD
     - north
     - 1317.60 to 1333.60
     - 17.2 mA
     - 21.5 mA
     - 3
     - 4
   * - VDD
     - south
     - 2208.00 to 2224.00
     - 25.2 mA
     - 31.4 mA
     - 4
     - 6
   * - VDD
     - north
     - 2208.00 to 2224.00
     - 31.4 mA
     - 39.2 mA
     - 4
     - 7
   * - VSS
     - south
     - 447.20 to 463.20
     - 27.9 mA
     - 34.9 mA
     - 4
     - 6
   * - VSS
     - north
     - 447.20 to 463.20
     - 24.5 mA
     - 30.6 mA
     - 4
     - 6
   * - VSS
     - south
     - 1337.60 to 1353.60
     - 18.0 mA
     - 22.5 mA
     - 3
     - 4
   * - VSS
     - north
     - 1337.60 to 1353.60
     - 19.4 mA
     - 24.3 mA
     - 3
     - 5
   * - VSS
     - south
     - 2228.00 to 2244.00
     - 29.4 mA
     - 36.7 mA
     - 4
     - 7
   * - VSS
     - north
     - 2228.00 to 2244.00
     - 24.5 mA
     - 30.6 mA
     - 4
     - 6

South pins span y = 0 to 10 um and north pins y = 1679.66 to 1689.66 um. With the technology LEF's
TopVia2 width (0.9 um), spacing (1.06 um) and enclosure (0.5 um), a pin takes up to 8 by 5 cuts, so you
can place the cuts of the heaviest tap within it. TopMetal2 runs east-west, and at 60% of its limit
(9.6 mA/um) a strap that carries one tap's 39.2 mA must be at least 4.1 um wide. A strap that carries
a whole edge of one rail, 96.4 mA at 1.25 times (VDD, north edge), must be at least 10.1 um wide.

The static drop may be 1.6% per rail at the workload's power, which is 2% at 1.25 times. This is the
whole of the block's share, and the drop on the chip's TopMetal2 comes on top of it.

.. list-table:: Static drop per rail and phase (run 118)
   :header-rows: 1

   * - Phase
     - Power
     - VDD drop
     - VSS drop
     - At 1.25 times, worst rail
   * - load (sign-off's window)
     - 172.4 mW
     - 7.09 mV, 0.59%
     - 6.41 mV, 0.53%
     - 8.9 mV, 0.74%
   * - multiply and load
     - 149.1 mW
     - 6.78 mV, 0.56%
     - 6.04 mV, 0.50%
     - 8.5 mV, 0.71%

Sign-off's own window is the load phase, the higher of the two, from 249.0 to 272.3 us of the peak
workload's run. The multiply-and-load phase, from 646.9 to 670.2 us of the same run, was taken
through sign-off's power and IR checks with the same layout, Liberty and parasitics (``make
power-multiply``).

The maps below show the load phase per rail. The current-density maps give the worst grid item in each
5 um square at 1.25 times the current as a share of 60% of the LEF's limit. The drop maps give the
worst cell supply pin in each square at 1.25 times the drop as a share of 2%. Black squares are the
taps. The colour bar under each map runs from 0 to 150%, with a black tick at 100%. Pale blue to
green to yellow lies under the limit and red over it. Items over the limit are drawn three pixels
wide. The blank areas of the drop maps are the macros.

.. figure:: power_density_VDD.png

   VDD current density at 1.25 times (run 118)

.. figure:: power_density_VSS.png

   VSS current density at 1.25 times (run 118)

.. figure:: power_ir_VDD.png

   VDD static drop at 1.25 times against 2% (run 118)

.. figure:: power_ir_VSS.png

   VSS static drop at 1.25 times against 2% (run 118)


Pins
====

Every signal pin is 0.3 um wide and reaches 1.0 um into the die from its edge. The budgets are
outside delays for setup, counted from the mean clock arrival at the block's port registers, and hold
is checked with 0 ns outside. Sign-off drives every input with an ``sg13g2_buf_2`` and loads the
outputs as the table gives. The Quail-LSC interface specification lists each port with its protocol.
The positions are those of run 118's LEF abstract, which ``make check-views`` compared pin by pin with
the final layout.

.. list-table:: Pins by interface
   :header-rows: 1
   :widths: 14 26 12 16 10 14 8

   * - Interface
     - Ports
     - Edge, layer
     - Position (um)
     - Clock
     - Budget in func and mbist
     - In shift
   * - Feed-through in
     - ``ft_in_valid``, ``ft_in_data[143:0]``
     - west, Metal5
     - y = 601.44 (valid), then data[143] to data[0] up to 1085.28, pitch 3.36
     - clk_core
     - 2.9 ns input
     - 16 ns
   * - Feed-through out
     - ``ft_out_valid``, ``ft_out_data[143:0]``
     - east, Metal5
     - same heights as the inputs
     - clk_core
     - 2.9 ns output, 10 fF
     - 16 ns
   * - AHB-Lite
     - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hready`` in, ``hreadyout``, ``hresp``, ``hrdata[31:0]`` out
     - south, Metal4
     - x = 1070.88 to 1327.20, pitch 2.88
     - clk_fabric
     - 4.5 ns input and output, 20 fF
     - 16 ns
   * - Clocks, resets
     - ``rst_fabric_n``, ``clk_fabric``, ``clk_core``, ``rst_core_n``
     - south, Metal4
     - x = 1330.08 to 1338.72, ``clk_core`` at 1335.84
     - own
     - resets asynchronous, 7.25 ns to their synchronizers
     - held high
   * - Events
     - ``fault``, ``irq[7:0]``
     - south, Metal4
     - x = 1341.60 to 1364.64
     - clk_core
     - 4.0 ns output, 50 fF
     - 16 ns
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south, Metal4
     - x = 1367.52 to 1416.48
     - clk_core, chain 7 on clk_fabric
     - 2.9 ns, ``scan_out`` 20 fF, ``test_mode`` and ``scan_en`` held at 0
     - 16 ns

The AHB outputs, ``fault`` and ``irq`` come straight from registers. ``doc/port_timing.rst``
(``make port-timing RUN=118``) gives the worst setup and hold slack of each interface at each corner,
and the clock arrival at the port registers that the budgets start from. It times the final database
with sign-off's own parasitics (the slow corner at maximum RC, typical at nominal RC and the fast
corner at minimum RC) and with the Liberty files that sign-off read, the flow platform's cell Liberty
(revision 0.1.3) among them. It then times the slow corner once more with the kit's cell and SRAM
Liberty, revision 0.1.4 for the cells.

.. list-table:: Worst slack per interface in func mode (ns, run 118)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Interface
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - Feed-through in
     - 1.871
     - 2.779
     - 3.281
     - 0.386
     - 0.210
     - 0.106
   * - Feed-through out
     - 2.040
     - 2.882
     - 3.344
     - 0.262
     - 0.136
     - 0.071
   * - AHB-Lite in
     - 0.890
     - 2.562
     - 3.547
     - 0.388
     - 0.224
     - 0.128
   * - AHB-Lite out
     - 4.494
     - 4.764
     - 4.920
     - 0.467
     - 0.271
     - 0.162
   * - Events
     - 1.237
     - 1.970
     - 2.382
     - 0.388
     - 0.216
     - 0.130
   * - Test in
     - 2.560
     - 3.197
     - 3.536
     - 0.336
     - 0.170
     - 0.080
   * - Test out
     - 2.627
     - 3.202
     - 3.521
     - 0.885
     - 0.503
     - 0.300

Every interface has positive setup and hold slack at every corner. On the kit's cell Liberty the slow
corner's worst interface slack is 0.695 ns of setup (AHB-Lite in) and 0.259 ns of hold (feed-through
out), from the second slow session of ``make port-timing``. The budgets count from the mean clock
arrival over every register of the clock, which the clock table under Clocks and resets gives. The
port registers of ``clk_core`` spread over 0.301 ns at the slow corner, from the last flop of scan
chain 3 (earliest) to the first flops of the core scan chains (latest).


Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 18 14 18 36

   * - Clock
     - func, mbist
     - shift
     - Uncertainty
     - Mean arrival at the port registers, slow / typical / fast
   * - clk_core
     - 7.25 ns
     - 40 ns
     - 0.2175 ns setup, 50 ps hold
     - 1.562 / 1.014 / 0.700 ns (every register 1.750 / 1.128 / 0.771 ns)
   * - clk_fabric
     - 10 ns
     - 40 ns
     - 0.3 ns setup, 50 ps hold
     - 0.638 / 0.392 / 0.248 ns (every register 0.638 / 0.393 / 0.248 ns)

The two clocks are asynchronous in every mode, and the block holds its own crossing between them.

Both resets are active low. Each asserts asynchronously and releases through a two-flop synchronizer
on its own clock, so the logic behind it leaves reset at the second rising clock edge after the pin
rises. You can assert either reset alone at any time.

A core reset alone stops both pipelines and clears their state, and ``fault`` and ``irq`` fall. The
register files and the data memory are then cleared, which takes 260 core cycles after the reset
ends, and AHB accesses to the core side end with ERROR until ``CORE_STATUS.ready`` reads 1. The code
memory keeps its contents, and a memory BIST run in progress stops. The fabric-side registers, the
fault record among them, answer throughout. The feed-through has no reset, so the stream passes
through a core reset without a gap.

A fabric reset alone returns the AHB slave to idle and clears the fault record, while the pipelines
keep running and ``fault`` and ``irq`` keep their values. After it, transfers to the core side wait
64 fabric cycles with ``hreadyout`` low. The Quail-LSC specification (Resets) and the interface
specification (Requests that meet) give the outcome of a reset in the middle of each kind of access.


Modes and test
==============

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Held by case analysis
     - Use
   * - func
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 0
     - normal operation at 138 and 100 MHz
   * - mbist
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 1
     - memory BIST at the same clocks
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1
     - scan shift, both clocks at 25 MHz

For scan, the tester holds ``test_mode`` high and both resets released, drives both clocks at 25 MHz
and shifts with ``scan_en`` high. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6
hold the core domain and chain 7 the fabric domain. In test mode the reset synchronizers are bypassed
and the clock gates are open. Memory contents are undefined after scan. Sign-off times the shift mode
only, so capture cycles with ``scan_en`` low are not timed as a mode of their own.

Memory BIST runs over the AHB-Lite slave in func clocks. While no pair runs, write 1 to MBIST_CTRL
(0x2070), poll it until its done bit (bit 1) reads 1, and read its pass bit (bit 2) and the pass bit
per macro in MBIST_PASS (0x2074, bits 15:0). A run takes about 5,120 core cycles (37 us) and tests
every port of all 16 macros with March C-. It leaves every word zero, so you load the code again
afterwards.

The simulations below ran on run 118's final netlist. Sign-off's ``gatesim`` runs every bench case
on it from three random starts and from all ones, without cell delays, so timing rests on the static
timing analysis and no Liberty enters the results. The scan flush simulates the netlist in Icarus,
with the outputs of the flop and latch models delayed by 0.1 ns.

.. list-table:: Simulations of the final netlist (run 118)
   :header-rows: 1
   :widths: 26 44 30

   * - Simulation
     - What it runs
     - Result
   * - Peak workload, load phase
     - the window from 249.0 to 272.3 us, 3,106 core cycles between its counter snapshots: 1000
       commits per kcycle, both crossbar ports loading 982 times per kcycle, no multiply pass, the
       feed-through toggling every cycle with random data
     - passes from every start, 0 mismatches and 0 replays in the window; 117,283 feed-through beats
       checked over the run (sign-off ``gatesim``)
   * - Peak workload, multiply-and-load phase
     - the window from 646.9 to 670.2 us, 3,109 core cycles: 226 commits per kcycle, 882 multiply
       passes and 109 loads per kcycle on each pipeline and port, the feed-through toggling every
       cycle
     - passes from every start, 0 mismatches and 0 replays in the window (same run)
   * - Memory BIST
     - the ``mbist`` bench run: March C- over every port of all 16 macros through MBIST_CTRL, at the
       7.25 ns core clock, about 37.6 us
     - every macro passes, from every start (sign-off ``gatesim``)
   * - Scan flush
     - 1,930 shift cycles at 40 ns in shift mode through all eight chains (1,673 or 1,674 flops in the
       core chains, 152 in the fabric chain)
     - every chain returns the 256 bits shifted in (``make check-scan-flush``)


Views
=====

``make views`` writes the hand-off views to ``build/quail_lsc/views/`` from the final database, and
``make gds`` streams the GDS to ``build/quail_lsc/final/quail_lsc.gds``. Run 118 made all of them from
one final database, the one that its sign-off checked. The table gives the cell Liberty and the
parasitics that each view was written with.

.. list-table:: Views
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Contents
     - Cell Liberty and parasitics
   * - ``quail_lsc.gds``
     - layout, with fill, streamed by KLayout
     - none
   * - ``quail_lsc.lef``
     - abstract: pins, the twelve TopMetal1 supply taps as VDD and VSS pins, and obstructions of
       Metal1 to TopMetal1 over the whole die
     - none
   * - ``quail_lsc.v``
     - final netlist, fill cells left out
     - none
   * - ``quail_lsc.spef``
     - parasitics of the final layout, extracted by OpenROAD with the kit's extraction rules
     - nominal RC, the only corner that the kit's rules give
   * - ``quail_lsc_slow.spef``, ``quail_lsc_typical.spef``, ``quail_lsc_fast.spef``
     - copies of ``quail_lsc.spef`` with every capacitance scaled by 1.12, 1.0 and 0.88, and the
       resistance as extracted
     - maximum RC, nominal RC and minimum RC
   * - ``quail_lsc_slow.lib``
     - timing model at 1.08 V and 125 C
     - the kit's cell Liberty, revision 0.1.4, on ``quail_lsc_slow.spef`` (maximum RC)
   * - ``quail_lsc_typical.lib``
     - timing model at 1.2 V and 25 C
     - the kit's cell Liberty, revision 0.1.4, on ``quail_lsc_typical.spef`` (nominal RC)
   * - ``quail_lsc_fast.lib``
     - timing model at 1.32 V and -40 C, with the SRAM models at their fast corner of 1.32 V and
       -55 C
     - the kit's cell Liberty, revision 0.1.4, on ``quail_lsc_fast.spef`` (minimum RC)
   * - ``quail_lsc_func.sdc``, ``quail_lsc_shift.sdc``, ``quail_lsc_mbist.sdc``
     - constraints per mode
     - written on the nominal SPEF with the kit's typical cell Liberty (revision 0.1.4), which the
       constraints do not depend on

Each timing model is written in a session that loads only its own corner, the kit's SRAM Liberty at
that corner included, and declares VDD and VSS as supply pins. The models are written with no driving
cell on the inputs, so the drivers that your own timing sets apply.

Sign-off extracts its own parasitics from the final layout with the same nominal rules and reads
them at the same scalings, the slow corner at maximum RC, typical at nominal RC and the fast corner
at minimum RC. Its timing figures use those, with the flow platform's copy of the cell Liberty
(revision 0.1.3) and its own copy of the 256x48 macro's Liberty. The flow, and with it the timing
models, reads the kit's cell Liberty (revision 0.1.4), which reads slower. On run 118's layout and
sign-off's slow parasitics, the block's worst setup slack in func mode is 0.196 ns with revision
0.1.3 and -0.002 ns on one endpoint with revision 0.1.4 (``doc/port_timing.rst``). Time the block at
the top with the kit's views.

The ECO stage's own timing of the final routes, on the kit's cell Liberty and its own extraction at
maximum RC, ended at -0.002 ns of setup slack at the slow corner, where sign-off read +0.196 ns on
the same layout. The extractions agree. Timed with sign-off's cell Liberty, sign-off's parasitics,
the ECO's maximum-RC copy and this view's ``quail_lsc_slow.spef`` all give +0.1955 ns
(``make compare-parasitics``, run 118), so the 0.198 ns between the two figures comes from the cell
Liberty revisions alone.

``make check-views`` reads every view back once and compares it with the final database and GDS.

.. list-table:: Views read back (run 118, ``make check-views``)
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Compared with the final database or GDS
     - Result
   * - LEF abstract
     - size and class; 411 signal pins by name, direction, layer, side and rectangle within 5 nm;
       the six VDD and six VSS taps; obstructions per layer
     - equal: 2671.20 by 1689.66 um, 145 pins west and 145 east on Metal5, 121 south on Metal4,
       taps at the x ranges above; Metal1 to TopMetal1 obstructed over the whole die, nothing above
   * - netlist
     - cells without fill, ports, linked with the kit's slow cell Liberty (revision 0.1.4) and the
       SRAMs' Liberty
     - 106,287 cells and 411 ports, equal
   * - SPEF
     - ``quail_lsc.spef`` read on the netlist
     - 105,804 nets in the SPEF; the 1,045 drivers left out drive no load
   * - SDC per mode
     - read on the netlist and ``quail_lsc.spef`` (nominal RC) with the kit's slow views, cell
       Liberty revision 0.1.4
     - every object found; clocks of 7.25 and 10 ns (func, mbist) and 40 ns (shift); worst setup
       slack 0.243 ns in func and mbist, 3.220 ns in shift
   * - timing models
     - cell, signal pins against the LEF, supply pins, clock-to-output tables
     - 411 signal pins equal, VDD and VSS as supply pins; fast below slow in all 2,744 entries
   * - GDS
     - top cell, bounding box, macros and cells
     - ``quail_lsc``, the die, 16 macros, 291,514 kit cells as in the database with fill

It does not read the corner copies of the SPEF, and it does not compare the netlist net by net, the
SPEF's values, the SDC against ``constraints/``, hold slack, the timing models' checks, capacitances
and power, or the abstract's antenna data. It makes none of sign-off's layout checks.


Claim order level
=================

The claim_order level is the netlist that ships. It is laid out by its own run of the flow on the
patched RTL, ``make claim-order-final claim-order-views``, into ``build/claim_order/``, and every
figure in this section comes from run 217 (the patches of commit 547b851) unless another run is
named. Its sign-off ended::

   SIGNOFF PASS quail_lsc_claim_order: 30 passed; not applicable: rebuilt, levels, faults, record

Run 218, release 1.2's ``make signoff`` from a clean checkout of commit 00184b9, built the level to a
final database equal byte for byte to run 217's, with the same netlist, LEF abstract and timing
models, and its sign-off gave the same figures. ``signoff run --release`` on it ended::

   SIGNOFF PASS quail_lsc_claim_order: 31 passed; not applicable: rebuilt, levels, faults

Its sign-off holds the ports, the pin shapes, the pin order and the outline to release 1.1's final
database, and run 217 found none of them changed. Placing the block, the tap positions, the pins
table, the clocks' periods and uncertainties, the resets, the modes and the view files above
therefore hold for the level as they stand. Its clock arrivals and port slack are its own, below.
The views lie in ``build/claim_order/views/``, and ``make checks LEVEL=claim_order`` read them back
as above: 107,307 cells and 411 ports in the netlist, the die's area in every timing model. The
tables below replace run 118's for the level.

.. list-table:: Taps and TopVia2 cuts, claim_order level (run 217)
   :header-rows: 1
   :widths: 8 10 22 14 14 16 16

   * - Rail
     - Edge
     - Pin x range (um)
     - Current
     - At 1.25 times
     - Cuts at 10 mA
     - Cuts at 6 mA
   * - VDD
     - south
     - 427.20 to 443.20
     - 21.9 mA
     - 27.3 mA
     - 3
     - 5
   * - VDD
     - north
     - 427.20 to 443.20
     - 28.6 mA
     - 35.7 mA
     - 4
     - 6
   * - VDD
     - south
     - 1317.60 to 1333.60
     - 19.6 mA
     - 24.5 mA
     - 3
     - 5
   * - VDD
     - north
     - 1317.60 to 1333.60
     - 17.4 mA
     - 21.7 mA
     - 3
     - 4
   * - VDD
     - south
     - 2208.00 to 2224.00
     - 25.2 mA
     - 31.4 mA
     - 4
     - 6
   * - VDD
     - north
     - 2208.00 to 2224.00
     - 31.3 mA
     - 39.1 mA
     - 4
     - 7
   * - VSS
     - south
     - 447.20 to 463.20
     - 27.9 mA
     - 34.9 mA
     - 4
     - 6
   * - VSS
     - north
     - 447.20 to 463.20
     - 24.5 mA
     - 30.6 mA
     - 4
     - 6
   * - VSS
     - south
     - 1337.60 to 1353.60
     - 18.0 mA
     - 22.5 mA
     - 3
     - 4
   * - VSS
     - north
     - 1337.60 to 1353.60
     - 19.7 mA
     - 24.6 mA
     - 3
     - 5
   * - VSS
     - south
     - 2228.00 to 2244.00
     - 29.4 mA
     - 36.7 mA
     - 4
     - 7
   * - VSS
     - north
     - 2228.00 to 2244.00
     - 24.4 mA
     - 30.5 mA
     - 4
     - 6

The heaviest tap carries 39.1 mA at 1.25 times, so a TopMetal2 strap over it at 60% of its limit
(9.6 mA/um) must again be at least 4.1 um wide. The heaviest edge of one rail, VDD north with 96.5 mA
at 1.25 times, needs a strap of at least 10.1 um. ``make power-maps LEVEL=claim_order RUN=217``
writes these tables in full to ``doc/claim_order/power_tables.rst``, and the level's supply maps to
``doc/claim_order/``.

.. list-table:: Static drop per rail and phase, claim_order level (run 217)
   :header-rows: 1

   * - Phase
     - Power
     - VDD drop
     - VSS drop
     - At 1.25 times, worst rail
   * - load (sign-off's window)
     - 172.6 mW
     - 6.21 mV, 0.52%
     - 6.50 mV, 0.54%
     - 8.1 mV, 0.68%
   * - multiply and load
     - 149.3 mW
     - 6.02 mV, 0.50%
     - 6.34 mV, 0.53%
     - 7.9 mV, 0.66%

The multiply-and-load row comes from ``make power-multiply LEVEL=claim_order`` on run 217's layout,
sign-off's power and IR checks over the same window as release 1.1's (646.9 to 670.2 us of the peak
workload's run), both of which passed.

``doc/claim_order/port_timing.rst`` (``make port-timing LEVEL=claim_order RUN=217``) gives the
level's port timing in the form of the Pins section, the mean clock arrival at the port registers
among it (clk_core 1.647 / 1.080 / 0.750 ns, clk_fabric 0.621 / 0.383 / 0.243 ns at the slow, typical
and fast corners). Every interface has positive setup and hold
slack at every corner. The worst interface setup slack at the slow corner is 1.135 ns (events), and
the worst hold slack 0.083 ns (feed-through in, fast corner). The block's worst setup slack at the
slow corner is 0.129 ns on the flow platform's cell Liberty (revision 0.1.3), which sign-off reads,
and 0.006 ns on the kit's revision 0.1.4, which the level's timing models read.


Listed misses
=============

Sign-off's report of run 118 holds no failed and no open check. One target of the specification
is still missed. It stands in ``signoff/pending`` as an item of the project's own, which sign-off
does not judge, with its figure and cause.

.. list-table:: Listed misses (run 118)
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Figure
     - Cause
   * - Divide compare bound
     - a divide is compared 21 cycles after its leading issue, not within 13, and a stream with
       eight divides in 18 instructions commits 692 checked instructions per kcycle, not 1000
     - a single-pass divider's worst stage was 11.43 ns against 7.04 ns (run 002a), so divide
       runs in two passes

No other check misses. LVS, DRC, antennas, routing, setup and hold in every mode and corner, slew,
capacitance and fanout, power and the static drop, every clock check and every function check, the
bench on the final netlist among them, pass in run 118. Setup has 0.196 ns of slack at the slow
corner and hold 0.031 ns at the fast corner. Current density, the scan flush, the clock trunk rule,
the routed floorplan check and the views read-back, among the project's own checks, pass too. Every
port has positive slack against its budget at every corner.


Antennas
========

Run 220's layouts carry an ``sg13g2_antennanp`` beside each macro input, just outside the macro's
10 um halo, and beside each gate that a macro output drives: 8,219 such diodes at release 1.1's level
and 8,619 at the claim_order level (run 219), besides the 336 and 327 that ``repair_antennas``
placed. Run 220's antenna ECO added 20 diodes (``antenna_diode_*``) and one buffer at a macro input
(``antenna_input_0``) at release 1.1's level, and 19 diodes at the claim_order level, for the pins
that the kit's rule read at 95% of its limit or above. They are cells of the netlist view and of the
GDS like any other. Sign-off's antenna item, ``check_antennas`` on the routed wires, passed at both
levels.

``make check-antenna-strict`` reads each level's final GDS by the kit's antenna rule with a driver's
or diode's diffusion counted only from the metal that joins it to the gate, and with the macros'
inner metal and gates seen. On run 220's layouts:

- claim_order level, the netlist that ships: no net at or over a limit.
- release 1.1's level: no net at or over a limit. Run 219's three nets at 201 (the gates inside
  ``data_xbar.bank[1].memory.macro`` on one of its inputs, which the antenna ECO read as
  ``A_BIST_ADDR[4]`` at 200.9, the only macro input at 95% of the limit or above in its first
  read; the input of
  ``pipe[1].pipeline.regfile.rs1_data_bank.bist_rdata_a[9]`` and the buffer ``wire23098`` of the
  port ``ft_in_data[57]``) were repaired by the antenna ECO: a buffer at the macro's pin and a
  diode beside each of the two gates.

Run 220's sign-off passed at both levels (``SIGNOFF PASS quail_lsc_claim_order: 30 passed`` and
``SIGNOFF PASS quail_lsc: 29 passed``); the README gives the figures.

The GDS of the block alone has no driver for a net that comes in at a port: such a net reads as
unprotected on every layer, and the antenna ECO gave the port buffers whose gates read at 95% of the
limit a diode (``ft_in_data[57]`` and ``ft_in_data[58]`` among them). Inside the chip, the driver of
an input counts from the layer on which the chip's route meets the block's pin.
