# Hand-off views of the routed databases: make handoff, into build/handoff/SET/

# Sets of databases, each named after its level, so that l1i_top_eco is a set
# of l1i_top. Each reads its inputs from the folders below unless one is named
# on the command line (HANDOFF_SIGNOFF_l1i_top_eco=build/signoff/eco).
HANDOFF_SETS ?= $(LEVELS) l1i_slice_eco l1i_top_eco
handoff_corners := SS TT FF
handoff_budget_corners := SS FF
handoff_modes := func shift

# After the late ECO: the changed slice, and the top's unchanged database with
# the changed slice's GDS and timing views
HANDOFF_SOURCE_l1i_slice_eco ?= $(BUILD)/eco/l1i_slice
HANDOFF_SOURCE_l1i_top_eco ?= $(BUILD)/eco/l1i_top
HANDOFF_SLICES_l1i_top_eco ?= $(BUILD)/eco/l1i_slice

handoff_level = $(or $(HANDOFF_LEVEL_$(1)),$(firstword $(foreach level,$(LEVELS),$(if $(filter $(level) $(level)_%,$(1)),$(level)))))
handoff_suffix = $(patsubst $(call handoff_level,$(1))%,%,$(1))
handoff_source = $(or $(HANDOFF_SOURCE_$(1)),$(BUILD)/$(1))
handoff_signoff = $(or $(HANDOFF_SIGNOFF_$(1)),$(BUILD)/signoff/$(1))
handoff_slices = $(or $(HANDOFF_SLICES_$(1)),$(BUILD)/l1i_slice)
handoff_flat = $(or $(HANDOFF_FLAT_$(1)),$(BUILD)/flat$(call handoff_suffix,$(1)))
handoff_ir = $(or $(HANDOFF_IR_$(1)),$(BUILD)/ir$(call handoff_suffix,$(1)))

# View writers: the slice's own, and the top's in the same form. Each reads
# OUT/final.odb and OUT/final.spef and writes its views into OUT.
handoff_views_l1i_slice := flow/abstract.tcl
handoff_views_l1i_top := flow/handoff/top_views.tcl

handoff_flat_reports := summary.txt paths_setup.txt paths_hold.txt clock.txt boundary.txt

define handoff_set
handoff_$(1)_level := $(call handoff_level,$(1))
handoff_$(1)_out := $(BUILD)/handoff/$(1)
handoff_$(1)_work := $(BUILD)/handoff/$(1)/work
handoff_$(1)_source := $(call handoff_source,$(1))
handoff_$(1)_signoff := $(call handoff_signoff,$(1))
handoff_$(1)_top := $(filter l1i_top,$(call handoff_level,$(1)))

handoff_$(1)_inputs := $$(addprefix $$(handoff_$(1)_source)/,final.odb final.gds final.v final.pg.v) \
  $$(handoff_$(1)_signoff)/layout/final.odb \
  $$(foreach corner,$(handoff_corners),$$(handoff_$(1)_signoff)/parasitics/$$(corner).spef) \
  $$(foreach net,VDD VSS,$$(handoff_$(1)_signoff)/ir/$$(net).log) \
  $$(foreach mode,$(handoff_modes),constraints/$$(handoff_$(1)_level).$$(mode).sdc) \
  $$(if $$(handoff_$(1)_top),$$(foreach corner,$(handoff_corners),$(call handoff_slices,$(1))/l1i_slice_$$(corner).lib) \
    $(call handoff_flat,$(1))/summary.txt \
    $$(foreach mode,$(handoff_modes),$$(foreach corner,$(handoff_budget_corners),$$(foreach report,$(handoff_flat_reports),$(call handoff_flat,$(1))/$$(mode)/$$(corner)/$$(report)))) \
    $$(foreach net,VDD VSS,$(call handoff_ir,$(1))/$$(net).log $(call handoff_ir,$(1))/$$(net).summary) $(call handoff_ir,$(1))/limit)

handoff_$(1)_views := $$(handoff_$(1)_out)/lef/$$(handoff_$(1)_level).lef \
  $$(foreach corner,$(handoff_corners),$$(handoff_$(1)_out)/lib/$$(handoff_$(1)_level)_$$(corner).lib $$(handoff_$(1)_out)/lib/$$(handoff_$(1)_level)_latency_$$(corner).txt)
handoff_$(1)_copies := $$(handoff_$(1)_out)/gds/$$(handoff_$(1)_level).gds \
  $$(handoff_$(1)_out)/netlist/$$(handoff_$(1)_level).v $$(handoff_$(1)_out)/netlist/$$(handoff_$(1)_level).pg.v \
  $$(foreach corner,$(handoff_corners),$$(handoff_$(1)_out)/spef/$$(handoff_$(1)_level)_$$(corner).spef) \
  $$(foreach mode,$(handoff_modes),$$(handoff_$(1)_out)/sdc/$$(handoff_$(1)_level).$$(mode).sdc)
handoff_$(1)_timing := $$(foreach mode,$(handoff_modes),$$(foreach corner,$(handoff_budget_corners),$$(handoff_$(1)_out)/sdc/$$(handoff_$(1)_level).$$(mode).$$(corner).sdc)) \
  $$(handoff_$(1)_out)/ports/$$(handoff_$(1)_level)_ports.tsv
handoff_$(1)_reports := $$(foreach net,VDD VSS,$$(handoff_$(1)_out)/reports/ir/signoff/$$(net).log) \
  $$(if $$(handoff_$(1)_top),$$(foreach net,VDD VSS,$$(handoff_$(1)_out)/reports/ir/tests/$$(net).log $$(handoff_$(1)_out)/reports/ir/tests/$$(net).summary) \
    $$(handoff_$(1)_out)/reports/ir/tests/limit $$(handoff_$(1)_out)/reports/flat/summary.txt \
    $$(foreach mode,$(handoff_modes),$$(foreach corner,$(handoff_budget_corners),$$(foreach report,$(handoff_flat_reports),$$(handoff_$(1)_out)/reports/flat/$$(mode)/$$(corner)/$$(report)))))
handoff_$(1)_expected := $$(handoff_$(1)_views) $$(handoff_$(1)_copies) $$(handoff_$(1)_timing) $$(handoff_$(1)_reports)

# Inputs: every one present and not empty, and sign-off's extraction made from
# this very database. The stamp changes with any input's size or time.
$$(handoff_$(1)_work)/inputs.stamp: FORCE
	@mkdir -p $$(handoff_$(1)_work)
	flow/handoff/present.sh "inputs of $(1)" $$(handoff_$(1)_inputs)
	@cmp -s $$(handoff_$(1)_signoff)/layout/final.odb $$(handoff_$(1)_source)/final.odb || \
	  { echo "FAIL $(1): $$(handoff_$(1)_signoff) was signed off on another database than $$(handoff_$(1)_source)/final.odb"; exit 1; }
	@ls -lL --time-style=full-iso $$(handoff_$(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Views, one session a corner
$$(foreach corner,$(handoff_corners),$$(eval $$(call handoff_views,$(1),$$(corner))))

# Port slack and the constraints as read, one session a mode and corner
$$(foreach mode,$(handoff_modes),$$(foreach corner,$(handoff_budget_corners),$$(eval $$(call handoff_budget,$(1),$$(mode),$$(corner)))))

$$(handoff_$(1)_out)/ports/$$(handoff_$(1)_level)_ports.tsv: flow/handoff/ports.py $$(filter-out %_ports.tsv,$$(handoff_$(1)_timing)) \
    $$(foreach mode,$(handoff_modes),$$(foreach corner,$(handoff_budget_corners),$$(handoff_$(1)_work)/ports_$$(mode)_$$(corner).tsv))
	@mkdir -p $$(dir $$@)
	python3 flow/handoff/ports.py --level $$(handoff_$(1)_level) --work $$(handoff_$(1)_work) --sdc $$(handoff_$(1)_out)/sdc \
	  --modes "$(handoff_modes)" > $$@.new
	mv $$@.new $$@

# Copies
$$(handoff_$(1)_out)/gds/$$(handoff_$(1)_level).gds: $$(handoff_$(1)_work)/inputs.stamp
	@mkdir -p $$(dir $$@)
	cp $$(handoff_$(1)_source)/final.gds $$@
$$(handoff_$(1)_out)/netlist/$$(handoff_$(1)_level).v: $$(handoff_$(1)_work)/inputs.stamp
	@mkdir -p $$(dir $$@)
	cp $$(handoff_$(1)_source)/final.v $$@
$$(handoff_$(1)_out)/netlist/$$(handoff_$(1)_level).pg.v: $$(handoff_$(1)_work)/inputs.stamp
	@mkdir -p $$(dir $$@)
	cp $$(handoff_$(1)_source)/final.pg.v $$@
$$(handoff_$(1)_out)/spef/$$(handoff_$(1)_level)_%.spef: $$(handoff_$(1)_work)/inputs.stamp
	@mkdir -p $$(dir $$@)
	cp $$(handoff_$(1)_signoff)/parasitics/$$*.spef $$@
$$(handoff_$(1)_out)/sdc/$$(handoff_$(1)_level).%.sdc: constraints/$$(handoff_$(1)_level).%.sdc $$(handoff_$(1)_work)/inputs.stamp
	@mkdir -p $$(dir $$@)
	cp $$< $$@

# Reports
$$(handoff_$(1)_out)/reports/ir/signoff/%.log: $$(handoff_$(1)_work)/inputs.stamp
	@mkdir -p $$(dir $$@)
	cp $$(handoff_$(1)_signoff)/ir/$$*.log $$@
$$(handoff_$(1)_out)/reports/ir/tests/%: $$(handoff_$(1)_work)/inputs.stamp
	@mkdir -p $$(dir $$@)
	cp $(call handoff_ir,$(1))/$$* $$@
ifneq ($$(handoff_$(1)_top),)
$$(filter $$(handoff_$(1)_out)/reports/flat/%,$$(handoff_$(1)_reports)) &: $$(handoff_$(1)_work)/inputs.stamp
	rm -rf $$(handoff_$(1)_out)/reports/flat
	mkdir -p $$(handoff_$(1)_out)/reports/flat
	set -o pipefail; tar -C $(call handoff_flat,$(1)) --exclude=liberty -cf - . | tar -C $$(handoff_$(1)_out)/reports/flat -xmf -
endif

# Every expected file present and not empty, and a list of them with their sizes
.PHONY: handoff-$(1)
handoff-$(1): $$(handoff_$(1)_expected)
	flow/handoff/present.sh "hand-off of $(1)" $$(handoff_$(1)_expected)
	@cd $$(handoff_$(1)_out) && find . -path ./work -prune -o -type f ! -name files.tsv -printf '%s\t%P\n' | sort -k2 > files.tsv
endef

# Views of one corner: the level's own writer in a folder that links the
# database and sign-off's extraction of that corner
define handoff_views
$(handoff_$(1)_out)/lib/$(handoff_$(1)_level)_$(2).lib $(handoff_$(1)_out)/lib/$(handoff_$(1)_level)_latency_$(2).txt $(if $(filter SS,$(2)),$(handoff_$(1)_out)/lef/$(handoff_$(1)_level).lef) &: \
    $(handoff_$(1)_work)/inputs.stamp $(handoff_views_$(handoff_$(1)_level)) flow/view_limit.tcl $(openroad_common) constraints/$(handoff_$(1)_level).func.sdc
	@mkdir -p $(handoff_$(1)_work)/views_$(2) $(handoff_$(1)_out)/lib $(handoff_$(1)_out)/lef
	ln -sfn $(abspath $(handoff_$(1)_source)/final.odb) $(handoff_$(1)_work)/views_$(2)/final.odb
	ln -sfn $(abspath $(handoff_$(1)_signoff)/parasitics/$(2).spef) $(handoff_$(1)_work)/views_$(2)/final.spef
	DESIGN=$(handoff_$(1)_level) OUT=$(handoff_$(1)_work)/views_$(2) CORNER=$(2) SDC=constraints/$(handoff_$(1)_level).func.sdc \
	  SLICE_LIB=$(call handoff_slices,$(1))/l1i_slice_SS.lib \
	  $(OPENROAD) -no_init -no_splash -exit $(handoff_views_$(handoff_$(1)_level)) > $(handoff_$(1)_work)/views_$(2).log 2>&1 \
	  || { tail -20 $(handoff_$(1)_work)/views_$(2).log; exit 1; }
	cp $(handoff_$(1)_work)/views_$(2)/$(handoff_$(1)_level)_$(2).lib $(handoff_$(1)_work)/views_$(2)/$(handoff_$(1)_level)_latency_$(2).txt $(handoff_$(1)_out)/lib/
	$(if $(filter SS,$(2)),cp $(handoff_$(1)_work)/views_$(2)/$(handoff_$(1)_level).lef $(handoff_$(1)_out)/lef/)
endef

# Port slack and the constraints as read in one mode at one corner
define handoff_budget
$(handoff_$(1)_out)/sdc/$(handoff_$(1)_level).$(2).$(3).sdc $(handoff_$(1)_work)/ports_$(2)_$(3).tsv &: \
    $(handoff_$(1)_work)/inputs.stamp flow/handoff/budget.tcl flow/settings.tcl constraints/$(handoff_$(1)_level).$(2).sdc
	@mkdir -p $(handoff_$(1)_out)/sdc
	HANDOFF_LEVEL=$(handoff_$(1)_level) HANDOFF_MODE=$(2) CORNER=$(3) HANDOFF_WORK=$(handoff_$(1)_work) \
	  HANDOFF_DB=$(handoff_$(1)_source)/final.odb HANDOFF_SPEF=$(handoff_$(1)_signoff)/parasitics/$(3).spef \
	  HANDOFF_SDC=constraints/$(handoff_$(1)_level).$(2).sdc HANDOFF_SDC_READ=$(handoff_$(1)_out)/sdc/$(handoff_$(1)_level).$(2).$(3).sdc \
	  HANDOFF_SLICE_LIB=$(call handoff_slices,$(1))/l1i_slice_$(3).lib \
	  $(OPENROAD) -no_init -no_splash -exit flow/handoff/budget.tcl > $(handoff_$(1)_work)/budget_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(handoff_$(1)_work)/budget_$(2)_$(3).log; exit 1; }
endef

$(foreach set,$(HANDOFF_SETS),$(eval $(call handoff_set,$(set))))

.PHONY: handoff
handoff: $(foreach set,$(HANDOFF_SETS),handoff-$(set))
