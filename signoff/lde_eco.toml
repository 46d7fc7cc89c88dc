# the fast-attack revision, made in metal alone on the base's spare cells (make eco-gds)
include = ["signoff/lde_common.toml"]
name = "lde-eco"
design = "$eco/src/design.json"

[vars]
eco = "build/eco"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

[decks]
extra_rules = false

# the ECO starts from the base's final database: every base layer, the clock tree, pins and outline stay as they
# are, since the new registers are spare flops that the base already clocks and scans
[frozen]
start = "build/lde/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]

# cells added or moved by the ECO, against the specification's 300; removed and resized cells and the nets
# routed again are recorded beside them
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# the hand-off views committed with the release (make views, make eco-views), against those built from this layout
[[rebuilt]]
committed = "views/fast_attack/*.lef"
built = "$eco/views/lde*.lef"

[[rebuilt]]
committed = "views/fast_attack/*.lib"
built = "$eco/views/lde*.lib"

[[rebuilt]]
committed = "views/fast_attack/*.sdc"
built = "$eco/views/lde*.sdc"
