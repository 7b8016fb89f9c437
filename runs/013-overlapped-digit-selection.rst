Overlapped digit selection at placement
=======================================

The RTL of commit 97e9621 takes three changes beside run 012's flow settings: the divider's
operation and signs registered in OP, the second digit of every two-digit stage selected for each
possible first digit beside the first selection, and the two-cycle CSR read with the bounded AHB
wait. ``make place`` on 8 threads, build of its own.

The divider alone at the slow corner (Yosys and ABC with a 6.5 ns target, OpenSTA, ideal clock, no
wires), arrival in ns with the cells on the path:

============================= ================ ================
stage                         before, 8dde0c4  after
============================= ================ ================
EX second pass to MA          5.895 (36)       3.843 (23)
MA to MD                      6.474 (36)       4.253 (26)
MD to LA                      5.375 (31)       4.159 (23)
LA to cycle 4                 5.920 (33)       4.641 (23)
cycle 4 to cycle 5            6.381 (34)       4.411 (21)
cycle 5 to cycle 6            6.119 (32)       5.429 (26)
cycle 6 to cycle 7 (add)      6.285 (36)       6.435 (36)
cells, area                   10,028, 146,599  13,034, 174,604
============================= ================ ================

Synthesis of the whole block gave 71,756 cells and 1,104,771 um2, which fills the fixed core to
52.9% at the floorplan. The floorplan check's ceiling was 52%, and the specification now allows
54% (Outline).

Placement::

   timing: setup WNS -0.315 ns, TNS -0.904 ns, hold WNS -0.448 ns

Only six endpoints fail, all of them the register files' ``A_MEN`` (``rs2_data_bank`` -0.315 ns,
``rs1_data_bank`` -0.233 ns, the check banks -0.024 ns). Every divider stage has positive slack,
the least 0.014 ns at the MA stage's inputs. Global placement's routability estimate reported a
weighted congestion of 1.257 and grew the cells' area by 7.95%. The register file's write port was
the next change.
