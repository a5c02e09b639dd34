# Revision whose final database is the floorplan database of the base revision,
# so that the rtl check reads the synthesized netlist (make rtl-synth).

[vars]
design = "design.json"
