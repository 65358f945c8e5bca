include = ["signoff/l1i_top.limits.toml", "signoff/l1i_top.common.toml"]
design = "designs/l1i_top.json"

[files]
synth = "build/l1i_top/synth.v"
odb = "build/l1i_top/final.odb"
gds = "build/l1i_top/final.gds"

[[macro]]
name = "l1i_slice"
lef = "build/l1i_slice/l1i_slice.lef"
gds = "build/l1i_slice/final.gds"
lib = { slow = "build/l1i_slice/l1i_slice_SS.lib", typical = "build/l1i_slice/l1i_slice_TT.lib", fast = "build/l1i_slice/l1i_slice_FF.lib" }
