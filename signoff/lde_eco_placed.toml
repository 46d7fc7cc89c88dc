# the fallback of the fast-attack revision: the placement ECO of release 1.0 (new cells placed and routed on the
# base's routed database), built with make eco-gds ECO_METAL=0 ECO_BUILD=build/eco_placed
include = ["signoff/lde_common.toml"]
name = "lde-eco-placed"
design = "$eco/src/design.json"

[vars]
eco = "build/eco_placed"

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
# the 37 registers that the ECO adds each take the place, clock leaf and scan link of a spare flop of their branch,
# which they replace, so each spare flop taken leaves the tree and its register joins it
except = ["u_regfile.spare_flop_*", "u_shadow.spare_flop_*", "u_map.spare_flop_*", "u_map.u_filter.spare_flop_*",
  "u_regfile.fast_threshold*", "u_shadow.cfg[790]*", "u_shadow.cfg[791]*", "u_shadow.cfg[792]*", "u_shadow.cfg[793]*", "u_shadow.cfg[794]*", "u_shadow.cfg[795]*", "u_shadow.cfg[796]*", "u_shadow.cfg[797]*", "u_shadow.cfg[798]*", "u_shadow.cfg[799]*", "u_shadow.cfg[800]*", "u_shadow.cfg[801]*",
  "u_map.pass_fast_threshold*", "u_map.u_filter.f9_fast*"]
reason = "the fast-attack ECO adds a threshold register, its shadow, its pass copy and the filter's flag, each in the place and on the clock leaf of a spare flop of its branch, which it removes"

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
