Floorplan check on a damaged database
=====================================

``scripts/check_floorplan.tcl`` was run once on a database damaged on purpose, to see it
fail. The input was a global placement of run 001's floorplan with its chains stitched.
A short OpenROAD session turned pipeline 0's north code bank to ``MX``, so that its pins
face the die edge, moved ``ft_in_data[5]`` to the south edge on Metal4, and removed one
VDD tap pin. The check ran as in CI, with ``CHECK_DB`` pointing at the damaged copy.

::

   check: FAIL pipe\[0\].pipeline.fetch.bank\[0\].code_bank.macro flat MX at the south edge, pins face north
   check: FAIL pipe\[0\].pipeline.fetch.bank\[0\].code_bank.macro has no column of its pipeline beside it
   check: FAIL no placement row within 10 um of a macro (35 found)
   check: FAIL 411 signal pins on their sides and layers {ft_in_data[5] on south Metal4} {ft_out_data[5] not level with ft_in_data[5]}
   check: FAIL VDD has 5 tap pins (6)
   check: FAIL taps at x = 5/6 W on the north edge: VSS 2218.00 to 2224.00
   Error: check_floorplan.tcl, 397 check: 6 targets missed

It exited with status 1. Each damage shows, and the orientation change also moved the
bank's outline, which the channel and keep-out checks caught. The first attempt stopped
with a Tcl error on the bank that had no column beside it, and matched no ``scan_out``
port, because ``lsearch`` took the port's brackets for a character class. Both were fixed
before this run, and on the undamaged database every chain reached its port.
