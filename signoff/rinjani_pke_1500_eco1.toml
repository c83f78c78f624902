include = ["signoff/rinjani_pke_1500_eco1.limits.toml", "signoff/rinjani_pke_base.toml"]
design = "designs/rinjani_pke_1500_eco1.json"

# A rebuild in another folder is judged with -D build=FOLDER.
[vars]
build = "build/flow/rinjani_pke_1500_eco1"

[files]
synth = "$build/synth/synth.v"
def = "$build/eco/final.def"
gds = "$build/gds/rinjani_pke.gds"

[[mode]]
name = "func"
sdc = ["constraints/rinjani_pke_1500_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rinjani_pke_1500_shift.sdc"]

# SRAM POWER
# The fixed figures of the 1.35 GHz block scaled with the clock by 1.5/1.35.
[power]
macro_mw.fakeram7_256x256 = 8.9
macro_mw.fakeram_256x128 = 3.3
macro_mw.fakeregfile_64x64 = 1.1

# RELEASED VIEWS
# The abstract is release 1.0's, and views_1500_1.5/ holds a copy of it with the
# grade's other views. The pin order keeps release 1.0's places and carries
# the grade's budgets.
[[rebuilt]]
committed = "views/rinjani_pke.lef"
built = "$build/views/rinjani_pke.lef"

[[rebuilt]]
committed = "views_1500_1.5/rinjani_pke.lef"
built = "$build/views/rinjani_pke.lef"

[[rebuilt]]
committed = "views_1500_1.5/rinjani_pke.pins"
built = "$build/views/rinjani_pke.pins"

[[rebuilt]]
committed = "views_1500_1.5/rinjani_pke_ss.lib"
built = "$build/views/rinjani_pke_ss.lib"

[[rebuilt]]
committed = "views_1500_1.5/rinjani_pke_tt.lib"
built = "$build/views/rinjani_pke_tt.lib"

[[rebuilt]]
committed = "views_1500_1.5/rinjani_pke_ff.lib"
built = "$build/views/rinjani_pke_ff.lib"

[[rebuilt]]
committed = "views_1500_1.5/rinjani_pke_spares.csv"
built = "$build/views/rinjani_pke_spares.csv"

[[rebuilt]]
committed = "views_1500_1.5/rinjani_pke_func.sdc"
built = "$build/views/rinjani_pke_func.sdc"

[[rebuilt]]
committed = "views_1500_1.5/rinjani_pke_shift.sdc"
built = "$build/views/rinjani_pke_shift.sdc"
