# Randers-L1I: simulation, models, flow and sign-off

SHELL := /bin/bash
LEVELS := l1i_slice l1i_top

.PHONY: all sim model lint ci signoff signoff-design signoff-early lock-copy
all: place-l1i_top

include flow/flow.mk
include flow/handoff/handoff.mk

# Testbench runs on the RTL
sim:
	tb/run.sh

# Murphi models of the slot protocol and the predecode pipeline (outside CI)
model:
	model/murphi/run.sh

# Every warning fails, apart from those listed with their reasons in flow/lint.vlt
lint:
	verilator --lint-only -Wall --top-module l1i_top flow/lint.vlt $(call rtl_files,l1i_top) $(macro_models)

# Late change: copies of the frozen RTL, reference model and testbench with the
# patches in eco/ applied in order, lint of the changed slice, the testbench on
# the copies, and flow stages on the copied RTL in a build of its own, for
# example make eco-rtl-synth-l1i_slice
ECO := $(BUILD)/eco
eco_patches := $(sort $(wildcard eco/*.patch))
eco_trees := rtl model tb
eco_files = $(patsubst rtl/%,$(ECO)/rtl/%,$(call rtl_files,$(1)))
macro_models := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x34.sv tb/models/ICGx2_ASAP7_75t_R.sv

.PHONY: eco-rtl eco-rtl-lint eco-sim
eco-rtl:
	rm -rf $(addprefix $(ECO)/,$(eco_trees))
	mkdir -p $(ECO)
	cp -r $(eco_trees) $(ECO)/
	@for patch in $(eco_patches); do \
	  echo "applying $$patch"; \
	  patch -p1 -F0 -N --batch --no-backup-if-mismatch -d $(ECO) -i $(CURDIR)/$$patch \
	    || { rm -rf $(addprefix $(ECO)/,$(eco_trees)); echo "$$patch does not apply"; exit 1; }; \
	done

# The package's parameters for the top are unused in the slice, and every other
# warning fails
eco-rtl-lint: eco-rtl
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module l1i_slice $(call eco_files,l1i_slice) $(macro_models)

# Every run of the patched tb/run.sh, built from the copies into build/eco/build/tb
eco-sim: eco-rtl
	$(ECO)/tb/run.sh

eco-rtl-%: eco-rtl
	$(MAKE) $* BUILD=$(ECO) RTL_FILES_l1i_slice="$(call eco_files,l1i_slice)" RTL_FILES_l1i_top="$(call eco_files,l1i_top)"

# Top after the late ECO: the signed-off database, copied unchanged into
# build/eco/l1i_top, and its GDS streamed again with the changed slice's
# layout from eco-change-l1i_slice
eco_top_out := $(ECO)/l1i_top
eco_top_slice := $(ECO)/l1i_slice
eco_top_copies := final.odb final.def final.v final.pg.v scan_chains.txt

.PHONY: eco-change-l1i_top
eco-change-l1i_top: $(eco_top_out)/final.gds

$(addprefix $(eco_top_out)/,$(eco_top_copies)) &: $(BUILD)/l1i_top/final.odb
	mkdir -p $(eco_top_out)
	cp $(addprefix $(BUILD)/l1i_top/,$(eco_top_copies)) $(eco_top_out)/

$(eco_top_out)/final.gds: $(eco_top_out)/final.def $(eco_top_slice)/final.gds $(eco_top_slice)/l1i_slice.lef flow/gds.py
	DESIGN=l1i_top OUT=$(eco_top_out) SLICE_LEF=$(eco_top_slice)/l1i_slice.lef SLICE_GDS=$(eco_top_slice)/final.gds \
	  $(KLAYOUT) -zz -r flow/gds.py > $(eco_top_out)/gds.log 2>&1 || { tail -20 $(eco_top_out)/gds.log; exit 1; }

# The late change on the routed slice of $(BUILD)/l1i_slice: the logic of the
# patched netlist that its route lacks goes into a copy, which is routed again
# as the route of $(ECO)/l1i_slice, and the flow's swap, final, GDS and view
# stages finish it there (make eco-change-gds-l1i_slice,
# eco-change-abstract-l1i_slice). The -o flags keep make from building that
# route with the route stage.
eco_slice := $(ECO)/l1i_slice
eco_flow = $(MAKE) BUILD=$(ECO) RTL_FILES_l1i_slice="$(call eco_files,l1i_slice)" RTL_FILES_l1i_top="$(call eco_files,l1i_top)"

$(eco_slice)/change.stamp: eco-rtl-synth-l1i_slice FORCE
	$(call stamp,$(eco_slice)/synth.stamp $(BUILD)/l1i_slice/route.stamp $(BUILD)/l1i_slice/scan_chains.txt flow/eco_change.tcl flow/net_pins.tcl flow/eco_cones.py flow/tree_settings.tcl $(openroad_common),)
$(eco_slice)/change.odb: $(eco_slice)/change.stamp
	$(l1i_slice_env) OUT=$(eco_slice) ECO_START=$(BUILD)/l1i_slice $(OPENROAD) -no_init -no_splash -exit flow/eco_change.tcl > $(eco_slice)/change.log 2>&1 || { tail -20 $(eco_slice)/change.log; exit 1; }

# The changed slice is routed again in full (flow/eco_reroute.tcl says why),
# and the swap stage finishes it on that route: the timing ECO stage's
# incremental route of its repair did not close on it (17 new markers from
# the 9th round on, slice-23-late, full route)
$(eco_slice)/route.stamp: $(eco_slice)/change.stamp FORCE
	$(call stamp,$< flow/eco_reroute.tcl flow/tree_settings.tcl flow/pin_contacts.tcl flow/route_rounds.tcl $(openroad_common),)
$(eco_slice)/route.odb: $(eco_slice)/route.stamp $(eco_slice)/change.odb
	$(l1i_slice_env) OUT=$(eco_slice) $(OPENROAD) -no_init -no_splash -exit flow/eco_reroute.tcl > $(eco_slice)/reroute.log 2>&1 || { tail -20 $(eco_slice)/reroute.log; exit 1; }

# Output arrivals of the signed-off slice. The top keeps taking the slice's
# outputs as slice-23's views give them, so the swap stage holds the changed
# slice's outputs to these (flow/eco_swap.tcl).
$(eco_slice)/port_reference.txt: $(BUILD)/l1i_slice/final.odb flow/port_arrivals.tcl flow/port_timing.tcl
	$(l1i_slice_env) OUT=$(eco_slice) ARRIVAL_DB=$(BUILD)/l1i_slice/final.odb ARRIVAL_SPEF=$(BUILD)/l1i_slice/final.spef ARRIVAL_OUT=$@.new \
	  $(OPENROAD) -no_init -no_splash -exit flow/port_arrivals.tcl > $(eco_slice)/port_reference.log 2>&1 || { tail -20 $(eco_slice)/port_reference.log; exit 1; }
	mv $@.new $@

# Hold slack of the kept top at each slice output, at FF, the floor below
# which the swap stage keeps the changed slice's outputs from arriving
$(eco_slice)/port_context.txt: $(BUILD)/l1i_top/final.odb flow/port_context.tcl
	$(l1i_top_env) OUT=$(eco_slice) CORNER=FF CONTEXT_DB=$(BUILD)/l1i_top/final.odb CONTEXT_SPEF=$(BUILD)/l1i_top/final.spef \
	  CONTEXT_CHILD=l1i_slice CONTEXT_OUT=$@.new $(OPENROAD) -no_init -no_splash -exit flow/port_context.tcl > $(eco_slice)/port_context.log 2>&1 \
	  || { tail -20 $(eco_slice)/port_context.log; exit 1; }
	mv $@.new $@

.PHONY: eco-change-l1i_slice
eco-change-l1i_slice: $(eco_slice)/route.odb
eco-change-%: $(eco_slice)/route.odb $(eco_slice)/port_reference.txt $(eco_slice)/port_context.txt
	$(eco_flow) -o $(eco_slice)/route.odb -o $(eco_slice)/route.stamp ECO_LEVELS=l1i_slice SWAP_ROUTE_LEVELS=l1i_slice \
	  SWAP_PORT_REFERENCE=$(eco_slice)/port_reference.txt SWAP_PORT_CONTEXT=$(eco_slice)/port_context.txt $*

# Landing checks
ci:
	tests/ci.sh

# Every level to GDS, the sign-off command on each, and the project's own checks
signoff:
	tests/signoff.sh
