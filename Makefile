# SETTINGS
BUILD ?= build
THREADS ?= 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)
EQ_TAPS ?= 12
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include scripts/ir_mirrored.mk

# LIBRARIES
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STD_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
STD_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
EQ_MEMORY = RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_MEMORY = RM_IHPSG13_1P_64x64_c2_bm_bist
EQ_MEMORY_LIB = $(KIT)/sg13g2_sram/lib/$(EQ_MEMORY)_slow_1p08V_125C.lib
EQ_MEMORY_LIB_slow = $(EQ_MEMORY_LIB)
EQ_MEMORY_LIB_typ = $(KIT)/sg13g2_sram/lib/$(EQ_MEMORY)_typ_1p20V_25C.lib
EQ_MEMORY_LIB_fast = $(KIT)/sg13g2_sram/lib/$(EQ_MEMORY)_fast_1p32V_m55C.lib
EQ_MEMORY_LEF = $(KIT)/sg13g2_sram/lef/$(EQ_MEMORY).lef
TOP_MEMORY_LIB = $(KIT)/sg13g2_sram/lib/$(TOP_MEMORY)_slow_1p08V_125C.lib
TOP_MEMORY_LEF = $(KIT)/sg13g2_sram/lef/$(TOP_MEMORY).lef
export STD_LIB EQ_MEMORY_LIB EQ_MEMORY_LEF EQ_TAPS THREADS

# SOURCES
EQ_RTL = rtl/fmtrx_eq.sv $(sort $(wildcard rtl/eq_*.sv)) rtl/sram_tp_256x32.sv rtl/clock_gate.sv
TOP_RTL = $(filter-out $(EQ_RTL),$(sort $(wildcard rtl/*.sv))) rtl/fmtrx_eq.sv rtl/clock_gate.sv
FLOW_COMMON = flow/read_design.tcl flow/settings/common.tcl

EQ = $(BUILD)/fmtrx_eq
TOP = $(BUILD)/fmtrx
# $(call corner_spef,STEM,CORNER): a stage's parasitics for a corner, as the flow writes them.
corner_spef = $(if $(filter typ,$(2)),$(1).spef,$(1).$(2).spef)

.PHONY: all fmtrx_eq fmtrx ci ci-flow equivalence early-inputs early check-floorplan check-floorplan-bad check-floorplan-top \
        images clean FORCE
all: fmtrx_eq fmtrx check-floorplan check-floorplan-bad equivalence images
fmtrx_eq: $(EQ)/final.gds $(EQ)/views/fmtrx_eq.lef $(foreach corner,slow typ fast,$(EQ)/views/fmtrx_eq_$(corner).lib)
fmtrx: $(TOP)/final.gds $(TOP)/views/fmtrx.lef $(foreach corner,slow typ fast,$(TOP)/views/fmtrx_$(corner).lib) \
  $(TOP)/views/pin_order.txt

# CONTENT HASHES
# A stage's hash file changes its date only when the content of its inputs, settings or tools changes,
# so a stage is redone for a new input and never for a new date alone.
%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(HASH_TEXT)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# EXTRACTION
# Parasitics come from OpenROAD's extractor, which sign-off runs too, on each stage's DEF. The router's own
# extraction, with the same rules and via resistances, read 7 to 14% more capacitance on the top's clock
# nets (run 53).
EXTRACTOR = openroad -no_splash -no_init -threads $(THREADS) -exit
EXTRACTOR_VERSION := $(shell openroad -version 2>&1 | head -1)

# $(call pnr_stage,LEVEL,STAGE,SCRIPT,INPUT,SDC,MACRO_LEFS,MACRO_LIBS[,CORNER])
define pnr_stage
$(BUILD)/$(1)/$(2).hash: $(3) $(4) $(5) $(FLOW_COMMON) flow/settings/$(1).tcl $(6) $(7)
$(BUILD)/$(1)/$(2).hash: HASH_TEXT = $(TOOL_VERSIONS) EXTRACTOR=$(EXTRACTOR_VERSION) THREADS=$(THREADS) CORNER=$(8)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	@echo "== $(1) $(2)"
	FLOW_TOP=$(1) FLOW_INPUT=$(4) FLOW_OUTPUT=$(BUILD)/$(1)/$(2) FLOW_SDC=$(5) FLOW_THREADS=$(THREADS) \
	  FLOW_EXTRACTOR="$(PIN) $(EXTRACTOR)" \
	  FLOW_MACRO_LEFS="$(6)" FLOW_MACRO_LIBS="$(7)" FLOW_CORNER=$(or $(8),slow) $$(STAGE_ENV_$(1)_$(2)) \
	  $(PNR_RUN) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
	@grep -h "^$(2):" $(BUILD)/$(1)/$(2).log || true
endef

# PARTITION SYNTHESIS
$(EQ)/synth.hash: $(EQ_RTL) tools/synth.tcl constraints/fmtrx_eq.func_plc.sdc
$(EQ)/synth.hash: HASH_TEXT = $(TOOL_VERSIONS) EQ_TAPS=$(EQ_TAPS) $(STD_LIB) $(EQ_MEMORY_LIB) $(TECH_LEF) $(STD_LEF)
$(EQ)/synth/netlist.v: $(EQ)/synth.hash
	@echo "== fmtrx_eq synth"
	@rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=fmtrx_eq SYNTH_RTL="$(EQ_RTL)" SYNTH_PARAMETERS="EQ_TAPS=$(EQ_TAPS)" SYNTH_BLACKBOXES="" \
	  SYNTH_LIBS="$(STD_LIB) $(EQ_MEMORY_LIB)" SYNTH_LEFS="$(TECH_LEF) $(STD_LEF) $(EQ_MEMORY_LEF)" \
	  SYNTH_SDC=constraints/fmtrx_eq.func_plc.sdc SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/results.txt

# PARTITION LAYOUT
EQ_MACROS = $(EQ_MEMORY_LEF)
EQ_VIEWS = $(EQ_MEMORY_LIB)
$(eval $(call pnr_stage,fmtrx_eq,floorplan,flow/fmtrx_eq/floorplan.tcl,$(EQ)/synth/netlist.v,constraints/fmtrx_eq.func_plc.sdc,$(EQ_MACROS),$(EQ_VIEWS)))
$(eval $(call pnr_stage,fmtrx_eq,pdn,flow/fmtrx_eq/pdn.tcl,$(EQ)/floorplan.odb,constraints/fmtrx_eq.func_plc.sdc,$(EQ_MACROS),$(EQ_VIEWS)))
$(eval $(call pnr_stage,fmtrx_eq,scan,flow/scan_swap.tcl,$(EQ)/pdn.odb,constraints/fmtrx_eq.func_plc.sdc,$(EQ_MACROS),$(EQ_VIEWS)))
$(eval $(call pnr_stage,fmtrx_eq,place,flow/place.tcl,$(EQ)/scan.odb,constraints/fmtrx_eq.func_plc.sdc,$(EQ_MACROS),$(EQ_VIEWS)))
$(EQ)/place.hash: flow/scan_stitch.tcl flow/spares.tcl flow/spare_flops.tcl flow/tie_cells.tcl
$(EQ)/place.def $(EQ)/place.v: $(EQ)/place.odb
	@touch -c $@
	@touch -c $@
$(eval $(call pnr_stage,fmtrx_eq,tree,flow/cts.tcl,$(EQ)/place.odb,constraints/fmtrx_eq.func_plc.sdc,$(EQ_MACROS),$(EQ_VIEWS)))
$(eval $(call pnr_stage,fmtrx_eq,route,flow/route.tcl,$(EQ)/tree.odb,constraints/fmtrx_eq.func_plc.sdc,$(EQ_MACROS),$(EQ_VIEWS)))
$(EQ)/route.spef: $(EQ)/route.odb
	@touch -c $@
$(eval $(call pnr_stage,fmtrx_eq,eco,flow/eco.tcl,$(EQ)/route.odb,constraints/fmtrx_eq.func_plc.sdc,$(EQ_MACROS),$(EQ_VIEWS)))
$(EQ)/eco.hash: $(EQ)/route.spef
$(eval $(call pnr_stage,fmtrx_eq,final,flow/final.tcl,$(EQ)/eco.odb,constraints/fmtrx_eq.func_plc.sdc,$(EQ_MACROS),$(EQ_VIEWS)))
$(EQ)/final.def: $(EQ)/final.odb
	@touch -c $@
# Hold is repaired at the fast corner too once the tree stands.
$(EQ)/tree.hash $(EQ)/route.hash $(EQ)/eco.hash $(EQ)/final.hash: $(EQ_MEMORY_LIB_fast)
STAGE_ENV_fmtrx_eq_tree = FLOW_MACRO_LIBS_FAST="$(EQ_MEMORY_LIB_fast)"
STAGE_ENV_fmtrx_eq_route = FLOW_MACRO_LIBS_FAST="$(EQ_MEMORY_LIB_fast)"
STAGE_ENV_fmtrx_eq_eco = FLOW_MACRO_LIBS_FAST="$(EQ_MEMORY_LIB_fast)"
STAGE_ENV_fmtrx_eq_final = FLOW_MACRO_LIBS_FAST="$(EQ_MEMORY_LIB_fast)"

# PARTITION GDS
# The routed DEF with the kit's cell and memory layouts, pins on the kit's pin datatype.
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
EQ_MEMORY_GDS = $(KIT)/sg13g2_sram/gds/$(EQ_MEMORY).gds
STD_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
GDS_VERSION := $(shell klayout -v 2>&1 | head -1)
$(EQ)/gds.hash: $(EQ)/final.def flow/gds.py $(EQ_MEMORY_GDS) $(STD_GDS) $(PLATFORM)/sg13g2.map $(TECH_LEF) $(STD_LEF) \
  $(EQ_MACROS)
$(EQ)/gds.hash: HASH_TEXT = $(GDS_VERSION)
$(EQ)/final.gds: $(EQ)/gds.hash
	@echo "== fmtrx_eq gds"
	$(PIN) klayout -b -r flow/gds.py -rd def=$(EQ)/final.def -rd gds=$@ -rd top=fmtrx_eq -rd map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(STD_LEF) $(EQ_MACROS)" -rd cells="$(STD_GDS) $(EQ_MEMORY_GDS)" \
	  > $(EQ)/gds.log 2>&1 || { grep -v BLOCKAGE $(EQ)/gds.log | tail -20; exit 1; }
	@grep -h "^gds:" $(EQ)/gds.log

# PARTITION VIEWS
# One session a corner. The views are written without the ports' driving cell, which would otherwise be
# counted into every arc.
$(EQ)/view.sdc: constraints/fmtrx_eq.func_plc.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(foreach corner,slow typ fast,$(eval $(call pnr_stage,fmtrx_eq,views_$(corner),flow/views.tcl,$(EQ)/final.odb,$(EQ)/view.sdc,$(EQ_MACROS),$(EQ_MEMORY_LIB_$(corner)),$(corner))))
$(EQ)/views/fmtrx_eq.lef: $(EQ)/views_slow.odb
$(foreach corner,slow typ fast,$(eval $(EQ)/views/fmtrx_eq_$(corner).lib: $(EQ)/views_$(corner).odb))
$(foreach corner,slow typ fast,$(eval $(call corner_spef,$(EQ)/views_$(corner),$(corner)): $(EQ)/views_$(corner).odb ; @touch -c $$@))

# The func_plc view of each corner serves every mode, because the partition has one clock pin and the test
# controls only steer muxes whose arcs the view keeps in every mode. The func_tp and scan_shift views are
# written beside it, for make view-modes to show that.
EQ_OTHER_MODES = func_tp scan_shift
$(EQ)/view_%.sdc: constraints/fmtrx_eq.%.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(foreach mode,$(EQ_OTHER_MODES),$(foreach corner,slow typ fast,\
  $(eval $(call pnr_stage,fmtrx_eq,views_$(mode)_$(corner),flow/views.tcl,$(EQ)/final.odb,$(EQ)/view_$(mode).sdc,$(EQ_MACROS),$(EQ_MEMORY_LIB_$(corner)),$(corner)))\
  $(eval STAGE_ENV_fmtrx_eq_views_$(mode)_$(corner) = FLOW_VIEW=fmtrx_eq_$(mode)_$(corner))\
  $(eval $(EQ)/views/fmtrx_eq_$(mode)_$(corner).lib: $(EQ)/views_$(mode)_$(corner).odb ; @touch -c $$@)))
EQ_MODE_VIEWS = $(foreach mode,$(EQ_OTHER_MODES),$(foreach corner,slow typ fast,$(EQ)/views/fmtrx_eq_$(mode)_$(corner).lib))
$(EQ)/views/modes.txt: $(foreach corner,slow typ fast,$(EQ)/views/fmtrx_eq_$(corner).lib) $(EQ_MODE_VIEWS) scripts/view_modes.py
	python3 scripts/view_modes.py --views $(EQ)/views --cell fmtrx_eq --modes $(EQ_OTHER_MODES) > $@.new; \
	  status=$$?; cat $@.new; mv $@.new $@; exit $$status
view-modes: $(EQ)/views/modes.txt

# The bad copy of the slow func_tp view has 5 ps more on the first setup table, and the comparison must
# reject it.
VIEW_MODES_BAD = $(BUILD)/checks/view_modes_bad
$(VIEW_MODES_BAD)/fmtrx_eq_func_tp_slow.lib: $(EQ)/views/fmtrx_eq_func_tp_slow.lib $(EQ)/views/fmtrx_eq_slow.lib
	@mkdir -p $(@D)
	cp $(EQ)/views/fmtrx_eq_slow.lib $(@D)/
	awk '/timing_type : setup_rising/ { armed = 1 } \
	  armed && /values\("/ { match($$0, /[0-9.]+/); value = substr($$0, RSTART, RLENGTH) + 0.005; \
	    $$0 = substr($$0, 1, RSTART - 1) value substr($$0, RSTART + RLENGTH); armed = 0; done = 1 } \
	  { print } END { exit !done }' $< > $@
view-modes-bad: $(VIEW_MODES_BAD)/fmtrx_eq_func_tp_slow.lib scripts/view_modes.py
	@if python3 scripts/view_modes.py --views $(VIEW_MODES_BAD) --cell fmtrx_eq --modes func_tp --corners slow \
	  > $(VIEW_MODES_BAD)/check.log; then \
	  cat $(VIEW_MODES_BAD)/check.log; echo "view-modes-bad: the comparison passed a changed setup table"; exit 1; \
	elif ! grep -q "against func_plc, slow: .* 5.00 ps .* FAIL$$" $(VIEW_MODES_BAD)/check.log; then \
	  cat $(VIEW_MODES_BAD)/check.log; echo "view-modes-bad: the comparison failed, but not on the changed table"; exit 1; \
	else grep "FAIL$$" $(VIEW_MODES_BAD)/check.log; echo "view-modes-bad: rejected as it must be"; fi
.PHONY: view-modes view-modes-bad

# TOP SYNTHESIS
# The partitions are black boxes, timed by the partition's own view.
TOP_LIBS = $(STD_LIB) $(TOP_MEMORY_LIB) $(EQ)/views/fmtrx_eq_slow.lib
$(TOP)/synth.hash: $(TOP_RTL) tools/synth.tcl constraints/fmtrx.func_plc.sdc $(EQ)/views/fmtrx_eq_slow.lib
$(TOP)/synth.hash: HASH_TEXT = $(TOOL_VERSIONS) $(STD_LIB) $(TOP_MEMORY_LIB) $(TECH_LEF) $(STD_LEF)
$(TOP)/synth/netlist.v: $(TOP)/synth.hash
	@echo "== fmtrx synth"
	@rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=fmtrx SYNTH_RTL="$(TOP_RTL)" SYNTH_PARAMETERS="" SYNTH_BLACKBOXES="fmtrx_eq" \
	  SYNTH_LIBS="$(TOP_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(STD_LEF) $(TOP_MEMORY_LEF) $(EQ)/views/fmtrx_eq.lef" \
	  SYNTH_SDC=constraints/fmtrx.func_plc.sdc SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/results.txt

# TOP LAYOUT
TOP_MACROS = $(TOP_MEMORY_LEF) $(EQ)/views/fmtrx_eq.lef
TOP_VIEWS = $(TOP_MEMORY_LIB) $(EQ)/views/fmtrx_eq_slow.lib
$(eval $(call pnr_stage,fmtrx,floorplan,flow/fmtrx/floorplan.tcl,$(TOP)/synth/netlist.v,constraints/fmtrx.func_plc.sdc,$(TOP_MACROS),$(TOP_VIEWS)))
$(eval $(call pnr_stage,fmtrx,pdn,flow/fmtrx/pdn.tcl,$(TOP)/floorplan.odb,constraints/fmtrx.func_plc.sdc,$(TOP_MACROS),$(TOP_VIEWS)))
$(eval $(call pnr_stage,fmtrx,scan,flow/scan_swap.tcl,$(TOP)/pdn.odb,constraints/fmtrx.func_plc.sdc,$(TOP_MACROS),$(TOP_VIEWS)))
$(eval $(call pnr_stage,fmtrx,place,flow/place.tcl,$(TOP)/scan.odb,constraints/fmtrx.func_plc.sdc,$(TOP_MACROS),$(TOP_VIEWS)))
$(TOP)/place.hash: flow/scan_stitch.tcl flow/fmtrx/regions.tcl flow/spares.tcl flow/spare_flops.tcl flow/tie_cells.tcl flow/fmtrx/fences.tcl flow/fmtrx/reset_tree.tcl
$(TOP)/place.def: $(TOP)/place.odb
	@touch -c $@
$(eval $(call pnr_stage,fmtrx,tree,flow/fmtrx/tree.tcl,$(TOP)/place.odb,constraints/fmtrx.func_plc.sdc,$(TOP_MACROS),$(TOP_VIEWS)))
$(TOP)/tree.hash: flow/fmtrx/clock_arrivals.tcl flow/fmtrx/fences.tcl flow/fmtrx/clock_balance.tcl
# Hold in shift, where the ring domain runs ahead of the clk_core tree, at both corners.
TOP_VIEWS_FAST = $(KIT)/sg13g2_sram/lib/$(TOP_MEMORY)_fast_1p32V_m55C.lib $(EQ)/views/fmtrx_eq_fast.lib
$(eval $(call pnr_stage,fmtrx,shift,flow/fmtrx/shift.tcl,$(TOP)/tree.odb,constraints/fmtrx.scan_shift.sdc,$(TOP_MACROS),$(TOP_VIEWS)))
$(TOP)/shift.hash: flow/fmtrx/fences.tcl flow/fmtrx/ring_hold.tcl $(TOP_VIEWS_FAST)
STAGE_ENV_fmtrx_shift = FLOW_MACRO_LIBS_FAST="$(TOP_VIEWS_FAST)"
$(eval $(call pnr_stage,fmtrx,route,flow/fmtrx/route.tcl,$(TOP)/shift.odb,constraints/fmtrx.func_plc.sdc,$(TOP_MACROS),$(TOP_VIEWS)))
$(TOP)/route.hash: flow/fmtrx/clock_arrivals.tcl flow/fmtrx/fences.tcl flow/fmtrx/clock_balance.tcl
# Repairs on the routed database, first in func_plc, then in shift.
$(TOP)/route.spef: $(TOP)/route.odb
	@touch -c $@
$(eval $(call pnr_stage,fmtrx,eco,flow/fmtrx/eco.tcl,$(TOP)/route.odb,constraints/fmtrx.func_plc.sdc,$(TOP_MACROS),$(TOP_VIEWS)))
$(TOP)/eco.hash: $(TOP)/route.spef flow/fmtrx/fences.tcl flow/fmtrx/ring_hold.tcl $(TOP_VIEWS_FAST)
$(TOP)/eco.spef: $(TOP)/eco.odb
	@touch -c $@
$(eval $(call pnr_stage,fmtrx,eco_shift,flow/fmtrx/eco.tcl,$(TOP)/eco.odb,constraints/fmtrx.scan_shift.sdc,$(TOP_MACROS),$(TOP_VIEWS)))
$(TOP)/eco_shift.hash: $(TOP)/eco.spef flow/fmtrx/fences.tcl flow/fmtrx/ring_hold.tcl $(TOP_VIEWS_FAST)
STAGE_ENV_fmtrx_eco = FLOW_MACRO_LIBS_FAST="$(TOP_VIEWS_FAST)"
STAGE_ENV_fmtrx_eco_shift = FLOW_MACRO_LIBS_FAST="$(TOP_VIEWS_FAST)" ECO_RING_HOLD=1
$(eval $(call pnr_stage,fmtrx,final,flow/fmtrx/final.tcl,$(TOP)/eco_shift.odb,constraints/fmtrx.func_plc.sdc,$(TOP_MACROS),$(TOP_VIEWS)))
$(TOP)/final.hash: flow/fmtrx/clock_arrivals.tcl
$(TOP)/final.def: $(TOP)/final.odb
	@touch -c $@

# TOP VIEWS
# As for the partition: one session a corner, without the ports' driving cell, each with the partitions' and
# memories' views of its corner. Each mode has its own view too, because each stops a different clock at the
# mux: the func_plc view has no arc from clk_tp, the func_tp view none from clk_plc.
TOP_MODES = func_plc func_tp scan_shift
TOP_MEMORY_LIB_slow = $(TOP_MEMORY_LIB)
TOP_MEMORY_LIB_typ = $(KIT)/sg13g2_sram/lib/$(TOP_MEMORY)_typ_1p20V_25C.lib
TOP_MEMORY_LIB_fast = $(KIT)/sg13g2_sram/lib/$(TOP_MEMORY)_fast_1p32V_m55C.lib
$(TOP)/view_%.sdc: constraints/fmtrx.%.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(foreach mode,$(TOP_MODES),$(foreach corner,slow typ fast,\
  $(eval $(call pnr_stage,fmtrx,views_$(mode)_$(corner),flow/fmtrx/views.tcl,$(TOP)/final.odb,$(TOP)/view_$(mode).sdc,$(TOP_MACROS),$(TOP_MEMORY_LIB_$(corner)) $(EQ)/views/fmtrx_eq_$(corner).lib,$(corner)))\
  $(eval STAGE_ENV_fmtrx_views_$(mode)_$(corner) = FLOW_VIEW=fmtrx_$(mode)_$(corner))\
  $(eval $(TOP)/views/fmtrx_$(mode)_$(corner).lib: $(TOP)/views_$(mode)_$(corner).odb ; @touch -c $$@)))
TOP_MODE_VIEWS = $(foreach mode,$(TOP_MODES),$(foreach corner,slow typ fast,$(TOP)/views/fmtrx_$(mode)_$(corner).lib))
fmtrx fmtrx.views: $(TOP_MODE_VIEWS)
$(TOP)/views/fmtrx.lef: $(TOP)/views_func_plc_slow.odb
	@touch -c $@
$(foreach corner,slow typ fast,$(eval $(call corner_spef,$(TOP)/views_func_plc_$(corner),$(corner)): $(TOP)/views_func_plc_$(corner).odb ; @touch -c $$@))
# The func_plc views under their earlier names.
$(foreach corner,slow typ fast,$(eval $(TOP)/views/fmtrx_$(corner).lib: $(TOP)/views/fmtrx_func_plc_$(corner).lib ; cp $$< $$@))
# The west and east pin orders for the chip's front end and demapper.
$(TOP)/views/pin_order.txt: $(TOP)/final.def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< > $@

# TOP GDS
# The partition comes in as a cell from its own GDS, beside the kit's cells and the top memories.
TOP_MEMORY_GDS = $(KIT)/sg13g2_sram/gds/$(TOP_MEMORY).gds
$(TOP)/gds.hash: $(TOP)/final.def $(EQ)/final.gds flow/gds.py $(TOP_MEMORY_GDS) $(STD_GDS) $(PLATFORM)/sg13g2.map \
  $(TECH_LEF) $(STD_LEF) $(TOP_MACROS)
$(TOP)/gds.hash: HASH_TEXT = $(GDS_VERSION)
$(TOP)/final.gds: $(TOP)/gds.hash
	@echo "== fmtrx gds"
	$(PIN) klayout -b -r flow/gds.py -rd def=$(TOP)/final.def -rd gds=$@ -rd top=fmtrx -rd map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(STD_LEF) $(TOP_MACROS)" -rd cells="$(STD_GDS) $(TOP_MEMORY_GDS) $(EQ)/final.gds" \
	  > $(TOP)/gds.log 2>&1 || { grep -v BLOCKAGE $(TOP)/gds.log | tail -20; exit 1; }
	@grep -h "^gds:" $(TOP)/gds.log

# LEVEL AND STAGE TARGETS
fmtrx_eq.synth: $(EQ)/synth/netlist.v
fmtrx_eq.floorplan: $(EQ)/floorplan.odb
fmtrx_eq.pdn: $(EQ)/pdn.odb
fmtrx_eq.scan: $(EQ)/scan.odb
fmtrx_eq.place: $(EQ)/place.odb
fmtrx_eq.tree: $(EQ)/tree.odb
fmtrx_eq.route: $(EQ)/route.odb
fmtrx_eq.eco: $(EQ)/eco.odb
fmtrx_eq.final: $(EQ)/final.odb $(EQ)/final.gds
fmtrx_eq.views: $(foreach corner,slow typ fast,$(EQ)/views/fmtrx_eq_$(corner).lib)
fmtrx.synth: $(TOP)/synth/netlist.v
fmtrx.floorplan: $(TOP)/floorplan.odb
fmtrx.pdn: $(TOP)/pdn.odb
fmtrx.scan: $(TOP)/scan.odb
fmtrx.place: $(TOP)/place.odb
fmtrx.tree: $(TOP)/tree.odb
fmtrx.shift: $(TOP)/shift.odb
fmtrx.route: $(TOP)/route.odb
fmtrx.eco: $(TOP)/eco.odb
fmtrx.eco_shift: $(TOP)/eco_shift.odb
fmtrx.final: $(TOP)/final.odb $(TOP)/final.gds
fmtrx.views: $(foreach corner,slow typ fast,$(TOP)/views/fmtrx_$(corner).lib)
.PHONY: fmtrx_eq.synth fmtrx_eq.floorplan fmtrx_eq.pdn fmtrx_eq.scan fmtrx_eq.place fmtrx_eq.tree fmtrx_eq.route fmtrx_eq.eco fmtrx_eq.final fmtrx_eq.views \
        fmtrx.synth fmtrx.floorplan fmtrx.pdn fmtrx.scan fmtrx.place fmtrx.tree fmtrx.shift fmtrx.route fmtrx.eco fmtrx.eco_shift fmtrx.final fmtrx.views

# EQUIVALENCE
$(EQ)/equivalence.hash: $(EQ)/place.odb $(EQ)/synth/netlist.v $(EQ_RTL) tools/equivalence.sh flow/netlist_without_scan.tcl
$(EQ)/equivalence.hash: HASH_TEXT = $(TOOL_VERSIONS) EQ_TAPS=$(EQ_TAPS)
$(EQ)/equivalence/passed: $(EQ)/equivalence.hash
	@echo "== fmtrx_eq equivalence"
	$(PIN) tools/equivalence.sh $(EQ)/equivalence $(EQ)/place.odb $(EQ)/synth/stages $(EQ_RTL) \
	  > $(EQ)/equivalence.log 2>&1 || { tail -30 $(EQ)/equivalence.log; exit 1; }
	@grep -h "Verdict" $(EQ)/equivalence.log
	@touch $@
equivalence: $(EQ)/equivalence/passed

# FLOORPLAN CHECK
# The bad input is the placed partition with one memory turned and one data pin moved to the clock edge,
# and the check must reject it.
CHECK_FLOORPLAN = $(PNR_RUN)
$(EQ)/check_floorplan.ok: $(EQ)/place.def scripts/check_floorplan.tcl flow/settings/fmtrx_eq.tcl
	LEVEL=fmtrx_eq DEF=$(EQ)/place.def MACRO_LEFS="$(EQ_MACROS)" $(CHECK_FLOORPLAN) scripts/check_floorplan.tcl
	@touch $@
$(EQ)/bad/place.def: $(EQ)/place.def scripts/make_bad_floorplan.tcl
	@mkdir -p $(@D)
	DEF=$(EQ)/place.def BAD_DEF=$@ MACRO_LEFS="$(EQ_MACROS)" $(CHECK_FLOORPLAN) scripts/make_bad_floorplan.tcl \
	  > $(@D)/make.log 2>&1 || { tail -20 $(@D)/make.log; exit 1; }
check-floorplan: $(EQ)/check_floorplan.ok
check-floorplan-top: $(TOP)/place.def scripts/check_floorplan.tcl flow/settings/fmtrx.tcl
	LEVEL=fmtrx DEF=$(TOP)/place.def MACRO_LEFS="$(TOP_MACROS)" $(CHECK_FLOORPLAN) scripts/check_floorplan.tcl
check-floorplan-bad: $(EQ)/bad/place.def
	@if LEVEL=fmtrx_eq DEF=$< MACRO_LEFS="$(EQ_MACROS)" $(CHECK_FLOORPLAN) scripts/check_floorplan.tcl \
	  > $(EQ)/bad/check.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else grep "^FAIL" $(EQ)/bad/check.log; echo "check-floorplan-bad: rejected as it must be"; fi

# EARLY SIGN-OFF INPUTS
early-inputs: $(EQ)/place.def $(TOP)/synth/netlist.v $(foreach corner,slow typ fast,$(EQ)/views/fmtrx_eq_$(corner).lib)
early: early-inputs
	signoff run signoff/fmtrx_eq.toml --early $(EQ)/place.def
	signoff run signoff/fmtrx.toml --early $(TOP)/synth/netlist.v

# IMAGES
$(EQ)/place.png: $(EQ)/place.def flow/image.tcl
	DEF=$< IMAGE=$@ MACRO_LEFS="$(EQ_MACROS)" QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_splash flow/image.tcl \
	  > $(EQ)/image.log 2>&1 || { tail -20 $(EQ)/image.log; exit 1; }
$(TOP)/place.png: $(TOP)/place.def flow/image.tcl
	DEF=$< IMAGE=$@ MACRO_LEFS="$(TOP_MACROS)" QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_splash flow/image.tcl \
	  > $(TOP)/image.log 2>&1 || { tail -20 $(TOP)/image.log; exit 1; }
# The routed levels, at 2 and 4 um a pixel, for the documents.
$(EQ)/final.png: $(EQ)/final.def flow/image.tcl
	DEF=$< IMAGE=$@ IMAGE_RESOLUTION=2.0 MACRO_LEFS="$(EQ_MACROS)" QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit \
	  -no_splash flow/image.tcl > $(EQ)/image_final.log 2>&1 || { tail -20 $(EQ)/image_final.log; exit 1; }
$(TOP)/final.png: $(TOP)/final.def flow/image.tcl
	DEF=$< IMAGE=$@ IMAGE_RESOLUTION=4.0 MACRO_LEFS="$(TOP_MACROS)" QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit \
	  -no_splash flow/image.tcl > $(TOP)/image_final.log 2>&1 || { tail -20 $(TOP)/image_final.log; exit 1; }
images: $(EQ)/place.png $(TOP)/place.png $(EQ)/final.png $(TOP)/final.png

# CI
# The partition through placement with its checks, and the floorplan check on it and on a bad copy.
ci-flow: $(EQ)/place.odb check-floorplan check-floorplan-bad
ci: ci-flow equivalence early-inputs

clean:
	rm -rf $(EQ) $(TOP)

# NETLIST SIMULATION
# Scan shift, reset from X and the band switch on the placed netlists. The top's netlist is written before
# the placement checks, so it can be simulated while those still fail. Each bad input must fail its check.
CHECKS = $(BUILD)/checks
EQ_NETLIST = $(EQ)/place.v
TOP_NETLIST = $(TOP)/place.v
SIM_ENV = SIM_THREADS=$(THREADS)
$(TOP)/place.v: $(TOP)/place.odb
	@touch -c $@

scan-shift: $(EQ_NETLIST) $(TOP_NETLIST)
	$(SIM_ENV) $(PIN) scripts/scan_shift.sh fmtrx_eq $(CHECKS)/scan_shift_eq $(EQ_NETLIST) $(EQ)/place.log
	$(SIM_ENV) $(PIN) scripts/scan_shift.sh fmtrx $(CHECKS)/scan_shift_top $(EQ_NETLIST) $(EQ)/place.log \
	  $(TOP_NETLIST) $(TOP)/place.log

# The bad copy has the scan input of one flop in the middle of the netlist tied low, which cuts its chain.
$(CHECKS)/scan_cut/place.v: $(EQ_NETLIST)
	@mkdir -p $(@D)
	awk '/\.SCD\(/ && ++count == 2000 { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); cut = 1 } { print } \
	  END { exit !cut }' $< > $@
scan-shift-bad: $(CHECKS)/scan_cut/place.v
	@if $(SIM_ENV) $(PIN) scripts/scan_shift.sh fmtrx_eq $(CHECKS)/scan_cut $< $(EQ)/place.log; then \
	  echo "scan-shift-bad: the check passed a cut chain"; exit 1; \
	else echo "scan-shift-bad: rejected as it must be"; fi

reset-xcheck: $(EQ_NETLIST) $(TOP_NETLIST)
	$(SIM_ENV) $(PIN) scripts/reset_xcheck.sh fmtrx_eq rtl $(CHECKS)/reset_eq_rtl $(EQ_RTL)
	$(SIM_ENV) $(PIN) scripts/reset_xcheck.sh fmtrx rtl $(CHECKS)/reset_top_rtl $(sort $(wildcard rtl/*.sv))
	$(SIM_ENV) $(PIN) scripts/reset_xcheck.sh fmtrx_eq netlist $(CHECKS)/reset_eq $(EQ_NETLIST)
	$(SIM_ENV) $(PIN) scripts/reset_xcheck.sh fmtrx netlist $(CHECKS)/reset_top $(EQ_NETLIST) $(TOP_NETLIST)

# The bad copy has the partition's rst_n taken off its input buffer, which is then tied high.
$(CHECKS)/reset_cut/place.v: $(EQ_NETLIST)
	@mkdir -p $(@D)
	sed 's/(\.A(rst_n),/(.A(1'"'"'b1),/' $< > $@
	grep -q "(.A(1'b1)," $@
reset-xcheck-bad: $(CHECKS)/reset_cut/place.v
	@if RESET_SEEDS=1 $(SIM_ENV) $(PIN) scripts/reset_xcheck.sh fmtrx_eq netlist $(CHECKS)/reset_cut $<; then \
	  echo "reset-xcheck-bad: the check passed a partition without reset"; exit 1; \
	else echo "reset-xcheck-bad: rejected as it must be"; fi

# The band switch runs on the routed netlists. The RTL runs the same plan first, and every symbol of the
# netlist run must equal its symbol there.
EQ_ROUTED = $(EQ)/final.v
TOP_ROUTED = $(TOP)/final.v
BAND_SWITCH = $(CHECKS)/band_switch
BAND_SWITCH_SEED = 1
$(EQ_ROUTED): $(EQ)/final.odb
	@touch -c $@
$(TOP_ROUTED): $(TOP)/final.odb
	@touch -c $@

$(BAND_SWITCH)/rtl/symbols.txt: $(sort $(wildcard rtl/*.sv)) tests/netlist/band_switch_tb.sv scripts/band_switch_sim.sh \
  tests/cases/band_switch/adc.hex tests/cases/band_switch/proto.hex tb/band_select_check.sv scripts/band_switch_nets.py
	$(SIM_ENV) $(PIN) scripts/band_switch_sim.sh $(@D) rtl $(BAND_SWITCH_SEED) - $(sort $(wildcard rtl/*.sv))
band-switch: $(BAND_SWITCH)/rtl/symbols.txt $(EQ_ROUTED) $(TOP_ROUTED)
	$(SIM_ENV) $(PIN) scripts/band_switch_sim.sh $(BAND_SWITCH)/routed timed $(BAND_SWITCH_SEED) $< \
	  $(EQ_ROUTED) $(TOP_ROUTED)

# The bad copy has bit 10 of the filter bank's I output stuck at 0. Order, phases and unknown values stay
# right, so only the value check can reject it, over the first 20 switches of the same plan.
$(BAND_SWITCH)/bad/final.v: $(TOP_ROUTED)
	@mkdir -p $(@D)
	awk '/u_filter_bank\.u_output_stage\.out_i\[10\]\$$_DFF/ { found = 1 } \
	  found && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)"); found = 0; cut = 1 } { print } END { exit !cut }' $< > $@
band-switch-bad: $(BAND_SWITCH)/rtl/symbols.txt $(EQ_ROUTED) $(BAND_SWITCH)/bad/final.v
	@if BAND_SWITCH_PLUSARGS=+switches=20 $(SIM_ENV) $(PIN) scripts/band_switch_sim.sh $(BAND_SWITCH)/bad timed \
	  $(BAND_SWITCH_SEED) $< $(EQ_ROUTED) $(BAND_SWITCH)/bad/final.v; then \
	  echo "band-switch-bad: the check passed a broken filter bank"; exit 1; \
	elif ! grep -q "symbols differ from the reference" $(BAND_SWITCH)/bad/sim.log; then \
	  echo "band-switch-bad: the run failed, but not on the symbol values"; exit 1; \
	else echo "band-switch-bad: rejected as it must be"; fi

# The band switch in traffic runs at each corner with a seed of its own, all three at once. The RTL replays
# the inputs that each netlist run saw, cycle by cycle, and every symbol must equal the replay's. With
# BAND_TRAFFIC_WIRES=1 the netlist runs take wire delays as well, from a timing session of both routed levels
# with their parasitics at each corner, turned into delays on the input pins of the loads. That makes them
# about five times slower, so it is not the default.
BAND_TRAFFIC_WIRES = 0
BAND_TRAFFIC = $(CHECKS)/band_switch_traffic$(if $(filter 1,$(BAND_TRAFFIC_WIRES)),_wires)
BAND_TRAFFIC_SEEDS = typ:11 slow:12 fast:13
BAND_TRAFFIC_THREADS = 1
BAND_TRAFFIC_SOURCES = tests/netlist/band_switch_traffic_tb.sv tb/band_select_check.sv scripts/band_switch_traffic.sh \
  scripts/band_switch_nets.py scripts/band_switch_compare.py scripts/band_switch_sim.py
BAND_TRAFFIC_SDF = $(if $(filter 1,$(BAND_TRAFFIC_WIRES)),$(foreach run,$(BAND_TRAFFIC_SEEDS),$(BAND_TRAFFIC)/wires_$(firstword $(subst :, ,$(run))).sdf))
BAND_TRAFFIC_LIBS_typ = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(EQ_MEMORY_LIB_typ) \
  $(KIT)/sg13g2_sram/lib/$(TOP_MEMORY)_typ_1p20V_25C.lib
BAND_TRAFFIC_LIBS_slow = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(EQ_MEMORY_LIB_slow) \
  $(TOP_MEMORY_LIB)
BAND_TRAFFIC_LIBS_fast = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(EQ_MEMORY_LIB_fast) \
  $(KIT)/sg13g2_sram/lib/$(TOP_MEMORY)_fast_1p32V_m55C.lib
band_traffic = pids=; for run in $(2); do corner=$${run%%:*}; seed=$${run\#*:}; \
    BAND_SWITCH_SDF=$(if $(4),$(1)/wires_$$corner.sdf) SIM_THREADS=$(BAND_TRAFFIC_THREADS) $(PIN) \
      scripts/band_switch_traffic.sh $(1)/$$corner $$corner $$seed $(3) > $(1)/$$corner.log 2>&1 & \
    pids="$$pids $$!:$$corner"; done; \
  failed=0; for entry in $$pids; do wait $${entry%%:*} || failed=1; tail -8 $(1)/$${entry\#*:}.log; done; \
  exit $$failed

$(BAND_TRAFFIC)/wires_%.sdf: $(EQ_ROUTED) $(TOP_ROUTED) scripts/band_switch_sdf.tcl scripts/band_switch_sdf.py
	@mkdir -p $(@D)
	@SDF_EQ_NETLIST=$(EQ_ROUTED) SDF_EQ_SPEF=$(call corner_spef,$(EQ)/final,$*) SDF_TOP_NETLIST=$(TOP_ROUTED) SDF_TOP_SPEF=$(call corner_spef,$(TOP)/final,$*) \
	  SDF_LIBS="$(BAND_TRAFFIC_LIBS_$*)" SDF_OUTPUT=$(@D)/timing_$*.sdf $(PNR_RUN) scripts/band_switch_sdf.tcl \
	  > $(@D)/timing_$*.log 2>&1 || { tail -20 $(@D)/timing_$*.log; exit 1; }
	@grep '^sdf: ' $(@D)/timing_$*.log
	python3 scripts/band_switch_sdf.py --sdf $(@D)/timing_$*.sdf --partition $(EQ_ROUTED) --top $(TOP_ROUTED) --output $@
	@rm -f $(@D)/timing_$*.sdf

band-switch-traffic: $(EQ_ROUTED) $(TOP_ROUTED) $(BAND_TRAFFIC_SOURCES) $(BAND_TRAFFIC_SDF)
	@mkdir -p $(BAND_TRAFFIC)
	@$(call band_traffic,$(BAND_TRAFFIC),$(BAND_TRAFFIC_SEEDS),$(EQ_ROUTED) $(TOP_ROUTED),$(BAND_TRAFFIC_SDF))

# Nine broken copies of the routed top and a demapper that is too slow, at the typical corner without wire
# delays, side by side. Each must fail on the check that it was made for.
band-switch-traffic-bad: $(EQ_ROUTED) $(TOP_ROUTED) $(BAND_TRAFFIC_SOURCES) scripts/band_switch_traffic_bad.sh \
  scripts/band_switch_faults.py
	@SIM_THREADS=1 $(PIN) scripts/band_switch_traffic_bad.sh $(BAND_TRAFFIC)_bad 21 $(EQ_ROUTED) $(TOP_ROUTED)

# GLITCH POWER
# The bench's workload on both routed levels at the typical corner, once with cell and wire delays and once
# without delays, each counting toggles over the same window, and the power of every instance from each on
# the typical parasitics. The window is 48 rounds (3,072 clk_plc cycles) from round 192, after the
# equalizers have settled (scripts/glitch_power_window.py, round 187), and is checked against the round
# marks of the run without delays. GLITCH_LAYOUTS names the folder that holds both levels' final layouts.
GLITCH_LAYOUTS ?= $(BUILD)
GLITCH = $(CHECKS)/glitch_power
GLITCH_FROM_NS = 197918.4
GLITCH_TO_NS = 220958.4
GLITCH_ROUNDS = 48
GLITCH_EQ = $(GLITCH_LAYOUTS)/fmtrx_eq
GLITCH_TOP = $(GLITCH_LAYOUTS)/fmtrx
GLITCH_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(EQ_MEMORY_LIB_typ) $(TOP_MEMORY_LIB_typ)
GLITCH_SOURCES = tb/fmtrx_tb.sv tb/ring_master.sv tb/symbol_sink.sv tests/netlist/workload_rounds.sv \
  scripts/glitch_power_sim.sh scripts/glitch_power.py scripts/glitch_power.tcl scripts/glitch_power_window.py \
  scripts/band_switch_sim.py tools/simulate.sh
glitch_window = python3 scripts/glitch_power.py activity --saif $(GLITCH)/$(1)/activity.saif \
  --window-ns $$(awk 'BEGIN { print $(GLITCH_TO_NS) - $(GLITCH_FROM_NS) }') --output $(GLITCH)/$(1)/activity.txt

# The bench changes adc_* and sym_ready at the falling edge of clk_plc at the port, 3.75 ns after the rising
# edge, but the timed cell models reach the ADC port registers 3.85 to 4.13 ns after it, so with a short input
# path the registers take each sample a cycle early. Every wire from those ports therefore takes a quarter
# period more in both timed runs. The change then lands 5.625 ns after the edge, inside the SDC's window of
# 0.5 to 3.0 ns after the mean clock arrival for any arrival from 2.625 to 5.125 ns.
GLITCH_PORT_DELAYS = --port-delay 'adc_*=1.875' --port-delay 'sym_ready=1.875'

$(GLITCH)/wires.sdf $(GLITCH)/ports.sdf &: $(GLITCH_EQ)/final.v $(GLITCH_TOP)/final.v $(GLITCH_EQ)/final.spef \
  $(GLITCH_TOP)/final.spef scripts/band_switch_sdf.tcl scripts/band_switch_sdf.py
	@mkdir -p $(@D)
	@SDF_EQ_NETLIST=$(GLITCH_EQ)/final.v SDF_EQ_SPEF=$(GLITCH_EQ)/final.spef SDF_TOP_NETLIST=$(GLITCH_TOP)/final.v \
	  SDF_TOP_SPEF=$(GLITCH_TOP)/final.spef SDF_LIBS="$(BAND_TRAFFIC_LIBS_typ)" SDF_OUTPUT=$(@D)/timing.sdf \
	  $(PNR_RUN) scripts/band_switch_sdf.tcl > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }
	@grep '^sdf: ' $(@D)/timing.log
	python3 scripts/band_switch_sdf.py --sdf $(@D)/timing.sdf --partition $(GLITCH_EQ)/final.v --top $(GLITCH_TOP)/final.v \
	  $(GLITCH_PORT_DELAYS) --output $(@D)/wires.sdf
	python3 scripts/band_switch_sdf.py --sdf $(@D)/timing.sdf --partition $(GLITCH_EQ)/final.v --top $(GLITCH_TOP)/final.v \
	  $(GLITCH_PORT_DELAYS) --ports-only --output $(@D)/ports.sdf
	@rm -f $(@D)/timing.sdf

# The three runs go side by side, one core each: without delays, with cell delays alone and with cell and
# wire delays. On release 1.3 they took 2 minutes, 47 and 60 (run 60).
glitch-power: $(GLITCH)/wires.sdf $(GLITCH)/ports.sdf $(GLITCH_SOURCES)
	@SIM_THREADS=1 $(PIN) scripts/glitch_power_sim.sh $(GLITCH)/zero netlist $(GLITCH_FROM_NS) $(GLITCH_TO_NS) \
	  $(GLITCH_EQ)/final.v $(GLITCH_TOP)/final.v > $(GLITCH)/zero.log 2>&1 & zero=$$!; \
	GLITCH_SDF=$(GLITCH)/ports.sdf SIM_THREADS=1 $(PIN) scripts/glitch_power_sim.sh $(GLITCH)/cells timed \
	  $(GLITCH_FROM_NS) $(GLITCH_TO_NS) $(GLITCH_EQ)/final.v $(GLITCH_TOP)/final.v > $(GLITCH)/cells.log 2>&1 & cells=$$!; \
	GLITCH_SDF=$(GLITCH)/wires.sdf SIM_THREADS=1 $(PIN) scripts/glitch_power_sim.sh $(GLITCH)/timed timed \
	  $(GLITCH_FROM_NS) $(GLITCH_TO_NS) $(GLITCH_EQ)/final.v $(GLITCH_TOP)/final.v > $(GLITCH)/timed.log 2>&1; timed=$$?; \
	wait $$zero; zero=$$?; wait $$cells; cells=$$?; tail -q -n 2 $(GLITCH)/zero.log $(GLITCH)/cells.log $(GLITCH)/timed.log; \
	[ $$zero = 0 ] && [ $$cells = 0 ] && [ $$timed = 0 ]
	python3 scripts/glitch_power_window.py --rounds-log $(GLITCH)/zero/sim.log --from-ns $(GLITCH_FROM_NS) \
	  --to-ns $(GLITCH_TO_NS) --rounds $(GLITCH_ROUNDS) > $(GLITCH)/window.txt || { cat $(GLITCH)/window.txt; exit 1; }
	@tail -1 $(GLITCH)/window.txt
	$(call glitch_window,zero)
	$(call glitch_window,cells)
	$(call glitch_window,timed)
	@GLITCH_EQ_NETLIST=$(GLITCH_EQ)/final.v GLITCH_EQ_SPEF=$(GLITCH_EQ)/final.spef GLITCH_TOP_NETLIST=$(GLITCH_TOP)/final.v \
	  GLITCH_TOP_SPEF=$(GLITCH_TOP)/final.spef GLITCH_LIBS="$(GLITCH_LIBS)" \
	  GLITCH_RUNS="$(foreach run,zero cells timed,$(run) $(GLITCH)/$(run)/activity.txt $(GLITCH)/$(run)/power.tsv)" \
	  $(PNR_RUN) scripts/glitch_power.tcl > $(GLITCH)/power.log 2>&1 || { tail -20 $(GLITCH)/power.log; exit 1; }
	@grep '^power: ' $(GLITCH)/power.log
	python3 scripts/glitch_power.py units --eq $(GLITCH_EQ)/final.v --top $(GLITCH_TOP)/final.v \
	  --zero $(GLITCH)/zero/power.tsv --cells $(GLITCH)/cells/power.tsv --timed $(GLITCH)/timed/power.tsv \
	  --output $(GLITCH)/units.csv
.PHONY: glitch-power

netlist-checks: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad band-switch band-switch-bad \
  band-switch-traffic band-switch-traffic-bad
.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad band-switch band-switch-bad netlist-checks \
  band-switch-traffic band-switch-traffic-bad

# FLAT TIMING
# Both routed levels as one netlist, each with its own parasitics, one session for each mode and corner, and
# the clk_core report in the functional modes. The capture cycle of scan is timed here too, since sign-off has
# no mode for it. A missing input fails in the script, not in make.
FLAT_TIMING = $(CHECKS)/flat_timing
FLAT_SESSIONS = func_plc.slow func_plc.fast func_tp.slow func_tp.fast scan_shift.slow scan_shift.fast \
  scan_capture.slow scan_capture.fast \
  func_plc.typ func_tp.typ
FLAT_ENV = FLAT_EQ_NETLIST=$(EQ)/final.v FLAT_TOP_NETLIST=$(TOP)/final.v \
  FLAT_LEFS="$(TECH_LEF) $(STD_LEF) $(EQ_MEMORY_LEF) $(TOP_MEMORY_LEF)" FLAT_MEMORIES="$(EQ_MEMORY) $(TOP_MEMORY)" \
  FLAT_THREADS=$(THREADS) \
  FLAT_LIBS_slow="$(STD_LIB) $(EQ_MEMORY_LIB_slow) $(TOP_MEMORY_LIB)" \
  FLAT_LIBS_typ="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(EQ_MEMORY_LIB_typ) \
    $(KIT)/sg13g2_sram/lib/$(TOP_MEMORY)_typ_1p20V_25C.lib" \
  FLAT_LIBS_fast="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(EQ_MEMORY_LIB_fast) \
    $(KIT)/sg13g2_sram/lib/$(TOP_MEMORY)_fast_1p32V_m55C.lib"

# $(call flat_timing,FOLDER,TOP_SPEF,SESSIONS,PARTITION_SPEF,CLOCK_JUDGED)
# In the SPEF names, @FLOW@ stands for the flow's corner suffix and @SIGNOFF@ for sign-off's corner name.
flat_timing = rm -rf $(1) && mkdir -p $(1) && \
  for session in $(3); do \
    mode=$${session%.*}; corner=$${session\#*.}; echo "== flat timing $$mode $$corner"; \
    case $$corner in slow) flow=.slow; so=slow_1p08V_125C;; fast) flow=.fast; so=fast_1p32V_m40C;; \
      *) flow=; so=typ_1p20V_25C;; esac; \
    top_spef='$(2)'; top_spef=$${top_spef//@FLOW@/$$flow}; top_spef=$${top_spef//@SIGNOFF@/$$so}; \
    eq_spef='$(4)'; eq_spef=$${eq_spef//@FLOW@/$$flow}; eq_spef=$${eq_spef//@SIGNOFF@/$$so}; \
    $(FLAT_ENV) FLAT_TOP_SPEF=$$top_spef FLAT_EQ_SPEF=$$eq_spef FLAT_CLOCK_JUDGED=$(5) FLAT_SDC=constraints/fmtrx.$$mode.sdc \
      FLAT_OUT=$(1) FLAT_MODE=$$mode \
      FLAT_CORNER=$$corner $(PNR_RUN) scripts/flat_timing.tcl > $(1)/$$session.log 2>&1; \
  done; \
  FLAT_OUT=$(1) FLAT_SESSIONS="$(3)" $(PNR_RUN) scripts/flat_timing.tcl

# Each corner on the flow's parasitics for that corner, with the clock judged.
flat-timing:
	@$(call flat_timing,$(FLAT_TIMING),$(TOP)/final@FLOW@.spef,$(FLAT_SESSIONS),$(EQ)/final@FLOW@.spef,1)

# The same sessions on the parasitics that the sign-off command extracted for each corner, which it writes
# into its run folders, so the sign-off runs come first.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_TOP_SPEF = $(SIGNOFF_OUT)/fmtrx/parasitics/@SIGNOFF@.spef
SIGNOFF_EQ_SPEF = $(SIGNOFF_OUT)/fmtrx_eq/parasitics/@SIGNOFF@.spef
flat-timing-signoff:
	@$(call flat_timing,$(FLAT_TIMING)_signoff,$(SIGNOFF_TOP_SPEF),$(FLAT_SESSIONS),$(SIGNOFF_EQ_SPEF),1)

# The flow's extraction against sign-off's, figure by figure. A missing figure fails; a difference over the
# aim is marked and left to the run record.
FLAT_COMPARED = $(filter-out %.typ,$(FLAT_SESSIONS))
flat-timing-compare:
	@python3 scripts/flat_compare.py $(FLAT_TIMING) $(FLAT_TIMING)_signoff $(FLAT_COMPARED) > $(CHECKS)/flat_timing_compare.txt; \
	  status=$$?; cat $(CHECKS)/flat_timing_compare.txt; exit $$status

# The bad copy of the flow's results lacks the setup line of one session.
flat-timing-compare-bad:
	@rm -rf $(CHECKS)/flat_compare_bad && mkdir -p $(CHECKS)/flat_compare_bad && \
	cp $(FLAT_TIMING)/*.txt $(CHECKS)/flat_compare_bad/ && sed -i '/setup WNS/d' $(CHECKS)/flat_compare_bad/func_plc.slow.txt && \
	if python3 scripts/flat_compare.py $(CHECKS)/flat_compare_bad $(FLAT_TIMING) $(FLAT_COMPARED) > $(CHECKS)/flat_compare_bad/check.log 2>&1; \
	then echo "flat-timing-compare-bad: the compare passed a missing figure"; exit 1; \
	else tail -1 $(CHECKS)/flat_compare_bad/check.log; echo "flat-timing-compare-bad: rejected as it must be"; fi
.PHONY: flat-timing-compare flat-timing-compare-bad

# The bad copy of the top's parasitics has 1.5 pF more on the first leaf net below a tap of the clk_core
# tree, so the registers on that leaf are clocked late, and the clock report must fail on its skew. A leaf
# behind a clock gate does not serve: its registers stand early in the window, and run 54 showed that 1.5 pF
# there fails hold but leaves the skew within its limit.
FLAT_BAD = $(CHECKS)/flat_timing_bad
$(FLAT_BAD)/final.spef: $(TOP)/final.slow.spef
	@mkdir -p $(@D)
	awk '/^\*NAME_MAP/ { names = 1 } \
	  names && net == "" && $$2 ~ /^clknet_leaf_[0-9]+_tap_/ { net = $$1; print "flat-timing-bad: 1.5 pF on " $$2 > "/dev/stderr" } \
	  /^\*D_NET/ { names = 0; inside = ($$2 == net); caps = 0 } \
	  inside && /^\*CAP/ { caps = 1 } \
	  inside && caps && NF == 3 && $$1 ~ /^[0-9]+$$/ { $$3 += 1.5; inside = 0; done = 1 } \
	  { print } END { exit !done }' $< > $@
flat-timing-bad: $(FLAT_BAD)/final.spef
	@{ $(call flat_timing,$(FLAT_BAD)/run,$<,func_plc.slow,$(EQ)/final.slow.spef,1); } > $(FLAT_BAD)/check.log; status=$$?; \
	grep "FAIL$$" $(FLAT_BAD)/check.log; \
	if [ $$status -eq 0 ] || ! grep -q "clock skew.*FAIL$$" $(FLAT_BAD)/check.log; then \
	  echo "flat-timing-bad: the check passed a late clock leaf"; exit 1; \
	else echo "flat-timing-bad: rejected as it must be"; fi
.PHONY: flat-timing flat-timing-signoff flat-timing-bad

# STRICT ANTENNA
# The kit's antenna deck made strict at run time, on the top's GDS with the partitions in it. The bad input
# is one inverter whose input carries a Metal1 plate, and the check must reject it.
ANTENNA = $(CHECKS)/antenna
antenna-strict: $(TOP)/final.gds scripts/antenna_strict.sh
	$(PIN) scripts/antenna_strict.sh $(ANTENNA)/top $< fmtrx
$(ANTENNA)/bad/antenna_bad.gds: scripts/antenna_bad_gds.py $(STD_GDS)
	@mkdir -p $(@D)
	$(PIN) klayout -b -r $< -rd cells=$(STD_GDS) -rd output=$@ > $(@D)/make.log 2>&1 || { tail -5 $(@D)/make.log; exit 1; }
antenna-strict-bad: $(ANTENNA)/bad/antenna_bad.gds scripts/antenna_strict.sh
	@if $(PIN) scripts/antenna_strict.sh $(ANTENNA)/bad $< antenna_bad > $(ANTENNA)/bad/check.log 2>&1; then \
	  cat $(ANTENNA)/bad/check.log; echo "antenna-strict-bad: the check passed a plate on a gate"; exit 1; \
	elif ! grep -q "markers$$" $(ANTENNA)/bad/check.log || grep -q "^FAIL" $(ANTENNA)/bad/check.log; then \
	  cat $(ANTENNA)/bad/check.log; echo "antenna-strict-bad: the run failed, but not on a marker"; exit 1; \
	else grep "^antenna:" $(ANTENNA)/bad/check.log; echo "antenna-strict-bad: rejected as it must be"; fi
.PHONY: antenna-strict antenna-strict-bad

# PLL KEEP-OUT
# The chip places its PLL in the top's southwest keep-out, so the top's LEF leaves that square open on every
# layer that the routed DEF blocks there. The opening rests on the routed GDS: no shape of the top but its
# outline, and no cell, memory or partition by its boundary, may lie in the keep-out. Cells at its edge
# overhang into it with their wells, so the LEF opens the square that is free of every layer. The chip joins
# the TopMetal2 straps at the ends that the IR analysis feeds, so the LEF also opens TopMetal2 between each of
# those ends and the die's edge or the keep-out, where the GDS must hold no TopMetal2 or TopVia2. The bad
# inputs are a layout with a Metal3 square and a cell in the keep-out, one with TopMetal2 in front of a strap
# end, and a LEF whose obstruction is not the whole outline.
KEEPOUT = $(CHECKS)/keepout
KEEPOUT_ARGS = --lef $(TOP)/views/fmtrx.lef --cell fmtrx --def $(TOP)/final.def --power signoff/fmtrx.power.toml
$(KEEPOUT)/check.txt: $(TOP)/final.gds $(TOP)/views/fmtrx.lef $(TOP)/final.def scripts/keepout.py \
  signoff/fmtrx.power.toml
	@mkdir -p $(@D)
	@[ -n "$(PYTHON_EXE)" ] || { echo "keepout: PYTHON_EXE, the Python with the layout module, is not set FAIL"; exit 1; }
	@$(PIN) $(PYTHON_EXE) scripts/keepout.py check $(KEEPOUT_ARGS) --gds $< > $@.new 2>&1; \
	  status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@
keepout-check: $(KEEPOUT)/check.txt
$(KEEPOUT)/bad/keepout_bad.gds: scripts/keepout_bad.py $(TOP)/views/fmtrx.lef signoff/fmtrx.power.toml
	@mkdir -p $(@D)
	@[ -n "$(PYTHON_EXE)" ] || { echo "keepout: PYTHON_EXE, the Python with the layout module, is not set FAIL"; exit 1; }
	$(PYTHON_EXE) $< --lef $(TOP)/views/fmtrx.lef --cell fmtrx --power signoff/fmtrx.power.toml --gds $@ \
	  --corridor-gds $(@D)/corridor_bad.gds --bad-lef $(@D)/keepout_bad.lef
keepout-check-bad: $(KEEPOUT)/bad/keepout_bad.gds $(KEEPOUT)/check.txt scripts/keepout.py
	@if $(PYTHON_EXE) scripts/keepout.py check $(KEEPOUT_ARGS) --gds $< > $(KEEPOUT)/bad/check.log 2>&1; then \
	  cat $(KEEPOUT)/bad/check.log; echo "keepout-check-bad: the check passed a wire and a cell in the keep-out"; exit 1; \
	elif ! grep -q "top shapes on 30/0 (1 shapes), 1 cells inside keepout_bad_cell FAIL$$" $(KEEPOUT)/bad/check.log; then \
	  cat $(KEEPOUT)/bad/check.log; echo "keepout-check-bad: the check failed, but not on the Metal3 square and the cell"; exit 1; \
	else cat $(KEEPOUT)/bad/check.log; echo "keepout-check-bad: the wire and the cell in the keep-out rejected as it must be"; fi
	@if $(PYTHON_EXE) scripts/keepout.py check $(KEEPOUT_ARGS) --gds $(KEEPOUT)/bad/corridor_bad.gds \
	  > $(KEEPOUT)/bad/corridor.log 2>&1; then \
	  cat $(KEEPOUT)/bad/corridor.log; echo "keepout-check-bad: the check passed TopMetal2 in front of a strap end"; exit 1; \
	elif ! grep -q "^keepout: 1 of [0-9]* strap corridors hold TopMetal2 or TopVia2, .*FAIL$$" $(KEEPOUT)/bad/corridor.log; then \
	  cat $(KEEPOUT)/bad/corridor.log; echo "keepout-check-bad: the check failed, but not on the corridor"; exit 1; \
	else cat $(KEEPOUT)/bad/corridor.log; echo "keepout-check-bad: TopMetal2 in front of a strap end rejected as it must be"; fi
	@if python3 scripts/keepout.py lef --lef $(KEEPOUT)/bad/keepout_bad.lef --cell fmtrx --def $(TOP)/final.def \
	  --power signoff/fmtrx.power.toml --tech-lef $(TECH_LEF) --check $(KEEPOUT)/check.txt --output $(KEEPOUT)/bad/opened.lef > $(KEEPOUT)/bad/lef.log 2>&1; then \
	  cat $(KEEPOUT)/bad/lef.log; echo "keepout-check-bad: a partial obstruction was opened"; exit 1; \
	elif ! grep -q "obstruction on Metal2 that is not the whole outline" $(KEEPOUT)/bad/lef.log; then \
	  cat $(KEEPOUT)/bad/lef.log; echo "keepout-check-bad: the LEF was refused, but not for its Metal2 strip"; exit 1; \
	else cat $(KEEPOUT)/bad/lef.log; echo "keepout-check-bad: the partial obstruction refused as it must be"; fi
.PHONY: keepout-check keepout-check-bad

# SIGN-OFF
# Both levels from committed files to GDS and the hand-off folder, then the project's own checks on one set of
# cores beside the sign-off command on the other. The top's sign-off run reads the partition's, so those two
# go in order, and the flat clock on the sign-off extraction comes after both.
SIGNOFF_JOBS ?= 8
SIGNOFF_CPUS ?= 0-7
CHECK_CPUS ?= 8-14
CHECK_JOBS ?= 3                 # the band-switch runs side by side with the scan and reset runs
SIGNOFF_ARGS ?=                 # --record for a run that goes into runs/signoff.csv
# A release is judged against the record, which sign-off will not write in the same run, so the release
# runs of both levels follow the recorded ones.
SIGNOFF_RELEASE ?= 0
SIGNOFF_CHECKS = netlist-checks flat-timing flat-timing-bad flat-timing-compare-bad antenna-strict-bad bench bench-assert-bad \
  handoff-check handoff-check-bad view-modes-bad keepout-check-bad ir-mirrored ir-mirrored-bad
# A failing check does not stop the others, so one run reports every miss.
signoff: fmtrx_eq fmtrx handoff
	@mkdir -p $(BUILD)/signoff_checks; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -j $(CHECK_JOBS) CPUS=$(CHECK_CPUS) $$check > $(BUILD)/signoff_checks/$$check.log 2>&1 \
	    && echo "make signoff: $$check passed" || echo "make signoff: $$check FAILED"; \
	done > $(BUILD)/signoff_checks/summary.txt & checks=$$!; \
	failed=""; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/fmtrx_eq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed fmtrx_eq"; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/fmtrx.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed fmtrx"; \
	$(MAKE) --no-print-directory CPUS=$(SIGNOFF_CPUS) flat-timing-signoff || failed="$$failed flat-timing-signoff"; \
	if [ "$(SIGNOFF_RELEASE)" = 1 ]; then \
	  taskset -c $(SIGNOFF_CPUS) signoff run signoff/fmtrx_eq.toml -j $(SIGNOFF_JOBS) --release || failed="$$failed fmtrx_eq-release"; \
	  taskset -c $(SIGNOFF_CPUS) signoff run signoff/fmtrx.toml -j $(SIGNOFF_JOBS) --release || failed="$$failed fmtrx-release"; \
	fi; \
	wait $$checks; \
	$(MAKE) --no-print-directory flat-timing-compare || failed="$$failed flat-timing-compare"; \
	cat $(BUILD)/signoff_checks/summary.txt; \
	for check in $(SIGNOFF_CHECKS); do \
	  grep -qx "make signoff: $$check passed" $(BUILD)/signoff_checks/summary.txt || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"
.PHONY: signoff

# BENCH CHECKS
# The band select checker of the bench (tb/band_select_check.sv) must reject a select that changes again
# inside a band-switch window: the band_switch run with +bad_band_select forces the select back two clk_plc
# edges after it changed, and must fail on the checker's message. The bench is built by tests/run_bench.sh
# with BENCH_RTL_PROBES, which the checker needs.
BENCH_BUILD = $(BUILD)/bench
bench:
	BUILD_DIR=$(BUILD) $(PIN) tests/run_bench.sh
bench-assert-bad:
	@BUILD_DIR=$(BUILD) BENCH_BUILD_ONLY=1 $(PIN) tests/run_bench.sh
	@log=$(BENCH_BUILD)/bench_assert_bad.log; \
	$(PIN) $(BENCH_BUILD)/obj/fmtrx_tb +test=band_switch +bad_band_select +period_ns=7.5 > $$log 2>&1; status=$$?; \
	grep -m 3 -e 'band_select_check' -e 'BENCH' $$log; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	  echo "bench-assert-bad: the bench passed a band select that toggles inside the window"; exit 1; \
	elif ! grep -q 'band_select_check: band select changed again' $$log; then \
	  echo "bench-assert-bad: the run failed, but not on the band select check"; exit 1; \
	else echo "bench-assert-bad: rejected as it must be"; fi
.PHONY: bench bench-assert-bad

# POWER BREAKDOWN
# Sign-off's power check of each routed level, then its instance table summed by unit and by cell class,
# with the memories' accesses and the register groups' clock and data activity. The partition is also
# measured at the twisted-pair period. The top's workload runs the power-line band only, so the top has no
# figure at that period.
POWER_BREAKDOWN = $(BUILD)/power
power-breakdown: $(EQ)/final.odb $(TOP)/final.odb scripts/power_breakdown.py
	@mkdir -p $(POWER_BREAKDOWN)
	$(PIN) signoff run signoff/fmtrx_eq.toml --only power -j $(THREADS) --out $(POWER_BREAKDOWN)/fmtrx_eq
	$(PIN) signoff run signoff/fmtrx_eq.tp_power.toml --only power -j $(THREADS) --out $(POWER_BREAKDOWN)/fmtrx_eq_tp
	$(PIN) signoff run signoff/fmtrx.toml --only power -j $(THREADS) --out $(POWER_BREAKDOWN)/fmtrx
	python3 scripts/power_breakdown.py --level fmtrx_eq --signoff $(POWER_BREAKDOWN)/fmtrx_eq --stages $(EQ) \
	  > $(POWER_BREAKDOWN)/fmtrx_eq.rst
	python3 scripts/power_breakdown.py --level fmtrx --signoff $(POWER_BREAKDOWN)/fmtrx --stages $(TOP) \
	  > $(POWER_BREAKDOWN)/fmtrx.rst
	@head -1 $(POWER_BREAKDOWN)/fmtrx_eq.rst $(POWER_BREAKDOWN)/fmtrx.rst
.PHONY: power-breakdown

# MODEL RUNS
# 256-QAM with every other subchannel idle, even and odd, at 0 and 600 ppm, all registers at reset. The bad
# input is the same far end on all 16 subchannels, and the run must fail on its decisions, not on a crash.
MODEL_RUNS = $(BUILD)/model
model-idle-neighbours:
	$(PIN) python3 model/idle_neighbours.py --active even odd --ppm 0 600
model-idle-neighbours-bad:
	@mkdir -p $(MODEL_RUNS)
	@if $(PIN) python3 model/idle_neighbours.py --active all > $(MODEL_RUNS)/idle_neighbours_bad.log 2>&1; then \
	  echo "model-idle-neighbours-bad: the run passed with every neighbour sending"; exit 1; \
	elif ! grep "^idle neighbours: FAIL, [0-9]* wrong decisions" $(MODEL_RUNS)/idle_neighbours_bad.log; then \
	  tail -20 $(MODEL_RUNS)/idle_neighbours_bad.log; \
	  echo "model-idle-neighbours-bad: the run failed, but not on its decisions"; exit 1; \
	else echo "model-idle-neighbours-bad: rejected as it must be"; fi
.PHONY: model-idle-neighbours model-idle-neighbours-bad

# HANDOFF
# What chip integration takes from both levels, in one folder with a manifest of SHA-256 checksums: GDS, LEF,
# timing views, netlist, parasitics at each corner, one SDC a mode and corner and the pin orders. make views
# commits the small text views under views/, where sign-off holds them to these files.
HANDOFF = $(BUILD)/handoff/melonite_fmtrx
HANDOFF_WORK = $(BUILD)/handoff/work
CORNERS = slow typ fast
HANDOFF_MODES = func_plc func_tp scan_shift
LEVELS = fmtrx_eq fmtrx
STD_LIB_slow = $(STD_LIB)
STD_LIB_typ = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STD_LIB_fast = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_MACROS_fmtrx_eq = $(EQ_MACROS)
HANDOFF_MACROS_fmtrx = $(TOP_MACROS)
# Each corner's parasitics are the flow's extraction with that corner's capacitance scale, as sign-off takes
# them, from the session that wrote the corner's views.
$(foreach corner,$(CORNERS),\
  $(eval HANDOFF_MACRO_LIBS_fmtrx_eq_$(corner) = $(EQ_MEMORY_LIB_$(corner)))\
  $(eval HANDOFF_MACRO_LIBS_fmtrx_$(corner) = $(TOP_MEMORY_LIB_$(corner)) $(EQ)/views/fmtrx_eq_$(corner).lib)\
  $(eval HANDOFF_SPEF_fmtrx_eq_$(corner) = $(call corner_spef,$(EQ)/views_$(corner),$(corner)))\
  $(eval HANDOFF_SPEF_fmtrx_$(corner) = $(call corner_spef,$(TOP)/views_func_plc_$(corner),$(corner))))

# $(call handoff_env,LEVEL,CORNER,SDC,OUT)
handoff_env = FLOW_TOP=$(1) FLOW_INPUT=$(BUILD)/$(1)/final.odb FLOW_OUTPUT=$(4) FLOW_SDC=$(3) FLOW_THREADS=$(THREADS) \
  FLOW_MACRO_LEFS="$(HANDOFF_MACROS_$(1))" FLOW_MACRO_LIBS="$(HANDOFF_MACRO_LIBS_$(1)_$(2))" FLOW_CORNER=$(2) \
  HANDOFF_SPEF=$(HANDOFF_SPEF_$(1)_$(2)) HANDOFF_OUT=$(4)

# CONSTRAINTS
# Each mode's project SDC is read on the routed database at every corner and written back as the timer
# resolved it, one SDC a mode and corner: the register that the port delays count from is the one nearest the
# clock's mean arrival at that corner, as the project's constraints pick it, and no one register serves every
# corner. The writer checks that the corners differ only in those registers and puts the reasons back.
define handoff_sdc
$(foreach corner,$(CORNERS),$(HANDOFF_WORK)/sdc/$(1).$(2).$(corner).sdc) &: constraints/$(1).$(2).sdc \
  $(BUILD)/$(1)/final.odb scripts/handoff_sdc.tcl scripts/handoff_sdc.py $(FLOW_COMMON) flow/settings/$(1).tcl \
  $(foreach corner,$(CORNERS),$(HANDOFF_SPEF_$(1)_$(corner)) $(HANDOFF_MACRO_LIBS_$(1)_$(corner)))
	@mkdir -p $(HANDOFF_WORK)/sdc/written
	$(foreach corner,$(CORNERS),$(call handoff_env,$(1),$(corner),$$<,$(HANDOFF_WORK)/sdc/written/$(1).$(2).$(corner)) \
	  $(PNR_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/written/$(1).$(2).$(corner).log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/sdc/written/$(1).$(2).$(corner).log; exit 1; };)
	python3 scripts/handoff_sdc.py --source $$< --corners $(CORNERS) --target handoff \
	  --written $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/sdc/written/$(1).$(2).$(corner).sdc) \
	  --arrivals $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/sdc/written/$(1).$(2).$(corner).arrivals) \
	  --output $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/sdc/$(1).$(2).$(corner).sdc)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
HANDOFF_SDCS = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  $(HANDOFF_WORK)/sdc/$(level).$(mode).$(corner).sdc)))
handoff-sdc: $(HANDOFF_SDCS)

# SDC CHECK
# Each hand-off SDC is read into a fresh session with only the netlist, its parasitics and the Liberty files of
# its corner, and must give the worst setup and hold slack and every port's setup and hold slack of the flow's
# session with the project SDC within 1 ps, with no message that the check does not expect. A missing result
# fails.
HANDOFF_CHECKS = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(level).$(mode).$(corner))))
# $(call handoff_session,LEVEL,MODE,CORNER,HANDOFF_SDC,FOLDER)
handoff_session = $(call handoff_env,$(1),$(3),constraints/$(1).$(2).sdc,$(5)/$(1).$(2).$(3)) HANDOFF_ROLE=flow \
    $(PNR_RUN) scripts/handoff_check.tcl > $(5)/$(1).$(2).$(3).flow.log 2>&1; \
  HANDOFF_ROLE=fresh HANDOFF_OUT=$(5)/$(1).$(2).$(3) HANDOFF_TOP=$(1) HANDOFF_SDC=$(4) HANDOFF_CORNER=$(3) \
    HANDOFF_EXPECTED="$(PNR_NO_LEF_MESSAGE)" \
    HANDOFF_LIBS="$(STD_LIB_$(3)) $(HANDOFF_MACRO_LIBS_$(1)_$(3))" HANDOFF_NETLIST=$(BUILD)/$(1)/final.v \
    HANDOFF_SPEF=$(HANDOFF_SPEF_$(1)_$(3)) $(PNR_RUN) scripts/handoff_check.tcl > $(5)/$(1).$(2).$(3).fresh.log 2>&1
# $(call handoff_named,LEVEL.MODE.CORNER,FOLDER)
handoff_named = $(call handoff_session,$(word 1,$(subst ., ,$(1))),$(word 2,$(subst ., ,$(1))),$(word 3,$(subst ., ,$(1))),$(HANDOFF_WORK)/sdc/$(1).sdc,$(2))
# $(call handoff_verdict,FOLDER,SESSIONS)
handoff_verdict = failures=0; \
  for session in $(2); do \
    if ! grep -q " complete$$" $(1)/$$session.result 2>/dev/null; then \
      echo "handoff sdc: $$session did not complete, see $(1)/$$session.fresh.log FAIL"; failures=$$((failures + 1)); \
    fi; \
    grep -v " complete$$" $(1)/$$session.result 2>/dev/null; \
    failures=$$((failures + $$(cat $(1)/$$session.result 2>/dev/null | grep -c "FAIL$$"))); \
  done; \
  if [ $$failures -eq 0 ]; then echo "HANDOFF SDC PASS"; else echo "HANDOFF SDC FAIL ($$failures)"; exit 1; fi

# The verdict is kept when the check fails, so the hand-off folder can report it.
$(HANDOFF_WORK)/check/verdict.txt: $(HANDOFF_SDCS) scripts/handoff_check.tcl \
  $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.v) \
  $(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(HANDOFF_SPEF_$(level)_$(corner)) $(HANDOFF_MACRO_LIBS_$(level)_$(corner))))
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(foreach session,$(HANDOFF_CHECKS),$(call handoff_named,$(session),$(@D));) true
	@( $(call handoff_verdict,$(@D),$(HANDOFF_CHECKS)) ) > $@.new; mv $@.new $@
handoff-check: $(HANDOFF_WORK)/check/verdict.txt
	@cat $<
	@grep -q "^HANDOFF SDC PASS$$" $<

# Two bad copies, each of which the check must reject. The first is the top's func_plc SDC at the slow corner
# with the func_tp budget of sym_ready (6.4 ns for 3.4), which moves the worst setup. The second is the
# partition's func_plc SDC at the typical corner with the reference register of the slow corner's SDC, as one
# SDC for every corner would have it: the worst slacks may stay, and the port slacks must catch it.
HANDOFF_BAD = $(HANDOFF_WORK)/check_bad
$(HANDOFF_BAD)/fmtrx.func_plc.slow.sdc: $(HANDOFF_WORK)/sdc/fmtrx.func_plc.slow.sdc
	@mkdir -p $(@D)
	awk '/^set_input_delay 3.400000 .* -max .*get_ports [{]sym_ready[}]/ { sub(/3\.400000/, "6.400000"); changed = 1 } \
	  { print } END { exit !changed }' $< > $@
$(HANDOFF_BAD)/fmtrx_eq.func_plc.typ.sdc: $(HANDOFF_WORK)/sdc/fmtrx_eq.func_plc.typ.sdc \
  $(HANDOFF_WORK)/sdc/fmtrx_eq.func_plc.slow.sdc
	@mkdir -p $(@D)
	slow=$$(sed -n 's/^#   clk_core: \(\S*\) .*/\1/p' $(word 2,$^)); typ=$$(sed -n 's/^#   clk_core: \(\S*\) .*/\1/p' $<); \
	  [ -n "$$slow" ] && [ -n "$$typ" ] && [ "$$slow" != "$$typ" ] || { echo "no two reference registers to swap"; exit 1; }; \
	  awk -v typ="$$typ" -v slow="$$slow" 'index($$0, "-reference_pin [get_pins {" typ "}]") { \
	    $$0 = substr($$0, 1, index($$0, typ) - 1) slow substr($$0, index($$0, typ) + length(typ)); changed++ } \
	  { print } END { exit !changed }' $< > $@
handoff-check-bad: $(HANDOFF_BAD)/fmtrx.func_plc.slow.sdc $(HANDOFF_BAD)/fmtrx_eq.func_plc.typ.sdc $(TOP)/final.v \
  $(EQ)/final.v $(HANDOFF_SPEF_fmtrx_slow) $(HANDOFF_SPEF_fmtrx_eq_typ)
	@rm -rf $(HANDOFF_BAD)/run && mkdir -p $(HANDOFF_BAD)/run
	@$(call handoff_session,fmtrx,func_plc,slow,$(word 1,$^),$(HANDOFF_BAD)/run); \
	if ( $(call handoff_verdict,$(HANDOFF_BAD)/run,fmtrx.func_plc.slow) ) > $(HANDOFF_BAD)/check.log; then \
	  cat $(HANDOFF_BAD)/check.log; echo "handoff-check-bad: the check passed a changed port delay"; exit 1; \
	elif ! grep -q "worst setup.*FAIL$$" $(HANDOFF_BAD)/check.log; then \
	  cat $(HANDOFF_BAD)/check.log; echo "handoff-check-bad: the check failed, but not on setup"; exit 1; \
	else grep "FAIL$$" $(HANDOFF_BAD)/check.log; echo "handoff-check-bad: the changed budget rejected as it must be"; fi
	@$(call handoff_session,fmtrx_eq,func_plc,typ,$(word 2,$^),$(HANDOFF_BAD)/run); \
	if ( $(call handoff_verdict,$(HANDOFF_BAD)/run,fmtrx_eq.func_plc.typ) ) > $(HANDOFF_BAD)/check_reference.log; then \
	  cat $(HANDOFF_BAD)/check_reference.log; echo "handoff-check-bad: the check passed another corner's reference register"; exit 1; \
	elif ! grep -q "ports:.*FAIL$$" $(HANDOFF_BAD)/check_reference.log; then \
	  cat $(HANDOFF_BAD)/check_reference.log; echo "handoff-check-bad: the check failed, but not on the ports"; exit 1; \
	else grep "FAIL$$" $(HANDOFF_BAD)/check_reference.log; \
	  echo "handoff-check-bad: the other corner's reference register rejected as it must be"; fi

# VIEW ARCS
# A few port arcs of every view against the routed netlist at the view's corner: an input's setup and hold and
# an output's clock-to-output, for each clock of the mode. This is a comparison for the integration notes,
# not a check.
ARCS_fmtrx_eq_func_plc = round_start clk_core eq_sym_valid clk_core scan_in[0] clk_core scan_out[0] clk_core
ARCS_fmtrx_func_plc = adc_sample[0] clk_plc sym_valid clk_plc ring_in_valid clk_ring ring_out_valid clk_ring
ARCS_fmtrx_func_tp = adc_sample[0] clk_tp sym_valid clk_tp ring_in_valid clk_ring ring_out_valid clk_ring
ARCS_fmtrx_scan_shift = scan_in[0] clk_scan scan_out[0] clk_scan ring_in_valid clk_scan ring_out_valid clk_scan
ARCS_CLOCKS_fmtrx_eq_func_plc = clk_core clk_core 7.5
ARCS_CLOCKS_fmtrx_func_plc = clk_plc clk_plc 7.5 clk_ring clk_ring 50.0
ARCS_CLOCKS_fmtrx_func_tp = clk_tp clk_tp 14.153 clk_ring clk_ring 50.0
ARCS_CLOCKS_fmtrx_scan_shift = clk_scan clk_scan 40.0
ARCS_VIEWS = $(foreach corner,$(CORNERS),fmtrx_eq.func_plc.$(corner)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),fmtrx.$(mode).$(corner)))
arcs_view_fmtrx_eq = $(EQ)/views/fmtrx_eq_$(2).lib
arcs_view_fmtrx = $(TOP)/views/fmtrx_$(1)_$(2).lib
# $(call arcs_session,LEVEL,MODE,CORNER,FOLDER)
arcs_session = grep -v -e set_driving_cell -e set_input_delay -e set_output_delay -e set_max_delay -e set_false_path \
    constraints/$(1).$(2).sdc \
    > $(4)/$(1).$(2).sdc && \
  $(call handoff_env,$(1),$(3),$(4)/$(1).$(2).sdc,$(4)/$(1).$(2).$(3)) ARCS_ROLE=netlist ARCS="$(ARCS_$(1)_$(2))" \
    ARCS_SPEF=$(HANDOFF_SPEF_$(1)_$(3)) ARCS_OUT=$(4)/$(1).$(2).$(3) \
    $(PNR_RUN) scripts/view_arcs.tcl > $(4)/$(1).$(2).$(3).netlist.log 2>&1 && \
  ARCS_ROLE=view ARCS="$(ARCS_$(1)_$(2))" ARCS_CLOCKS="$(ARCS_CLOCKS_$(1)_$(2))" ARCS_OUT=$(4)/$(1).$(2).$(3) \
    ARCS_TOP=$(1) ARCS_MODE=$(2) ARCS_CORNER=$(3) ARCS_NETLIST=$(BUILD)/$(1)/final.v \
    ARCS_VIEW=$(call arcs_view_$(1),$(2),$(3)) $(PNR_RUN) scripts/view_arcs.tcl > $(4)/$(1).$(2).$(3).view.log 2>&1 || \
  { for log in $(4)/$(1).$(2).$(3).*.log; do tail -n 5 $$log; done; exit 1; }
arcs_named = $(call arcs_session,$(word 1,$(subst ., ,$(1))),$(word 2,$(subst ., ,$(1))),$(word 3,$(subst ., ,$(1))),$(2))
$(HANDOFF_WORK)/arcs/view_arcs.txt: scripts/view_arcs.tcl $(EQ)/views/fmtrx_eq_slow.lib $(TOP_MODE_VIEWS) \
  $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(foreach corner,$(CORNERS),$(HANDOFF_SPEF_$(level)_$(corner))))
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(foreach view,$(ARCS_VIEWS),$(call arcs_named,$(view),$(@D));)
	@{ echo "# level mode corner port clock arc view_ns view_derated_ns netlist_ns derated_minus_netlist_ns"; \
	  $(foreach view,$(ARCS_VIEWS),cat $(@D)/$(view).txt;) } > $@.new && mv $@.new $@
	@cat $@
view-arcs: $(HANDOFF_WORK)/arcs/view_arcs.txt

# FOLDER
# Text views get a first line that names their make target, in place of the writer's stamp, so the committed
# copies under views/ are these same files.
HANDOFF_NOTE = Generated by make handoff from the routed layout, and committed under views/ by make views. Do not edit.
HANDOFF_TEXT = $(HANDOFF)/fmtrx_eq/fmtrx_eq.lef $(foreach corner,$(CORNERS),$(HANDOFF)/fmtrx_eq/fmtrx_eq_$(corner).lib) \
  $(HANDOFF)/fmtrx/fmtrx.lef $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/fmtrx/fmtrx_$(mode)_$(corner).lib)) \
  $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
    $(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc))) \
  $(HANDOFF)/fmtrx/fmtrx.pin_order.txt $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).spares.csv)
HANDOFF_LARGE = $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).v \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef))
HANDOFF_REPORTS = $(HANDOFF)/reports/sdc_check.txt $(HANDOFF)/reports/view_arcs.txt $(HANDOFF)/reports/view_modes.txt

# Spare cells by fence and clock, from the final layout and the place stage's list of spare flops.
SPARE_CLOCKS_fmtrx = --clock-names u_clock_mux.u_scan_bypass.u_or.u_join=clk_core,u_clock_mux.u_ring_clk.u_or.u_join=clk_ring
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/spares.csv: $(BUILD)/$(level)/final.def $(BUILD)/$(level)/place.odb \
  scripts/spare_list.py ; python3 scripts/spare_list.py --def $(BUILD)/$(level)/final.def \
    --flops $(BUILD)/$(level)/spare_flops.txt --level $(level) $$(SPARE_CLOCKS_$(level)) > $$@.new \
    2> $(BUILD)/$(level)/spares_summary.txt && mv $$@.new $$@))

# The top's LEF with the PLL keep-out open (see the PLL keep-out above).
$(HANDOFF_WORK)/lef/fmtrx.lef: $(TOP)/views/fmtrx.lef $(KEEPOUT)/check.txt $(TOP)/final.def scripts/keepout.py \
  signoff/fmtrx.power.toml $(TECH_LEF)
	@mkdir -p $(@D)
	python3 scripts/keepout.py lef $(KEEPOUT_ARGS) --tech-lef $(TECH_LEF) --check $(KEEPOUT)/check.txt --output $@
$(HANDOFF)/fmtrx_eq/fmtrx_eq.lef: $(EQ)/views/fmtrx_eq.lef
$(HANDOFF)/fmtrx/fmtrx.lef: $(HANDOFF_WORK)/lef/fmtrx.lef
$(HANDOFF)/fmtrx/fmtrx.pin_order.txt: $(TOP)/views/pin_order.txt
handoff_text = mkdir -p $(@D) && { echo "$(1) $(HANDOFF_NOTE) $(2)" | sed 's/ *$$//'; sed '1{/generated-by:/d}' $^; } > $@
$(HANDOFF)/%.lef:
	$(call handoff_text,#)
$(foreach level,$(LEVELS),$(eval $(HANDOFF)/$(level)/$(level).spares.csv: $(BUILD)/$(level)/spares.csv))
$(HANDOFF)/%.csv:
	$(call handoff_text,#)
$(HANDOFF)/%.txt:
	$(call handoff_text,#)
$(foreach corner,$(CORNERS),$(eval $(HANDOFF)/fmtrx_eq/fmtrx_eq_$(corner).lib: $(EQ)/views/fmtrx_eq_$(corner).lib))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(HANDOFF)/fmtrx/fmtrx_$(mode)_$(corner).lib: $(TOP)/views/fmtrx_$(mode)_$(corner).lib)))
$(HANDOFF)/%.lib:
	$(call handoff_text,/*,*/)
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc: $(HANDOFF_WORK)/sdc/$(level).$(mode).$(corner).sdc ; \
    @mkdir -p $$(@D) && cp $$< $$@))))
$(foreach level,$(LEVELS),\
  $(eval $(HANDOFF)/$(level)/$(level).gds: $(BUILD)/$(level)/final.gds)\
  $(eval $(HANDOFF)/$(level)/$(level).v: $(BUILD)/$(level)/final.v)\
  $(foreach corner,$(CORNERS),$(eval $(HANDOFF)/$(level)/$(level)_$(corner).spef: $(HANDOFF_SPEF_$(level)_$(corner)))))
$(HANDOFF)/%.gds:
	mkdir -p $(@D) && cp $^ $@
$(HANDOFF)/%.v:
	mkdir -p $(@D) && cp $^ $@
$(HANDOFF)/%.spef:
	mkdir -p $(@D) && cp $^ $@
$(HANDOFF)/reports/sdc_check.txt: $(HANDOFF_WORK)/check/verdict.txt
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/reports/view_arcs.txt: $(HANDOFF_WORK)/arcs/view_arcs.txt
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/reports/view_modes.txt: $(EQ)/views/modes.txt
	@mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF_TEXT) $(HANDOFF_LARGE) $(HANDOFF_REPORTS)
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"
	@echo "handoff: SDC check $$(tail -n 1 $(HANDOFF)/reports/sdc_check.txt), view modes $$(tail -n 1 $(HANDOFF)/reports/view_modes.txt)"

# COMMITTED VIEWS
# The text views of up to 1 MB, copied from the hand-off folder as they are.
views: $(HANDOFF_TEXT)
	@for file in $^; do \
	  if [ $$(stat -c %s $$file) -gt 1100000 ]; then echo "views: $$file is over 1 MB"; exit 1; fi; \
	  level=$$(basename $$(dirname $$file)); mkdir -p views/$$level; cp $$file views/$$level/; \
	done
	@echo "views: $(words $^) files in views/"
.PHONY: handoff handoff-sdc handoff-check handoff-check-bad view-arcs views
