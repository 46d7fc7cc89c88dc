include = ["signoff/lde_common.toml"]
name = "lde-extra"
design = "design.json"

[files]
synth = "build/lde/synth.v"
def = "build/lde/final.def"
gds = "build/lde/final.gds"

[decks]
extra_rules = true
