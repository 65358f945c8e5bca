# Physical design flow: make STAGE-LEVEL, for example make place-l1i_slice.
# A stage runs again when the content of its inputs changes: each checkpoint
# depends on a stamp that holds a hash of its scripts, constraints, variables and
# the previous stage's stamp, and the stamp is rewritten only when that changes.
# The recipes are not hashed: after changing one, remove the stage's stamp.

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
VT ?= LVT RVT SLVT
PREFIX_BYTES ?=
TIMING_DRIVEN ?= 1
# The top's routed database goes through the timing ECO stage, which took the
# last setup and hold misses in top-16 (-36.6 and -7.3 ps to +10.4 and +4.5 ps)
ECO_LEVELS ?= l1i_top
ECO2_LEVELS ?= l1i_top
# A third pass for the slew that the second pass's route left: top-25 ended
# with two pins on a repair buffer's 34 fF net at 324.7 and 322.4 ps against
# 320 ps, after threshold swaps
ECO3_LEVELS ?= l1i_top
SWAP_ROUTE_LEVELS ?=
SWAP_PORT_REFERENCE ?=
SWAP_PORT_CONTEXT ?=
ECO_SETUP_MARGIN ?=
ECO_HOLD_MARGIN ?=
ECO_CHANGES ?=
BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
LEVELS := l1i_slice l1i_top

export FLOW_HOME THREADS VT PREFIX_BYTES TIMING_DRIVEN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_CHANGES

flow_common := flow/settings.tcl
openroad_common := $(flow_common) flow/open.tcl
eco_scripts := flow/eco.tcl flow/net_pins.tcl flow/pin_contacts.tcl flow/route_rounds.tcl flow/clock_latency.tcl flow/tree_settings.tcl $(openroad_common)

# RTL files of a level, from its design description
rtl_files = $(or $(RTL_FILES_$(1)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null))

# Stamp: a hash of the named files and words, rewritten only when it differs
define stamp
	@mkdir -p $(dir $@)
	@{ cat $(1) | sha256sum; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

define level
$(1)_out := $(BUILD)/$(1)
$(1)_env := DESIGN=$(1) OUT=$$($(1)_out) SDC=constraints/$(1).func.sdc \
  SLICE_LEF=$(BUILD)/l1i_slice/l1i_slice.lef SLICE_LIB=$(BUILD)/l1i_slice/l1i_slice_SS.lib \
  SLICE_LATENCY=$(BUILD)/l1i_slice/l1i_slice_latency_SS.txt
$(1)_views := $(if $(filter l1i_top,$(1)),$(BUILD)/l1i_slice/l1i_slice.lef)
$(1)_timing_views := $(if $(filter l1i_top,$(1)),$(BUILD)/l1i_slice/l1i_slice_SS.lib $(BUILD)/l1i_slice/l1i_slice_FF.lib $(BUILD)/l1i_slice/l1i_slice_latency_SS.txt)
$(1)_gds_inputs := $(if $(filter l1i_top,$(1)),$(BUILD)/l1i_slice/gds.stamp)

$$($(1)_out)/synth.stamp: FORCE
	$$(call stamp,$(call rtl_files,$(1)) flow/synth.tcl $(flow_common),$(VT) $(PREFIX_BYTES))
$$($(1)_out)/synth.v: $$($(1)_out)/synth.stamp
	@echo '$(call rtl_files,$(1))' | tr ' ' '\n' > $$($(1)_out)/files.f
	$$($(1)_env) FILE_LIST=$$($(1)_out)/files.f $(YOSYS) -q -l $$($(1)_out)/synth.log -c flow/synth.tcl

$$($(1)_out)/floorplan.stamp: $$($(1)_out)/synth.stamp FORCE
	$$(call stamp,$$< $$($(1)_views) flow/floorplan.tcl flow/pins.tcl constraints/$(1).func.sdc $(openroad_common),)
$$($(1)_out)/floorplan.odb: $$($(1)_out)/floorplan.stamp $$($(1)_out)/synth.v
	$$($(1)_env) $(OPENROAD) -no_init -no_splash -exit flow/floorplan.tcl > $$($(1)_out)/floorplan.log 2>&1 || { tail -20 $$($(1)_out)/floorplan.log; exit 1; }

$$($(1)_out)/pdn.stamp: $$($(1)_out)/floorplan.stamp FORCE
	$$(call stamp,$$< flow/pdn.tcl $(openroad_common),)
$$($(1)_out)/pdn.odb: $$($(1)_out)/pdn.stamp $$($(1)_out)/floorplan.odb
	$$($(1)_env) $(OPENROAD) -no_init -no_splash -exit flow/pdn.tcl > $$($(1)_out)/pdn.log 2>&1 || { tail -20 $$($(1)_out)/pdn.log; exit 1; }

$$($(1)_out)/scan.stamp: $$($(1)_out)/pdn.stamp FORCE
	$$(call stamp,$$< flow/scan.tcl $(openroad_common),)
$$($(1)_out)/scan.odb: $$($(1)_out)/scan.stamp $$($(1)_out)/pdn.odb
	$$($(1)_env) $(OPENROAD) -no_init -no_splash -exit flow/scan.tcl > $$($(1)_out)/scan.log 2>&1 || { tail -20 $$($(1)_out)/scan.log; exit 1; }

$$($(1)_out)/place.stamp: $$($(1)_out)/scan.stamp FORCE
	$$(call stamp,$$< $$($(1)_timing_views) flow/place.tcl $(openroad_common),$(TIMING_DRIVEN))
$$($(1)_out)/place.odb: $$($(1)_out)/place.stamp $$($(1)_out)/scan.odb
	$$($(1)_env) $(OPENROAD) -no_init -no_splash -exit flow/place.tcl > $$($(1)_out)/place.log 2>&1 || { tail -20 $$($(1)_out)/place.log; exit 1; }

$$($(1)_out)/cts.stamp: $$($(1)_out)/place.stamp FORCE
	$$(call stamp,$$< $$($(1)_timing_views) flow/cts.tcl flow/tree_settings.tcl $(openroad_common),)
$$($(1)_out)/cts.odb: $$($(1)_out)/cts.stamp $$($(1)_out)/place.odb
	$$($(1)_env) $(OPENROAD) -no_init -no_splash -exit flow/cts.tcl > $$($(1)_out)/cts.log 2>&1 || { tail -20 $$($(1)_out)/cts.log; exit 1; }

$$($(1)_out)/grt.stamp: $$($(1)_out)/cts.stamp FORCE
	$$(call stamp,$$< flow/grt.tcl flow/tree_settings.tcl $(openroad_common),)
$$($(1)_out)/grt.odb: $$($(1)_out)/grt.stamp $$($(1)_out)/cts.odb
	$$($(1)_env) $(OPENROAD) -no_init -no_splash -exit flow/grt.tcl > $$($(1)_out)/grt.log 2>&1 || { tail -20 $$($(1)_out)/grt.log; exit 1; }

$$($(1)_out)/shift.stamp: $$($(1)_out)/grt.stamp FORCE
	$$(call stamp,$$< flow/shift.tcl flow/tree_settings.tcl constraints/$(1).shift.sdc $(openroad_common),)
$$($(1)_out)/shift.odb: $$($(1)_out)/shift.stamp $$($(1)_out)/grt.odb
	$$($(1)_env) SDC=constraints/$(1).shift.sdc $(OPENROAD) -no_init -no_splash -exit flow/shift.tcl > $$($(1)_out)/shift.log 2>&1 || { tail -20 $$($(1)_out)/shift.log; exit 1; }

$$($(1)_out)/route.stamp: $$($(1)_out)/shift.stamp FORCE
	$$(call stamp,$$< flow/route.tcl flow/tree_settings.tcl $(openroad_common),)
$$($(1)_out)/route.odb: $$($(1)_out)/route.stamp $$($(1)_out)/shift.odb
	$$($(1)_env) $(OPENROAD) -no_init -no_splash -exit flow/route.tcl > $$($(1)_out)/route.log 2>&1 || { tail -20 $$($(1)_out)/route.log; exit 1; }

# Timing ECO on the routed database (make eco-LEVEL). For the levels named in
# ECO_LEVELS the final stage reads its result through the swap and shift swap
# stages below, and the detailed route otherwise.
$$($(1)_out)/eco.stamp: $$($(1)_out)/route.stamp FORCE
	$$(call stamp,$$< $(eco_scripts) $(ECO_CHANGES),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))
$$($(1)_out)/eco.odb: $$($(1)_out)/eco.stamp $$($(1)_out)/route.odb
	$$($(1)_env) $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl > $$($(1)_out)/eco.log 2>&1 || { tail -20 $$($(1)_out)/eco.log; exit 1; }

# Its second pass repairs on the first pass's extraction what the first
# pass's route left (make eco2-LEVEL), for the levels in ECO2_LEVELS.
$$($(1)_out)/eco2.stamp: $$($(1)_out)/eco.stamp FORCE
	$$(call stamp,$$< $(eco_scripts),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))
$$($(1)_out)/eco2.odb: $$($(1)_out)/eco2.stamp $$($(1)_out)/eco.odb
	$$($(1)_env) ECO_INPUT=eco ECO_STAGE=eco2 $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl > $$($(1)_out)/eco2.log 2>&1 || { tail -20 $$($(1)_out)/eco2.log; exit 1; }

# Its third pass, on the second pass's extraction (make eco3-LEVEL), for the
# levels in ECO3_LEVELS
$$($(1)_out)/eco3.stamp: $$($(1)_out)/eco2.stamp FORCE
	$$(call stamp,$$< $(eco_scripts),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))
$$($(1)_out)/eco3.odb: $$($(1)_out)/eco3.stamp $$($(1)_out)/eco2.odb
	$$($(1)_env) ECO_INPUT=eco2 ECO_STAGE=eco3 $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl > $$($(1)_out)/eco3.log 2>&1 || { tail -20 $$($(1)_out)/eco3.log; exit 1; }

# Threshold swaps on the last pass's route, which change no wire (make
# swap-LEVEL), or on the detailed route itself for the levels in
# SWAP_ROUTE_LEVELS
$(1)_swap_input := $(if $(filter $(1),$(ECO3_LEVELS)),eco3,$(if $(filter $(1),$(ECO2_LEVELS)),eco2,$(if $(filter $(1),$(SWAP_ROUTE_LEVELS)),route,eco)))
$$($(1)_out)/swap.stamp: $$($(1)_out)/$$($(1)_swap_input).stamp $(SWAP_PORT_REFERENCE) $(SWAP_PORT_CONTEXT) FORCE
	$$(call stamp,$$< flow/eco_swap.tcl flow/swap_cells.tcl flow/pin_contacts.tcl flow/port_timing.tcl flow/tree_settings.tcl $(openroad_common) $(SWAP_PORT_REFERENCE) $(SWAP_PORT_CONTEXT),$$($(1)_swap_input) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))
$$($(1)_out)/swap.odb: $$($(1)_out)/swap.stamp $$($(1)_out)/$$($(1)_swap_input).odb
	$$($(1)_env) SWAP_INPUT=$$($(1)_swap_input) SWAP_PORT_REFERENCE=$(SWAP_PORT_REFERENCE) SWAP_PORT_CONTEXT=$(SWAP_PORT_CONTEXT) $(OPENROAD) -no_init -no_splash -exit flow/eco_swap.tcl > $$($(1)_out)/swap.log 2>&1 || { tail -20 $$($(1)_out)/swap.log; exit 1; }

# Threshold swaps for scan shift hold and removal on the swap stage's result,
# timed in shift mode from the stage's own extraction (make shift_swap-LEVEL)
$$($(1)_out)/shift_swap.stamp: $$($(1)_out)/swap.stamp FORCE
	$$(call stamp,$$< flow/shift_swap.tcl flow/swap_cells.tcl flow/pin_contacts.tcl flow/tree_settings.tcl constraints/$(1).shift.sdc constraints/$(1).func.sdc $(openroad_common),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))
$$($(1)_out)/shift_swap.odb: $$($(1)_out)/shift_swap.stamp $$($(1)_out)/swap.odb
	rm -f $$($(1)_out)/shift_swap_trial.odb $$($(1)_out)/shift_swap_guard.odb $$@
	for step in trial:shift guard:func check:shift; do \
	  $$($(1)_env) SHIFT_SWAP_STEP=$$$${step%:*} SDC=constraints/$(1).$$$${step#*:}.sdc $(OPENROAD) -no_init -no_splash -exit flow/shift_swap.tcl \
	    > $$($(1)_out)/shift_swap_$$$${step%:*}.log 2>&1 || { tail -20 $$($(1)_out)/shift_swap_$$$${step%:*}.log; exit 1; }; \
	done

$(1)_final_input := $(if $(filter $(1),$(ECO_LEVELS)),shift_swap,route)
$$($(1)_out)/final.stamp: $$($(1)_out)/$$($(1)_final_input).stamp FORCE
	$$(call stamp,$$< flow/final.tcl flow/tree_settings.tcl $(openroad_common),$$(filter shift_swap,$$($(1)_final_input)))
$$($(1)_out)/final.odb: $$($(1)_out)/final.stamp $$($(1)_out)/$$($(1)_final_input).odb
	$$($(1)_env) FINAL_INPUT=$$($(1)_final_input) $(OPENROAD) -no_init -no_splash -exit flow/final.tcl > $$($(1)_out)/final.log 2>&1 || { tail -20 $$($(1)_out)/final.log; exit 1; }

$$($(1)_out)/gds.stamp: $$($(1)_out)/final.stamp FORCE
	$$(call stamp,$$< flow/gds.py $$($(1)_gds_inputs),)
$$($(1)_out)/final.gds: $$($(1)_out)/gds.stamp $$($(1)_out)/final.odb
	$$($(1)_env) SLICE_GDS=$(BUILD)/l1i_slice/final.gds $(KLAYOUT) -zz -r flow/gds.py > $$($(1)_out)/gds.log 2>&1 || { tail -20 $$($(1)_out)/gds.log; exit 1; }

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) cts-$(1) grt-$(1) shift-$(1) route-$(1) eco-$(1) eco2-$(1) eco3-$(1) swap-$(1) shift_swap-$(1) final-$(1) gds-$(1) check-$(1) image-$(1) picture-$(1)
synth-$(1): $$($(1)_out)/synth.v
floorplan-$(1): $$($(1)_out)/floorplan.odb
pdn-$(1): $$($(1)_out)/pdn.odb
scan-$(1): $$($(1)_out)/scan.odb
place-$(1): $$($(1)_out)/place.odb
cts-$(1): $$($(1)_out)/cts.odb
grt-$(1): $$($(1)_out)/grt.odb
shift-$(1): $$($(1)_out)/shift.odb
route-$(1): $$($(1)_out)/route.odb
eco-$(1): $$($(1)_out)/eco.odb
eco2-$(1): $$($(1)_out)/eco2.odb
eco3-$(1): $$($(1)_out)/eco3.odb
swap-$(1): $$($(1)_out)/swap.odb
shift_swap-$(1): $$($(1)_out)/shift_swap.odb
final-$(1): $$($(1)_out)/final.odb
gds-$(1): $$($(1)_out)/final.gds

check-$(1): $$($(1)_out)/place.odb
	$$($(1)_env) $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

picture-$(1): $$($(1)_out)/final.gds
	$$($(1)_env) $(KLAYOUT) -zz -r flow/picture.py > $$($(1)_out)/picture.log 2>&1 || { tail -20 $$($(1)_out)/picture.log; exit 1; }

image-$(1): $$($(1)_out)/place.odb
	$$($(1)_env) $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $$($(1)_out)/image.log 2>&1 || { tail -20 $$($(1)_out)/image.log; exit 1; }
	$$($(1)_env) $(KLAYOUT) -zz -r flow/image.py >> $$($(1)_out)/image.log 2>&1 || { tail -20 $$($(1)_out)/image.log; exit 1; }
endef

$(foreach name,$(LEVELS),$(eval $(call level,$(name))))

# Views of the routed slice for the top: an abstract, and a timing model for each
# corner, each written in a session with that corner alone
slice_views := $(BUILD)/l1i_slice/l1i_slice.lef $(foreach corner,SS TT FF,$(BUILD)/l1i_slice/l1i_slice_$(corner).lib $(BUILD)/l1i_slice/l1i_slice_latency_$(corner).txt)

$(BUILD)/l1i_slice/abstract.stamp: $(BUILD)/l1i_slice/final.stamp FORCE
	$(call stamp,$< flow/abstract.tcl flow/view_limit.tcl $(openroad_common),)
$(slice_views) &: $(BUILD)/l1i_slice/abstract.stamp $(BUILD)/l1i_slice/final.odb
	for corner in SS TT FF; do \
	  $(l1i_slice_env) CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit flow/abstract.tcl > $(BUILD)/l1i_slice/abstract_$$corner.log 2>&1 || { tail -20 $(BUILD)/l1i_slice/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: abstract-l1i_slice
abstract-l1i_slice: $(slice_views)
