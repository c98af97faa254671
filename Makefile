# ============================================================================
# Makefile
# Synthesis, placement and checks of the Boerne-HPU block
# ============================================================================

DESIGN   := boerne_hpu
BUILD    := build/$(DESIGN)
KIT      := $(PDK_ROOT)/sky130A/libs.ref
OPENROAD := openroad -no_init -exit
YOSYS    := yosys
SIGNOFF  := signoff
PYTHON   := python3

RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export FLOW_RTL := $(RTL)
MACROS   := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
CORNERS  := slow fast
SDC      := $(wildcard constraints/*.sdc constraints/*/*.sdc)
LIBRARY  := flow/settings.tcl flow/lib.tcl
EARLY_DB ?= $(BUILD)/5_global_place.odb
SCAN_NETLIST ?= $(BUILD)/6_final.v

.PHONY: all synth floorplan pdn scan global_place detail_place place tree cts image early check-floorplan scan-shift reset-x test clean
.DELETE_ON_ERROR:

all: place check-floorplan

synth:         $(BUILD)/1_synth.v
floorplan:     $(BUILD)/2_floorplan.odb
pdn:           $(BUILD)/3_pdn.odb
scan:          $(BUILD)/4_scan.odb
global_place:  $(BUILD)/5_global_place.odb
detail_place:  $(BUILD)/7_detail_place.odb
place:         $(BUILD)/8_legal_repair.odb
tree:          $(BUILD)/9_1_tree.odb
cts:           $(BUILD)/9_cts.odb

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again only when the content of one of its inputs has changed.
# Each stage has a stamp holding the checksums of its inputs, and the stamp
# is rewritten only when they differ.
define stamp
$(BUILD)/stamps/$(1): $(2) FORCE | $(BUILD)/stamps
	@sha256sum $(2) | cmp -s - $$@ || sha256sum $(2) > $$@
endef

FORCE:

# Each stage logs to its own file and adds its run time to stage_times.txt.
define run
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1): $(BUILD)/logs/$(1).log"
	@start=$$(date +%s); $(2) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	 echo "$(1) $$(( $$(date +%s) - start )) s status $$status" | tee -a $(BUILD)/reports/stage_times.txt; \
	 if [ $$status -ne 0 ]; then tail -n 30 $(BUILD)/logs/$(1).log; fi; \
	 exit $$status
endef

$(BUILD)/stamps $(BUILD)/lib $(BUILD)/reports:
	@mkdir -p $@

# The kit's SRAM LEFs give their pins no antenna gate area, so antenna repair
# would pass over the nets into the macros. Each input pin gets 0.06 um2 in a
# copy, which the flow reads in place of the kit's.
MACRO_LEFS := $(foreach macro,$(MACROS),$(BUILD)/lef/$(macro).lef)

$(BUILD)/lef:
	@mkdir -p $@

$(BUILD)/lef/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef | $(BUILD)/lef
	sed '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

MACRO_LIBS := $(foreach corner,$(CORNERS),$(foreach macro,$(MACROS),$(BUILD)/lib/$(macro)_$(corner).lib))

$(eval $(call stamp,synth,$(RTL) flow/synth.tcl flow/settings.tcl $(MACRO_LIBS)))
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v $(MACRO_LEFS) flow/floorplan.tcl $(LIBRARY) $(SDC)))
$(eval $(call stamp,pdn,$(BUILD)/2_floorplan.odb flow/pdn.tcl $(LIBRARY) $(SDC)))
$(eval $(call stamp,scan,$(BUILD)/3_pdn.odb flow/scan_replace.tcl $(LIBRARY) $(SDC)))
$(eval $(call stamp,global_place,$(BUILD)/4_scan.odb flow/global_place.tcl flow/scan_stitch.tcl $(LIBRARY) $(SDC)))
$(eval $(call stamp,place,$(BUILD)/5_global_place.odb flow/place.tcl $(LIBRARY) $(SDC)))
$(eval $(call stamp,legal_repair,$(BUILD)/7_detail_place.odb flow/legal_repair.tcl $(LIBRARY) $(SDC)))
$(eval $(call stamp,tree,$(BUILD)/8_legal_repair.odb flow/cts.tcl flow/trunk_plan.tcl $(LIBRARY) $(SDC)))
$(eval $(call stamp,cts_repair,$(BUILD)/9_1_tree.odb flow/cts_repair.tcl flow/trunk_plan.tcl $(LIBRARY) $(SDC)))
$(eval $(call stamp,shift_hold,$(BUILD)/9_2_repair.odb flow/shift_hold.tcl $(LIBRARY) $(SDC)))

# ----------------------------------------------------------------------------
# Run-time macro views
# ----------------------------------------------------------------------------
# The kit's SRAM Liberty limits address and mask slew to 0.04 ns, which no
# cell meets. Each corner gets a copy without it, under its own library name.
$(BUILD)/lib/%_slow.lib: $(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib | $(BUILD)/lib
	sed -e '/max_transition *: *0\.04 *;/d' -e '1s/_lib *)/_slow_lib)/' $< > $@

$(BUILD)/lib/%_fast.lib: $(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib | $(BUILD)/lib
	sed -e '/max_transition *: *0\.04 *;/d' -e '1s/_lib *)/_fast_lib)/' $< > $@

$(BUILD)/lib/%_typical.lib: $(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib | $(BUILD)/lib
	sed -e '/max_transition *: *0\.04 *;/d' -e '1s/_lib *)/_typical_lib)/' $< > $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth | $(BUILD)/reports
	$(call run,synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/stamps/pdn
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/4_scan.odb: $(BUILD)/stamps/scan
	$(call run,scan,$(OPENROAD) flow/scan_replace.tcl)

$(BUILD)/5_global_place.odb: $(BUILD)/stamps/global_place
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/7_detail_place.odb: $(BUILD)/stamps/place
	$(call run,place,$(OPENROAD) flow/place.tcl)

$(BUILD)/8_legal_repair.odb: $(BUILD)/stamps/legal_repair
	$(call run,legal_repair,$(OPENROAD) flow/legal_repair.tcl)

$(BUILD)/9_1_tree.odb: $(BUILD)/stamps/tree
	$(call run,tree,$(OPENROAD) flow/cts.tcl)

$(BUILD)/9_2_repair.odb: $(BUILD)/stamps/cts_repair
	$(call run,cts_repair,$(OPENROAD) flow/cts_repair.tcl)

$(BUILD)/9_cts.odb: $(BUILD)/stamps/shift_hold
	$(call run,shift_hold,$(OPENROAD) flow/shift_hold.tcl)

# ----------------------------------------------------------------------------
# Routing and hand-off
# ----------------------------------------------------------------------------
.PHONY: global_route route eco final gds views

FINAL := $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.sdc \
         $(BUILD)/$(DESIGN).lef $(foreach corner,$(CORNERS),$(BUILD)/6_final_$(corner).spef)

# Hand-off views. Sign-off times the typical corner as well, so the views add
# it to the flow's two. The final stage's own abstract offers the met5 straps
# as pins and is not handed off.
VIEW_CORNERS := slow typical fast
MODES        := func shift
VIEWS := $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/6_final.v \
         $(BUILD)/$(DESIGN)_abstract.lef \
         $(foreach corner,$(VIEW_CORNERS),$(BUILD)/6_final_$(corner).spef $(BUILD)/$(DESIGN)_$(corner).lib) \
         $(foreach mode,$(MODES),$(BUILD)/$(DESIGN)_$(mode).sdc)
STREAM := klayout -zz -r scripts/stream_gds.py -rd design=$(DESIGN)

global_route:  $(BUILD)/10_global_route.odb
route:         $(BUILD)/10_route.odb
eco:           $(BUILD)/11_eco.odb
final:         $(BUILD)/6_final.odb
gds:           $(BUILD)/6_final.gds
views:         $(VIEWS)

# From global routing on, repair also sees the typical corner, which sign-off
# times too.
ROUTE_LIBS := $(foreach macro,$(MACROS),$(BUILD)/lib/$(macro)_typical.lib)

$(eval $(call stamp,global_route_timing,$(BUILD)/9_cts.odb flow/global_route.tcl flow/route_layers.tcl flow/route_repair.tcl \
    $(LIBRARY) $(SDC) $(ROUTE_LIBS)))
$(eval $(call stamp,global_route,$(BUILD)/10_1_timing.odb flow/global_route_antennas.tcl flow/global_route_shift.tcl \
    flow/global_route_hold.tcl flow/route_layers.tcl flow/route_repair.tcl $(LIBRARY) $(SDC) $(ROUTE_LIBS)))
$(eval $(call stamp,route,$(BUILD)/10_global_route.odb flow/route.tcl flow/route_antennas.tcl $(LIBRARY) $(SDC)))
$(eval $(call stamp,eco,$(BUILD)/10_route.odb flow/extract.tcl flow/eco.tcl flow/eco_slack.tcl flow/eco_check.tcl \
    flow/clock_trim.tcl flow/clock_skew.tcl flow/trunk_plan.tcl flow/route_layers.tcl $(LIBRARY) $(SDC) $(ROUTE_LIBS)))
$(eval $(call stamp,final,$(BUILD)/11_eco.odb flow/finish.tcl $(LIBRARY) $(SDC)))
$(eval $(call stamp,gds,$(BUILD)/6_final.def scripts/stream_gds.py))
$(eval $(call stamp,abstract,$(BUILD)/6_final.odb scripts/view_abstract.tcl $(LIBRARY)))
$(foreach mode,$(MODES),$(eval $(call stamp,sdc_$(mode),$(BUILD)/6_final.odb $(filter %.spef,$(FINAL)) \
    $(MACRO_LIBS) scripts/view_sdc.tcl $(LIBRARY) $(SDC))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,view_$(corner),$(BUILD)/6_final.odb \
    $(filter %_$(corner).spef,$(FINAL)) $(filter %_$(corner).lib,$(MACRO_LIBS) $(ROUTE_LIBS)) \
    $(BUILD)/$(DESIGN)_func.sdc flow/views.tcl $(LIBRARY))))

# Global route with electrical and setup repair, then antenna diodes with
# electrical and setup repair after them, and the two hold repairs, each in a
# session of its own.
$(BUILD)/10_1_timing.odb: $(BUILD)/stamps/global_route_timing
	$(call run,global_route,$(OPENROAD) flow/global_route.tcl)

$(BUILD)/10_global_route.odb: $(BUILD)/stamps/global_route
	$(call run,global_route_antennas,$(OPENROAD) flow/global_route_antennas.tcl)
	$(call run,global_route_shift,$(OPENROAD) flow/global_route_shift.tcl)
	$(call run,global_route_hold,$(OPENROAD) flow/global_route_hold.tcl)

$(BUILD)/10_route.odb: $(BUILD)/stamps/route
	$(call run,route,$(OPENROAD) flow/route.tcl)

# ECO on the routed block, with parasitics extracted in a session of their
# own. The functional round trims clk_core and mends the last slew,
# capacitance, setup and hold misses; the shift round mends shift hold on its
# block. Each session times one mode, so the shift mode of the routed block
# and the functional mode of the result are timed in sessions of their own.
# The final stage reads the block. The stage fails and leaves no 11_eco.odb
# when a round would leave timing, slew, capacitance, routing or antennas
# worse than it found, or when hold in either mode ends worse than on the
# routed block or negative.
$(BUILD)/11_eco.odb: $(BUILD)/stamps/eco
	@rm -f $(BUILD)/reports/*.slack
	$(call run,extract,EXTRACT_STAGE=10_route $(OPENROAD) flow/extract.tcl)
	$(call run,eco_shift_before,ECO_STAGE=10_route ECO_MODE=shift $(OPENROAD) flow/eco_check.tcl)
	$(call run,eco,ECO_MODE=func $(OPENROAD) flow/eco.tcl)
	$(call run,eco_shift,ECO_MODE=shift $(OPENROAD) flow/eco.tcl)
	$(call run,eco_check,ECO_STAGE=11_eco ECO_MODE=func ECO_VERDICT=1 $(OPENROAD) flow/eco_check.tcl)

$(FINAL) &: $(BUILD)/stamps/final
	$(call run,final,$(OPENROAD) flow/finish.tcl)

$(BUILD)/6_final.gds: $(BUILD)/stamps/gds
	$(call run,gds,$(STREAM) -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@)

$(BUILD)/$(DESIGN)_abstract.lef: $(BUILD)/stamps/abstract
	$(call run,abstract,$(OPENROAD) scripts/view_abstract.tcl)

$(BUILD)/$(DESIGN)_%.sdc: $(BUILD)/stamps/sdc_%
	$(call run,sdc_$*,VIEW_MODE=$* $(OPENROAD) scripts/view_sdc.tcl)

# Each corner's timing model comes from a session of its own. The final
# stage does not extract the typical corner, so its model's session does.
$(BUILD)/$(DESIGN)_typical.lib $(BUILD)/6_final_typical.spef &: $(BUILD)/stamps/view_typical
	$(call run,view_typical,VIEW_CORNER=typical $(OPENROAD) flow/views.tcl)

$(BUILD)/$(DESIGN)_%.lib: $(BUILD)/stamps/view_%
	$(call run,view_$*,VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
image: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/8_legal_repair.odb scripts/layout_image.py scripts/write_def.tcl
	DEF_DB=$< DEF_FILE=$(BUILD)/8_legal_repair.def $(OPENROAD) scripts/write_def.tcl > $(BUILD)/logs/image.log 2>&1
	klayout -zz -r scripts/layout_image.py -rd def_file=$(BUILD)/8_legal_repair.def \
	    -rd png_file=$@ -rd width=3000 -rd aspect=0.17 >> $(BUILD)/logs/image.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(EARLY_DB)
	CHECK_DB=$(EARLY_DB) $(OPENROAD) scripts/check_floorplan.tcl

scan-shift: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --build build/scan_shift

reset-x:
	BUILD=build/reset_x scripts/reset_x.sh

early: $(EARLY_DB)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(EARLY_DB) --out build/flow/early

test:
	tests/run_bench.sh

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench, mutants, the flow through global placement, the early sign-off
# run on the placed database and the floorplan targets.
.PHONY: ci function
function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/ci/function

ci: function global_place
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(EARLY_DB) --out build/ci/early
	$(MAKE) check-floorplan

# ----------------------------------------------------------------------------
# Project measurements
# ----------------------------------------------------------------------------
# Targets that sign-off does not measure. Each script prints one FIGURE line
# per figure and exits non-zero on a missed target or a failed measurement.
# The clock report runs on the clock tree database while the flow is built
# up, and on the final database with its SPEF for sign-off.
MEASURE  := build/measure
CLOCK_DB ?= $(BUILD)/9_cts.odb
FINAL_DB ?= $(BUILD)/6_final.odb

.PHONY: measure utilization clock-report idle-power wake-up

# Each measurement runs even when an earlier one reports a miss.
measure: utilization
	$(MAKE) -k clock-report idle-power wake-up CLOCK_DB=$(FINAL_DB)

utilization: $(BUILD)/2_floorplan.odb
	@mkdir -p $(MEASURE)
	UTILIZATION_DB=$< $(OPENROAD) scripts/utilization.tcl > $(MEASURE)/utilization.log 2>&1; \
	 status=$$?; grep "^INFO\|^FIGURE\|^RESULT\|^Error" $(MEASURE)/utilization.log; exit $$status

clock-report: $(CLOCK_DB)
	@mkdir -p $(MEASURE)
	CLOCK_DB=$(CLOCK_DB) $(OPENROAD) scripts/clock_report.tcl > $(MEASURE)/clock_report.log 2>&1; \
	 status=$$?; grep "^INFO\|^FIGURE\|^RESULT\|^Error" $(MEASURE)/clock_report.log; exit $$status

idle-power: $(FINAL_DB)
	POWER_DB=$(FINAL_DB) POWER_OUT=$(MEASURE)/idle_power scripts/idle_power.sh

wake-up: $(FINAL_DB)
	WAKE_DB=$(FINAL_DB) WAKE_OUT=$(MEASURE)/wake_up scripts/wake_up.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole level from a clean checkout to GDS and views, the sign-off
# command and the project's own scripts. Every part runs even when an
# earlier one fails, and the target fails if any of them does. The scripts
# read only the final database and netlist, so they run beside the sign-off
# command, three at a time, with their output in build/measure.log: one
# after the other, after sign-off, they added about an hour to run r23's
# four and a half.
.PHONY: signoff
signoff: $(VIEWS)
	@mkdir -p build
	$(MAKE) -k -j3 measure scan-shift reset-x > build/measure.log 2>&1 & scripts=$$!; \
	 $(SIGNOFF) run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN); status=$$?; \
	 wait $$scripts || status=1; \
	 echo "==== project scripts (build/measure.log)"; cat build/measure.log; \
	 exit $$status
