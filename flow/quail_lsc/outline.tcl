# Quail-LSC outline

# Core and die of run 007, to be frozen at RTL freeze
# The floorplan still sizes the core from the synthesized cells, so an outline that moves away
# from these figures fails the floorplan check until they are changed here.
set outline_core {2630.88 1644.30}
set outline_die {2671.20 1689.66}
