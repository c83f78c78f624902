include = ["signoff/rinjani_pke_eco4.limits.toml", "signoff/rinjani_pke_common.toml"]
design = "designs/rinjani_pke_eco4.json"

# A rebuild in another folder is judged with -D build=FOLDER.
[vars]
build = "build/flow/rinjani_pke_eco4"

[files]
synth = "$build/synth/synth.v"
def = "$build/eco/final.def"
gds = "$build/gds/rinjani_pke.gds"

# RELEASED VIEWS
# The abstract and pin order are release 1.0's, and views_1.5/ holds a copy of
# them with the block's other views.
[[rebuilt]]
committed = "views/rinjani_pke.lef"
built = "$build/views/rinjani_pke.lef"

[[rebuilt]]
committed = "views/rinjani_pke.pins"
built = "$build/views/rinjani_pke.pins"

[[rebuilt]]
committed = "views_1.5/rinjani_pke.lef"
built = "$build/views/rinjani_pke.lef"

[[rebuilt]]
committed = "views_1.5/rinjani_pke.pins"
built = "$build/views/rinjani_pke.pins"

[[rebuilt]]
committed = "views_1.5/rinjani_pke_ss.lib"
built = "$build/views/rinjani_pke_ss.lib"

[[rebuilt]]
committed = "views_1.5/rinjani_pke_tt.lib"
built = "$build/views/rinjani_pke_tt.lib"

[[rebuilt]]
committed = "views_1.5/rinjani_pke_ff.lib"
built = "$build/views/rinjani_pke_ff.lib"

[[rebuilt]]
committed = "views_1.5/rinjani_pke_spares.csv"
built = "$build/views/rinjani_pke_spares.csv"

[[rebuilt]]
committed = "views_1.5/rinjani_pke_func.sdc"
built = "$build/views/rinjani_pke_func.sdc"

[[rebuilt]]
committed = "views_1.5/rinjani_pke_shift.sdc"
built = "$build/views/rinjani_pke_shift.sdc"
