# eco2 revision: default-route telemetry, on eco1
# The design file is eco/eco2.json, with the patched RTL that make revision
# writes to build/eco2/rtl.

# ECO stage: frozen layout
# The start is the final eco1 layout as the ECO stage copies it. Placement,
# the clock tree, the pins and the outline stay, and so do the power straps
# above the signal layers. The changes of frozen cells are those that make
# REV=eco2 eco-final lists in build/eco2/eco/frozen_changes.txt: the start
# cells that the ECO removed (buffers and gates of rewired nets) and the new
# registers, which join existing clock leaves as new sinks. The new logic
# cells, listed in build/eco2/eco/new_cells.txt, change no frozen cell.
[frozen]
start = "build/eco2/start/teulon_urpf.odb"
keep = ["placement", "clock_tree", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = []
reason = "the functional ECO removes the start cells of rewired nets and adds registers on existing clock leaves; every other start cell keeps its place"

[vars]
design = "eco/eco2.json"
