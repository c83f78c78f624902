include = ["signoff/rinjani_pke_base.toml"]

[[mode]]
name = "func"
sdc = ["constraints/rinjani_pke_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rinjani_pke_shift.sdc"]

# SRAM POWER
[power]
macro_mw.fakeram7_256x256 = 8.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 1.0
