# Quail-LSC outline

# Core and die of run 007, to be frozen at RTL freeze
# The floorplan builds this core, and the floorplan check holds the die and core to both figures.
set outline_core {2630.88 1644.30}
set outline_die {2671.20 1689.66}
