include = ["signoff/lde_common.toml"]
design = "design.json"

[files]
synth = "build/lde/synth.v"
def = "build/lde/final.def"
gds = "build/lde/final.gds"

# the extra rules take over an hour on one core at this size, and a release over 10,000 cells leaves them out too;
# they are run on their own by signoff/lde_extra_rules.toml
[decks]
extra_rules = false

# the hand-off views committed with the release (make views, make eco-views), against those built from this layout
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/lde/views/lde*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/lde/views/lde*.lib"

[[rebuilt]]
committed = "views/base/*.sdc"
built = "build/lde/views/lde*.sdc"
