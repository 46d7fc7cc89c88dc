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

# the ECO starts from the base's final database, whose clock tree, pins and outline stay as they are
[frozen]
start = "build/lde/final.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
reason = "the fast-attack ECO adds logic on the signed-off base layout"

# cells added or moved by the ECO; removed and resized cells are recorded beside them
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
