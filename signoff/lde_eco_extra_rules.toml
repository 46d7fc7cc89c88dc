include = ["signoff/lde_common.toml"]
name = "lde-eco-extra"
design = "$eco/src/design.json"

[vars]
eco = "build/eco"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

[decks]
extra_rules = true
