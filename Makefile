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

# $(call pnr_stage,LEVEL,STAGE,SCRIPT,INPUT,SDC,MACRO_LEFS,MACRO_LIBS[,CORNER])
define pnr_stage
$(BUILD)/$(1)/$(2).hash: $(3) $(4) $(5) $(FLOW_COMMON) flow/settings/$(1).tcl $(6) $(7)
$(BUILD)/$(1)/$(2).hash: HASH_TEXT = $(TOOL_VERSIONS) THREADS=$(THREADS) CORNER=$(8)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	@echo "== $(1) $(2)"
	FLOW_TOP=$(1) FLOW_INPUT=$(4) FLOW_OUTPUT=$(BUILD)/$(1)/$(2) FLOW_SDC=$(5) FLOW_THREADS=$(THREADS) \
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
$(EQ)/place.hash: flow/scan_stitch.tcl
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
$(EQ)/final.gds: $(EQ)/final.def flow/gds.py $(EQ_MEMORY_GDS) $(STD_GDS)
	@echo "== fmtrx_eq gds"
	$(PIN) klayout -b -r flow/gds.py -rd def=$< -rd gds=$@ -rd top=fmtrx_eq -rd map=$(PLATFORM)/sg13g2.map \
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
$(TOP)/place.hash: flow/scan_stitch.tcl flow/fmtrx/regions.tcl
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
# memories' views of its corner.
TOP_MEMORY_LIB_slow = $(TOP_MEMORY_LIB)
TOP_MEMORY_LIB_typ = $(KIT)/sg13g2_sram/lib/$(TOP_MEMORY)_typ_1p20V_25C.lib
TOP_MEMORY_LIB_fast = $(KIT)/sg13g2_sram/lib/$(TOP_MEMORY)_fast_1p32V_m55C.lib
$(TOP)/view.sdc: constraints/fmtrx.func_plc.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(foreach corner,slow typ fast,$(eval $(call pnr_stage,fmtrx,views_$(corner),flow/fmtrx/views.tcl,$(TOP)/final.odb,$(TOP)/view.sdc,$(TOP_MACROS),$(TOP_MEMORY_LIB_$(corner)) $(EQ)/views/fmtrx_eq_$(corner).lib,$(corner))))
$(TOP)/views/fmtrx.lef: $(TOP)/views_slow.odb
	@touch -c $@
$(foreach corner,slow typ fast,$(eval $(TOP)/views/fmtrx_$(corner).lib: $(TOP)/views_$(corner).odb ; @touch -c $$@))
# The west and east pin orders for the chip's front end and demapper.
$(TOP)/views/pin_order.txt: $(TOP)/final.def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< > $@

# TOP GDS
# The partition comes in as a cell from its own GDS, beside the kit's cells and the top memories.
TOP_MEMORY_GDS = $(KIT)/sg13g2_sram/gds/$(TOP_MEMORY).gds
$(TOP)/final.gds: $(TOP)/final.def $(EQ)/final.gds flow/gds.py $(TOP_MEMORY_GDS) $(STD_GDS)
	@echo "== fmtrx gds"
	$(PIN) klayout -b -r flow/gds.py -rd def=$< -rd gds=$@ -rd top=fmtrx -rd map=$(PLATFORM)/sg13g2.map \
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
  tests/cases/band_switch/adc.hex tests/cases/band_switch/proto.hex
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

netlist-checks: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad band-switch band-switch-bad
.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad band-switch band-switch-bad netlist-checks

# FLAT TIMING
# Both routed levels as one netlist, each with its own parasitics, one session for each mode and corner, and
# the clk_core report in the functional modes. The capture cycle of scan is timed here too, since sign-off has
# no mode for it. A missing input fails in the script, not in make.
FLAT_TIMING = $(CHECKS)/flat_timing
FLAT_SESSIONS = func_plc.slow func_plc.fast func_tp.slow func_tp.fast scan_shift.slow scan_shift.fast \
  scan_capture.slow scan_capture.fast \
  func_plc.typ func_tp.typ
FLAT_ENV = FLAT_EQ_NETLIST=$(EQ)/final.v FLAT_EQ_SPEF=$(EQ)/final.spef FLAT_TOP_NETLIST=$(TOP)/final.v \
  FLAT_LEFS="$(TECH_LEF) $(STD_LEF) $(EQ_MEMORY_LEF) $(TOP_MEMORY_LEF)" FLAT_MEMORIES="$(EQ_MEMORY) $(TOP_MEMORY)" \
  FLAT_THREADS=$(THREADS) \
  FLAT_LIBS_slow="$(STD_LIB) $(EQ_MEMORY_LIB_slow) $(TOP_MEMORY_LIB)" \
  FLAT_LIBS_typ="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(EQ_MEMORY_LIB_typ) \
    $(KIT)/sg13g2_sram/lib/$(TOP_MEMORY)_typ_1p20V_25C.lib" \
  FLAT_LIBS_fast="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(EQ_MEMORY_LIB_fast) \
    $(KIT)/sg13g2_sram/lib/$(TOP_MEMORY)_fast_1p32V_m55C.lib"

# $(call flat_timing,FOLDER,TOP_SPEF,SESSIONS)
flat_timing = rm -rf $(1) && mkdir -p $(1) && \
  for session in $(3); do \
    mode=$${session%.*}; corner=$${session\#*.}; echo "== flat timing $$mode $$corner"; \
    $(FLAT_ENV) FLAT_TOP_SPEF=$(2) FLAT_SDC=constraints/fmtrx.$$mode.sdc FLAT_OUT=$(1) FLAT_MODE=$$mode \
      FLAT_CORNER=$$corner $(PNR_RUN) scripts/flat_timing.tcl > $(1)/$$session.log 2>&1; \
  done; \
  FLAT_OUT=$(1) FLAT_SESSIONS="$(3)" $(PNR_RUN) scripts/flat_timing.tcl

flat-timing:
	@$(call flat_timing,$(FLAT_TIMING),$(TOP)/final.spef,$(FLAT_SESSIONS))

# The bad copy of the top's parasitics has 1.5 pF more on the first leaf net of the clk_core tree, so the
# registers on that leaf are clocked late, and the clock report must fail on its skew.
FLAT_BAD = $(CHECKS)/flat_timing_bad
$(FLAT_BAD)/final.spef: $(TOP)/final.spef
	@mkdir -p $(@D)
	awk '/^\*NAME_MAP/ { names = 1 } \
	  names && net == "" && $$2 ~ /^clknet_leaf_/ { net = $$1; print "flat-timing-bad: 1.5 pF on " $$2 > "/dev/stderr" } \
	  /^\*D_NET/ { names = 0; inside = ($$2 == net); caps = 0 } \
	  inside && /^\*CAP/ { caps = 1 } \
	  inside && caps && NF == 3 && $$1 ~ /^[0-9]+$$/ { $$3 += 1.5; inside = 0; done = 1 } \
	  { print } END { exit !done }' $< > $@
flat-timing-bad: $(FLAT_BAD)/final.spef
	@{ $(call flat_timing,$(FLAT_BAD)/run,$<,func_plc.slow); } > $(FLAT_BAD)/check.log; status=$$?; \
	grep "FAIL$$" $(FLAT_BAD)/check.log; \
	if [ $$status -eq 0 ] || ! grep -q "clock skew.*FAIL$$" $(FLAT_BAD)/check.log; then \
	  echo "flat-timing-bad: the check passed a late clock leaf"; exit 1; \
	else echo "flat-timing-bad: rejected as it must be"; fi
.PHONY: flat-timing flat-timing-bad

# SIGN-OFF
# Both levels from committed files to GDS, the project's own netlist checks and flat timing, then the sign-off command on
# the partition and on the top. The top's run reads the partition's run, so the order matters.
SIGNOFF_JOBS ?= 8
# A failing check does not stop the others, so one run reports every miss.
signoff: fmtrx_eq fmtrx
	@failed=""; \
	for check in netlist-checks flat-timing flat-timing-bad; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/fmtrx_eq.toml -j $(SIGNOFF_JOBS) || failed="$$failed fmtrx_eq"; \
	signoff run signoff/fmtrx.toml -j $(SIGNOFF_JOBS) || failed="$$failed fmtrx"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"
.PHONY: signoff
