=====================================
Top trial placement of the first RTL
=====================================

The first top netlist (commit 5bc49fb, slices as black boxes) synthesized to 177,720 cells, of which
15,227 were flops, against a plan of about 15,000 cells and a size limit of 45,000. Most of it was the
pass control, which kept a per-origin table with a general routing of continuation requests to any byte
(157,488 generic cells before mapping), and the resolver, which composed full start-bit maps for all
sixteen entry offsets (33,870 generic cells).

A timing-driven placement with repair had not finished after an hour and was stopped. A placement
without timing-driven mode or repair gave 191,852 cells on a 609.9 x 208.2 um core (67.8% with the
slices) and a worst slack of -1,505 ps, on a 31-cell path from the pass control's pending table to the
resolver's branch marks (2.69 ns arrival)::

  u_pass_ctrl.table_pending[61] -> ... -> u_resolver.r1_branch[29]   slack -1505 ps

The bench also showed that a line that needed a second pass cost about 20 fill cycles, so realistic code
ran at 4.142 cycles per line against the goal of 2.0.

Fix: continuation requests move by exactly ``PREFIX_BYTES`` bytes per pass inside a line, so the pass
control became a fixed shift with no routing or collision logic, extra passes moved into the decode
cycles that fills leave free, and the resolver now composes only the carry for the sixteen entry offsets
and computes start bits once the carry is chosen. The results of that change are in the table of runs.
