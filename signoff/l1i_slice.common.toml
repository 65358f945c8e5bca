# Slice settings that hold before and after the late ECO

[[mode]]
name = "func"
sdc = ["constraints/l1i_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1i_slice.shift.sdc"]

# Every port, clock included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The fetch read address goes straight to the SRAM address pins: the slice keeps
# the route from the pin and the SRAM's address setup, and the top's register and
# wire give at least 60 ps
[[timing.port]]
name = ["rd_valid", "rd_bank", "rd_row*"]
modes = ["func"]
input_ns = [0.06, 1.0]

# The same register and wire in scan shift
[[timing.port]]
name = ["rd_valid", "rd_bank", "rd_row*"]
modes = ["shift"]
input_ns = [0.06, 5.0]

# Boundary budget: 690 ps for the top and 185 ps kept, so 875 ps outside the slice
[[timing.port]]
name = ["dec_*", "wr_*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.875]

[[timing.port]]
name = ["res_*", "rd_data*", "rd_marks*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.875]

# Test controls are held by case analysis in functional mode
[[timing.port]]
name = ["scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 0.0]

# Shift: every port at half the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# Result bits that the decoding rule fixes: a position that stops unfinished
# does so at a byte and after a count that depend only on its place in the
# window and on PREFIX_BYTES, so these bits of res_next and res_used never
# change. The top rebuilds them and reads the rest. The ports keep the widths
# of the interface specification.
[[allow]]
what = "constant_output"
names = ["res_next[0]", "res_next[1]", "res_next[4]", "res_next[6]", "res_next[9]", "res_next[10]",
  "res_next[14]", "res_next[19]", "res_next[20]", "res_next[21]", "res_next[22]", "res_next[23]",
  "res_next[24]", "res_next[26]", "res_next[27]", "res_next[28]", "res_next[29]", "res_next[30]",
  "res_next[32]", "res_next[33]", "res_next[34]", "res_next[37]", "res_next[38]", "res_next[39]",
  "res_used[0]", "res_used[1]", "res_used[6]", "res_used[7]", "res_used[8]", "res_used[10]",
  "res_used[11]", "res_used[13]", "res_used[14]", "res_used[15]", "res_used[16]", "res_used[17]",
  "res_used[18]", "res_used[19]", "res_used[23]", "res_used[24]", "res_used[27]", "res_used[29]",
  "res_used[31]"]
reason = "the window index of the next byte and the bytes used of an unfinished position are fixed in these bits by the position and PREFIX_BYTES"

# Bit 1 of the displacement field: the field holds 0, 1 or 4
[[allow]]
what = "constant_output"
names = ["res_state[3]", "res_state[22]", "res_state[41]", "res_state[60]", "res_state[79]",
  "res_state[98]", "res_state[117]", "res_state[136]"]
reason = "the displacement field of the decoder state takes only the values 0, 1 and 4"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, between floorplan and placement"
