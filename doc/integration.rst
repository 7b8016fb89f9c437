==============================
Quail-LSC integration notes
==============================

Quail-LSC is delivered as one flat hard block, ``quail_lsc``, in IHP SG13G2. It holds two lockstep
RV32IM pipelines, 16 SRAM macros, a 32-bit AHB-Lite slave on the fabric clock and a 144-bit
feed-through stream on the core clock.

The block is not signed off. The figures below come from run 107, the last whole sign-off run, and
each names it. They will be replaced by those of the closure run. What run 107 still misses is listed
at the end.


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

The LEF abstract blocks Metal1 to TopMetal1 over the whole die. Do not route over the block below
TopMetal2. TopMetal2 holds no shape of the block and belongs to the chip.


Supply
======

Each rail enters at six TopMetal1 taps, three on the north edge and three on the south edge, at W/6,
W/2 and 5W/6 of the die width W. VDD lies just west of each point and VSS just east of it. Each tap is
a TopMetal1 pin 16 um wide and 10 um deep at the end of a block strap. Sign-off feeds the IR analysis
at these twelve pins and nowhere else, so the chip must bring both rails to every one of them.

Inside the block, TopMetal1 straps 16 um wide run north-south over the whole height in VDD and VSS
pairs, 4 um apart, one pair every 55.65 um (W/48). Metal5 straps run east-west and Metal1 followpins
run on every row.

The table gives the current per tap in run 107, at the peak workload's load phase (191.7 mW at the
typical corner, 159.8 mA per rail), and the TopVia2 cuts that the chip's TopMetal2 strap needs over
each tap at 1.25 times that current. The technology LEF allows 10 mA a TopVia2 cut, and the
specification holds every via to 60% of that, 6 mA a cut.

.. list-table:: Taps and TopVia2 cuts (run 107)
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
     - 30.5 mA
     - 38.2 mA
     - 4
     - 7
   * - VDD
     - north
     - 427.20 to 443.20
     - 30.3 mA
     - 37.9 mA
     - 4
     - 7
   * - VDD
     - south
     - 1317.60 to 1333.60
     - 14.9 mA
     - 18.7 mA
     - 2
     - 4
   * - VDD
     - north
     - 1317.60 to 1333.60
     - 15.5 mA
     - 19.4 mA
     - 2
     - 4
   * - VDD
     - south
     - 2208.00 to 2224.00
     - 34.2 mA
     - 42.8 mA
     - 5
     - 8
   * - VDD
     - north
     - 2208.00 to 2224.00
     - 34.2 mA
     - 42.8 mA
     - 5
     - 8
   * - VSS
     - south
     - 447.20 to 463.20
     - 32.1 mA
     - 40.2 mA
     - 5
     - 7
   * - VSS
     - north
     - 447.20 to 463.20
     - 30.3 mA
     - 37.9 mA
     - 4
     - 7
   * - VSS
     - south
     - 1337.60 to 1353.60
     - 15.9 mA
     - 19.8 mA
     - 2
     - 4
   * - VSS
     - north
     - 1337.60 to 1353.60
     - 16.3 mA
     - 20.3 mA
     - 3
     - 4
   * - VSS
     - south
     - 2228.00 to 2244.00
     - 33.8 mA
     - 42.3 mA
     - 5
     - 8
   * - VSS
     - north
     - 2228.00 to 2244.00
     - 31.3 mA
     - 39.2 mA
     - 4
     - 7

South pins span y = 0 to 10 um and north pins y = 1679.66 to 1689.66 um. With the technology LEF's
TopVia2 width (0.9 um), spacing (1.06 um) and enclosure (0.5 um), a pin takes up to 8 by 5 cuts, so you
can place the 8 cuts of the heaviest tap within it. TopMetal2 runs east-west, and at 60% of its limit
(9.6 mA/um) a strap that carries one tap's 42.8 mA must be at least 4.5 um wide. A strap that carries
a whole edge of one rail, 97 to 102 mA at 1.25 times in run 107, must be at least 10.7 um wide.

The static drop may be 1.6% per rail at the workload's power, which is 2% at 1.25 times. This is the
whole of the block's share, and the drop on the chip's TopMetal2 comes on top of it. Run 107 drops
13.7 mV (1.14%) on VDD and 16.1 mV (1.34%) on VSS, 17.1 and 20.1 mV at 1.25 times against 24.0 mV.
The multiply-and-load phase of the workload draws 166.1 mW and drops 1.08% and 1.23%.

Run 112, the closure run with the clock gates and the edge bars, draws 168.7 mW in the load phase and
drops 6.7 mV (0.56%) on VDD and 7.4 mV (0.62%) on VSS, 8.4 and 9.3 mV at 1.25 times. Its heaviest tap
carries 38.5 mA at 1.25 times and needs 7 TopVia2 cuts at 6 mA a cut, and no grid item exceeds 60% of
the LEF's limit. ``doc/power_tables.rst`` holds its tables of drop, current per tap and cuts, and worst
grid item per layer. The tap table above and the text before this paragraph still give run 107.

The maps below show run 112 per rail (``make power-maps RUN=112``). The current-density maps give the
worst grid item in each 5 um square at 1.25 times the current as a share of 60% of the LEF's limit.
The drop maps give the worst cell supply pin in each square at 1.25 times the drop as a share of 2%.
Black squares are the taps. The colour bar under each map runs from 0 to 150%, with a black tick at
100%. Pale blue to green to yellow lies under the limit and red over it. Items over the limit are drawn
three pixels wide. The blank areas of the drop maps are the macros.

.. figure:: power_density_VDD.png

   VDD current density at 1.25 times (run 112)

.. figure:: power_density_VSS.png

   VSS current density at 1.25 times (run 112)

.. figure:: power_ir_VDD.png

   VDD static drop at 1.25 times against 2% (run 112)

.. figure:: power_ir_VSS.png

   VSS static drop at 1.25 times against 2% (run 112)


Pins
====

Every signal pin is 0.3 um wide and reaches 1.0 um into the die from its edge. The budgets are
outside delays for setup, counted from the mean clock arrival at the block's port registers, and hold
is checked with 0 ns outside. Sign-off drives every input with an ``sg13g2_buf_2`` and loads the
outputs as the table gives. The Quail-LSC interface
specification lists each port with its protocol. The positions are those of run 106's LEF abstract,
which run 107 shares.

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

The AHB outputs, ``fault`` and ``irq`` come straight from registers. In run 107 at the slow corner in
func mode, the worst path of the fabric clock runs from ``haddr[13]`` to ``hrdata`` with 0.224 ns of
slack, and the worst output has 1.383 ns. Sign-off's report lists the worst paths of each clock only,
so the feed-through inputs have no figure of their own there. The mean clock arrival at the port
registers, which the budgets start from, is given under Clocks.


Clocks and resets
=================

.. list-table:: Clocks (arrival at the port registers from run 107)
   :header-rows: 1
   :widths: 14 18 14 18 36

   * - Clock
     - func, mbist
     - shift
     - Uncertainty
     - Mean arrival, slow / typical / fast
   * - clk_core
     - 7.25 ns
     - 40 ns
     - 0.2175 ns setup, 50 ps hold
     - 1.711 / 1.108 / 0.760 ns
   * - clk_fabric
     - 10 ns
     - 40 ns
     - 0.3 ns setup, 50 ps hold
     - 0.672 / 0.415 / 0.262 ns

The two clocks are asynchronous in every mode, and the block holds its own crossing between them.
The skew between port registers of one clock stays under 0.073 ns (run 107).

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
hold the core domain and chain 7 the fabric domain. In run 106's final netlist the core chains hold
1,630 or 1,631 flip-flops and chain 7 holds 152, and all eight flush in simulation. In test mode the
reset synchronizers are bypassed and the clock gates are open. Memory contents are undefined after
scan. Sign-off times the shift mode only, so capture cycles with ``scan_en`` low are not timed as a
mode of their own.

Memory BIST runs over the AHB-Lite slave in func clocks. While no pair runs, write 1 to MBIST_CTRL
(0x2070), poll it until its done bit (bit 1) reads 1, and read its pass bit (bit 2) and the pass bit
per macro in MBIST_PASS (0x2074, bits 15:0). A run takes about 5,120 core cycles (37 us) and tests
every port of all 16 macros with March C-. It leaves every word zero, so you load the code again
afterwards. In run 107 memory BIST passes in simulation of the final netlist.


Views
=====

``make views`` writes the hand-off views to ``build/quail_lsc/views/`` from the final database, and
``make gds`` streams the GDS to ``build/quail_lsc/final/quail_lsc.gds``.

.. list-table:: Views
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``quail_lsc.gds``
     - layout, with fill, streamed by KLayout
   * - ``quail_lsc.lef``
     - abstract: pins and the obstructions of Metal1 to TopMetal1
   * - ``quail_lsc_slow.lib``, ``quail_lsc_typical.lib``, ``quail_lsc_fast.lib``
     - timing models at 1.08 V and 125 C, 1.2 V and 25 C, 1.32 V and -40 C
   * - ``quail_lsc.v``
     - final netlist, fill cells left out
   * - ``quail_lsc.spef``
     - parasitics extracted by OpenROAD
   * - ``quail_lsc_func.sdc``, ``quail_lsc_shift.sdc``, ``quail_lsc_mbist.sdc``
     - constraints per mode

The GDS that sign-off checked is run 107's. The views that exist now were made from a final database
of run 106, before its trunk nets were routed again in run 107, so they do not match that GDS. The
closure run makes all of them again from one database.


Listed misses
=============

The design is not signed off. Each miss below stands in the sign-off's open items with its figure.

.. list-table:: Misses (run 107 unless named)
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
   * - Setup in func and mbist
     - -3.054 ns at the slow corner with maximum RC, 1,542 of 24,844 endpoints, 1,147 ns in all
     - the MA request and grant loop of the routed RTL. The frozen RTL restructures it and routes
       to -1.113 ns on the flow's own extraction (run 108)
   * - Slew and capacitance
     - 50 pins over their slew limit (worst an SRAM ``A_DIN`` at 0.99 ns against 0.595 ns) and 63
       over their capacitance limit (377 fF against 300 fF) at the slow corner
     - the flow repairs slew and capacitance before detailed routing and not yet on the extracted
       layout
   * - DRC
     - 6 TV1.a, 18 TV1.b and one M5.b marker at x = 628 um beside pipeline 0's code banks
     - two TopVia1 arrays of the grid overlap off their common grid
   * - Current density
     - 89 grid items over 60% of the LEF limit at 1.25 times (Metal1 rails up to 126%, Metal5
       straps up to 151%)
     - the grid of run 107 has no edge bars. The floorplan adds them since run 105, and no routed
       run has them yet

Hold is met in every mode and corner (+0.013 ns at the worst), and LVS, the static drop and the
bench on the final netlist pass in run 107.
