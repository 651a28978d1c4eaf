# Caura-NWL: sign-off configuration of the block nwl

include = "signoff/nwl.limits.toml"
design  = "designs/nwl.json"

# Layout hand-over
[files]
synth = "build/synth/nwl.v"
def   = "build/place/10_place.def"

# Modes: functional first, then scan shift
[[mode]]
name = "func"
sdc  = ["constraints/nwl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nwl_shift.sdc"]

# Memories with the project's own simulation models
[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Supply mesh up to M9, where the block's supply pins are
[routing]
top_supply_layer = "M9"
