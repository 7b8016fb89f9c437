# Quail-LSC outline

# Core and die, fixed at RTL freeze (core of run 007)
# The floorplan builds this core, and the floorplan check holds the die and core to both figures.
set outline_core {2630.88 1644.30}
set outline_die {2671.20 1689.66}
