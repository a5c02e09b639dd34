# eco1 revision: update yield, on the routed base
# The design file is eco/eco1.json, with the patched RTL that make revision
# writes to build/eco1/rtl.

# ECO stage: frozen layout
# The start is the final base layout as the ECO stage copies it. Placement,
# the clock tree, the pins and the outline stay, and so do the power straps
# above the signal layers. The new cells are those that make REV=eco1
# eco-final lists in build/eco1/eco/new_cells.txt.
[frozen]
start = "build/eco1/start/teulon_urpf.odb"
keep = ["placement", "clock_tree", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = []
reason = "cells added by the functional ECO, each placed in a gap of the locked layout"

[vars]
design = "eco/eco1.json"
