include = ["signoff/rinjani_pke.limits.toml", "signoff/rinjani_pke_common.toml"]
design = "designs/rinjani_pke.json"

[files]
synth = "build/flow/rinjani_pke/synth/synth.v"
def = "build/flow/rinjani_pke/route/final.def"
gds = "build/flow/rinjani_pke/gds/rinjani_pke.gds"

# RELEASED VIEWS
# The pair and the chip read the block through these copies, which
# make release-views takes from make views.
[[rebuilt]]
committed = "views/rinjani_pke.lef"
built = "build/flow/rinjani_pke/views/rinjani_pke.lef"

[[rebuilt]]
committed = "views/rinjani_pke.pins"
built = "build/flow/rinjani_pke/views/rinjani_pke.pins"

[[rebuilt]]
committed = "views/rinjani_pke_ss.lib"
built = "build/flow/rinjani_pke/views/rinjani_pke_ss.lib"

[[rebuilt]]
committed = "views/rinjani_pke_tt.lib"
built = "build/flow/rinjani_pke/views/rinjani_pke_tt.lib"

[[rebuilt]]
committed = "views/rinjani_pke_ff.lib"
built = "build/flow/rinjani_pke/views/rinjani_pke_ff.lib"
