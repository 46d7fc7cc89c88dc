# A metal-only trial on the base with spares (eco/spare_trial.tcl): its frozen check alone shows how cells are
# matched against the base and what names used spares may take
include = ["signoff/lde_common.toml"]
name = "lde-spare-trial"
design = "design.json"

[files]
synth = "build/lde/synth.v"
def = "build/spare_trial/trial.def"
gds = "build/lde/final.gds"

[decks]
extra_rules = false

[frozen]
start = "build/lde/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
