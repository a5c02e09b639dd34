# base revision

[vars]
design = "design.json"
