include = ["signoff/l1i_top.limits.toml", "signoff/l1i_top.common.toml"]
design = "designs/l1i_top_eco.json"

# The top's database as signed off, in the ECO's folder with the changed
# slice's GDS merged into its own (make eco-change-l1i_top). The slice is a
# black box in the top's synthesis, so the patched RTL gives the same netlist.
[files]
synth = "build/l1i_top/synth.v"
odb = "build/eco/l1i_top/final.odb"
gds = "build/eco/l1i_top/final.gds"

[[macro]]
name = "l1i_slice"
lef = "build/eco/l1i_slice/l1i_slice.lef"
gds = "build/eco/l1i_slice/final.gds"
lib = { slow = "build/eco/l1i_slice/l1i_slice_SS.lib", typical = "build/eco/l1i_slice/l1i_slice_TT.lib", fast = "build/eco/l1i_slice/l1i_slice_FF.lib" }
report = "build/signoff/l1i_slice_eco/report.json"

# The start is the DEF that the frozen final stage writes from the same
# database as final.odb. Sign-off stops on a start whose content equals the
# final layout, and the top's database is meant to stay exactly that.
[frozen]
start = "build/l1i_top/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the late change stays inside the slice, whose outline and pins the ECO keeps, so the top's database is timed again with the new slice views and not edited"

# The change adds nothing at the top
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
