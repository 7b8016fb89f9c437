First full-size placement
=========================

The first run of the whole flow through detailed placement on the full RTL, with the
pipelines, crossbar and dividers in place. The RTL was the working tree of the day
before the divider's rework (four radix-4 digits per stage). Yosys mapped every adder
with its default carry chain.

Result
------

::

   70313 1.04E+06 cells
   floorplan: cells 1036246 um2, macros 1181948 um2, core 2613.12 x 1632.96 um, utilization 52.0%
   [INFO GPL-1005] Routability final weighted congestion: 1.2728
   timing: setup WNS -9.459 ns, TNS -8319.376 ns, hold WNS -0.553 ns

2008 endpoints failed setup. The worst path starts at ``ex_control[2]``, runs through
about forty alternating ``nand2``/``nor2`` cells between 0.5 and 5.0 ns (a ripple carry),
and ends in ``divider.residual_ma`` at 16.1 ns. The worst endpoints by register:

====================================== ======= =========
register                               worst   endpoints
====================================== ======= =========
``divider.residual_ma``                -9.459  212
``divide_result``                      -8.568  64
``divider.residual_la``                -7.903  240
``divider.residual_md``                -7.430  200
``md_result``                          -6.057  64
``slot_acc`` (multiply accumulator)    -6.048  608
``ma_fields_equal``                    -4.341  2
====================================== ======= =========

Grid
----

The grid script reached this form in two failed attempts, seen on the top level with its
16 macros while the units were still landing. With Metal5 straps centred on rails, pdngen
stopped::

   [WARNING PDN-0178] Remaining channel (167.5200, 169.8800) - (396.9600, 189.2200) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

A strap over a rail blocks that rail's via stacks to TopMetal1 along its whole length, and
connecting Metal1 to Metal5 where they overlap gave a via array 229 um long on Metal2 to
Metal4. The Metal5 straps now lie between two rails. With TopMetal1 pairs every 24th of the
die width, ``check_power_grid`` then found the ``VDDARRAY!`` pins of the data banks
unconnected (PSM-0069), because no VDD strap crossed them. Pairs every 48th of the width
cross both the ``VDD!`` and the ``VDDARRAY!`` pins of every turned macro.

Decision
--------

Synthesis maps carries to prefix trees (run 002). The divider needs fewer digits per
stage, which is for its owner.
