include = "signoff/tiny.limits.toml"
design = "design.json"

[vars]
build = "build/words"

[files]
synth = "$build/synth/tiny.v"
def = "$build/final/tiny.def"
gds = "$build/final/tiny.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/tiny.sdc"]
