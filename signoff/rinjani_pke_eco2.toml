include = ["signoff/rinjani_pke_eco2.limits.toml", "signoff/rinjani_pke_common.toml"]
design = "designs/rinjani_pke_eco1.json"

# A rebuild in another folder is judged with -D build=FOLDER.
[vars]
build = "build/flow/rinjani_pke_eco2"

[files]
synth = "build/flow/rinjani_pke_eco1/synth/synth.v"
def = "$build/eco/final.def"
gds = "$build/gds/rinjani_pke.gds"

# RELEASE 1.1 START
# The spares go into the routed release 1.1 block, whose DEF the stage holds
# to the release run's checksum.
[frozen]
start = "build/flow/rinjani_pke_eco1/eco/final.def"
keep = ["netlist", "placement", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare cells and their tie nets are new; they connect to the released netlist only through the spare flops' clock pins"

# ECO TARGETS
# Exactly the planned 88 modules of 16 spares, and no released cell moved or
# resized (specification, "Release 1.2: spare cells").
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
min = 1408
max = 1408

# The 88 tie nets and the 69 leaves that gained a spare flop, which the
# stage lists in eco2_ties.txt and eco2_leaves.txt. No other net is routed.
[[goal]]
figure = "nets_rerouted"
max = 157

# RELEASED VIEWS
# The abstract and pin order are release 1.0's. The Liberty views and the
# spare list are release 1.2's own, which make eco2-release-views takes from
# make eco2-views.
[[rebuilt]]
committed = "views/rinjani_pke.lef"
built = "$build/views/rinjani_pke.lef"

[[rebuilt]]
committed = "views/rinjani_pke.pins"
built = "$build/views/rinjani_pke.pins"

[[rebuilt]]
committed = "views_1.2/rinjani_pke_ss.lib"
built = "$build/views/rinjani_pke_ss.lib"

[[rebuilt]]
committed = "views_1.2/rinjani_pke_tt.lib"
built = "$build/views/rinjani_pke_tt.lib"

[[rebuilt]]
committed = "views_1.2/rinjani_pke_ff.lib"
built = "$build/views/rinjani_pke_ff.lib"

[[rebuilt]]
committed = "views_1.2/rinjani_pke_spares.csv"
built = "$build/views/rinjani_pke_spares.csv"
