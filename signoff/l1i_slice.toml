include = ["signoff/l1i_slice.limits.toml", "signoff/l1i_slice.common.toml"]
design = "designs/l1i_slice.json"

[files]
synth = "build/l1i_slice/synth.v"
odb = "build/l1i_slice/final.odb"
gds = "build/l1i_slice/final.gds"

# No decoding step depends on these bits of the last three window bytes, so
# synthesis removes their loads; the window port stays whole
[[allow]]
what = "unread_input"
names = ["dec_window[107]", "dec_window[115]", "dec_window[123]", "dec_window[124]", "dec_window[125]",
  "dec_window[126]", "dec_window[127]"]
reason = "no output of the decoders depends on these bits of window bytes 13 to 15"
