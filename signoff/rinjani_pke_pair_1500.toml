include = "signoff/rinjani_pke_pair_1500.limits.toml"
name = "rinjani_pke_pair_1500-$release"
design = "$design"

# The specification plans each instance at about 80,000 cells, and the pair
# holds two.
cells = 160000

# GRADE BLOCK
# The 1.5 GHz block keeps release 1.0's LEF byte for byte, so the abstract is
# the committed one. Its Liberty, GDS and sign-off report are the grade's own,
# release 1.5's unless -D release, -D design, -D block_views, -D block_build
# and -D block_report name another.
[vars]
release = "1.5"
design = "designs/rinjani_pke_pair_1500_eco1.json"
block_views = "views_1500_1.5"
block_build = "build/flow/rinjani_pke_1500_eco1"
block_report = "build/signoff/rinjani_pke_1500_eco1/report.json"
pair_build = "build/flow/rinjani_pke_pair_1500"

[files]
synth = "$pair_build/synth/synth.v"
def = "$pair_build/route/final.def"
gds = "$pair_build/gds/rinjani_pke_pair.gds"

[[mode]]
name = "func"
sdc = ["constraints/rinjani_pke_pair_1500_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rinjani_pke_pair_shift.sdc"]

# HARDENED BLOCK
[[macro]]
name = "rinjani_pke"
lef = "views/rinjani_pke.lef"
gds = "$block_build/gds/rinjani_pke.gds"
lib = { slow = "$block_views/rinjani_pke_ss.lib", typical = "$block_views/rinjani_pke_tt.lib", fast = "$block_views/rinjani_pke_ff.lib" }
report = "$block_report"

# MEMORIES INSIDE THE BLOCK
# Their power is counted in the block's own run, at the grade's figures.
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# BOUNDARY CLOCKS
# The SDC times the ports against a virtual clock for each domain, whose
# latency is the mean clock arrival at the blocks' registers. Each is held to
# the limits of the clock that it stands for.
[[timing.clock]]
name = "core_boundary"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "fabric_boundary"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_boundary"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "fabric_boundary"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

# PORT BUDGETS NOT NAMED BY THE SPECIFICATION
# As for the block: the resets are timed as inputs of their own domains, and
# the scan ports in shift mode at a fifth of the 5 ns shift period.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
