# Final database, its views and reports

# The detailed route, or the timing ECO's result where the flow runs that stage
set input_db $::env(OUT)/[expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "route"}].odb
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] tree_settings.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Fill every free site of the rows after routing: the fill cells hold no pins
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final.pg.v

# Reports from the platform's extraction rules, at the slow corner
set reports $out/final
file mkdir $reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
# The constraints count the input and output delays from the mean clock
# arrival when they are read: read them again now that the clock nets have
# their parasitics, or the report times the ports against the estimate's
# arrivals (top-25's second ECO pass: hold at a fill input -5.48 ps read
# before the extraction, +2.80 ps after it)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max > $reports/slack.txt
report_worst_slack -min >> $reports/slack.txt
report_tns >> $reports/slack.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_clock_skew > $reports/skew.txt
report_clock_latency > $reports/latency.txt
report_design_area > $reports/area.txt
