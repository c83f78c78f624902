include = ["signoff/rinjani_pke_eco1.limits.toml", "signoff/rinjani_pke_common.toml"]
design = "designs/rinjani_pke_eco1.json"

[files]
synth = "build/flow/rinjani_pke_eco1/synth/synth.v"
def = "build/flow/rinjani_pke_eco1/eco/final.def"
gds = "build/flow/rinjani_pke_eco1/gds/rinjani_pke.gds"

# RELEASE 1.0 START
# The ECO works on the routed release 1.0 block, which the locked RTL, flow
# scripts and design description rebuild.
[frozen]
start = "build/flow/rinjani_pke/route/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
except = ["_099122_"]
reason = "the released gate that gave bit 127 from the distance flag alone; its one load moved to the new cone, and the stage removes cells left without load"

# ECO TARGETS
# No start cell moves. The patch's synthesized logic is 166 cells, 152 in the
# cones and 14 registers, which drive 166 new nets. Repair may add at most one
# buffer for each of them (specification, "Release 1.1: full-scale pixel
# flag").
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 332

# RELEASED VIEWS
# The abstract and pin order are release 1.0's, which the chip keeps. The
# Liberty views are release 1.1's own, which make eco1-release-views takes
# from make eco1-views.
[[rebuilt]]
committed = "views/rinjani_pke.lef"
built = "build/flow/rinjani_pke_eco1/views/rinjani_pke.lef"

[[rebuilt]]
committed = "views/rinjani_pke.pins"
built = "build/flow/rinjani_pke_eco1/views/rinjani_pke.pins"

[[rebuilt]]
committed = "views_1.1/rinjani_pke_ss.lib"
built = "build/flow/rinjani_pke_eco1/views/rinjani_pke_ss.lib"

[[rebuilt]]
committed = "views_1.1/rinjani_pke_tt.lib"
built = "build/flow/rinjani_pke_eco1/views/rinjani_pke_tt.lib"

[[rebuilt]]
committed = "views_1.1/rinjani_pke_ff.lib"
built = "build/flow/rinjani_pke_eco1/views/rinjani_pke_ff.lib"
