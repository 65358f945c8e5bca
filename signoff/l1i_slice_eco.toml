include = ["signoff/l1i_slice.limits.toml", "signoff/l1i_slice.common.toml"]
design = "designs/l1i_slice_eco.json"

# The slice after the late prefix's ECO (make eco-change-l1i_slice)
[files]
synth = "build/eco/l1i_slice/synth.v"
odb = "build/eco/l1i_slice/final.odb"
gds = "build/eco/l1i_slice/final.gds"

# The late prefix's detection reads bit 3 of window byte 13 (dec_window[107]),
# which the frozen slice leaves unread
[[allow]]
what = "unread_input"
names = ["dec_window[115]", "dec_window[123]", "dec_window[124]", "dec_window[125]", "dec_window[126]",
  "dec_window[127]"]
reason = "no output of the decoders depends on these bits of window bytes 14 and 15"

[frozen]
start = "build/l1i_slice/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the change is an ECO on the signed-off slice, and the top's database takes the slice's outline, pins and ports as they are"

# Size of the ECO. Synthesis of the patched RTL has 837 cells more than the
# frozen slice (9,258 to 10,095) and 90.4 um2 more cell area.

# The new cells, as many again for gates of existing cones that the patch
# rebuilds, and about 100 for repair (the timing ECO stage added 85 on
# slice-14-eco): 837 + 837 + 100, rounded up
[[goal]]
figure = "cells_added"
max = 1800

# Only the rebuilt gates go
[[goal]]
figure = "cells_removed"
max = 900

# Two rerouted nets for each added cell, as the timing ECO stage rerouted on
# slice-14-eco (170 nets for 85 cells)
[[goal]]
figure = "nets_rerouted"
max = 3600

# Cells that stay keep their places and only resized ones are legalized again.
# The new cells take free sites: 90.4 um2 against about 3,500 um2 free in the
# core at 52.7% utilization.
[[goal]]
figure = "cells_moved_unresized"
value = "cells_moved - cells_resized"
max = 0
