include = ["signoff/rinjani_pke_eco3.limits.toml", "signoff/rinjani_pke_common.toml"]
design = "designs/rinjani_pke_eco3.json"

# A rebuild in another folder is judged with -D build=FOLDER.
[vars]
build = "build/flow/rinjani_pke_eco3"

# The final netlist is proved against the twice-patched RTL as synthesized
# again with the release's own script.
[files]
synth = "build/flow/rinjani_pke_eco3/synth/synth.v"
def = "$build/eco/final.def"
gds = "$build/gds/rinjani_pke.gds"

# RELEASE 1.2 START
# The change is made on the routed release 1.2 block, whose DEF the stage
# holds to the release run's checksum. Only connections change: every cell,
# fill included, keeps its master, place and orientation, and the clock tree
# keeps its cells, places and sinks (the used spare flop was already on its
# leaf).
[frozen]
start = "build/flow/rinjani_pke_eco2/eco/final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

# ECO TARGETS
# No cell added, removed, moved or resized, and no more nets routed again
# than the specification's count for the planned edit (specification,
# "Release 1.3: the line tag after a core reset").
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

# RELEASED VIEWS
# The abstract and pin order are release 1.0's. The Liberty views and the
# spare list are release 1.3's own, which make eco3-release-views takes from
# make eco3-views: against release 1.2's, no arc moves by more than 0.1 ps,
# but the typical view lost a table template.
[[rebuilt]]
committed = "views/rinjani_pke.lef"
built = "$build/views/rinjani_pke.lef"

[[rebuilt]]
committed = "views/rinjani_pke.pins"
built = "$build/views/rinjani_pke.pins"

[[rebuilt]]
committed = "views_1.3/rinjani_pke_ss.lib"
built = "$build/views/rinjani_pke_ss.lib"

[[rebuilt]]
committed = "views_1.3/rinjani_pke_tt.lib"
built = "$build/views/rinjani_pke_tt.lib"

[[rebuilt]]
committed = "views_1.3/rinjani_pke_ff.lib"
built = "$build/views/rinjani_pke_ff.lib"

[[rebuilt]]
committed = "views_1.3/rinjani_pke_spares.csv"
built = "$build/views/rinjani_pke_spares.csv"
