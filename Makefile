include tools/tools.mk

DESIGN := wpe
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
export BUILD_DIR := $(BUILD)
export THREADS

# the open flow's home, which holds the kit's platform; the machine's environment sets it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SETTINGS := flow/settings.tcl
# the stage handed off: the routed block after the ECO stage
HANDOFF := 11_eco
FLOW_COMMON := flow/common.tcl flow/macros.tcl $(SETTINGS) $(PNR_HOOKS) $(BUILD)/platform/views.tcl
CONSTRAINTS := constraints/wpe.sdc constraints/wpe_func.sdc constraints/wpe_shift.sdc

.PHONY: all platform synth floorplan pdn scan place picture cts grt route gds picture-final eco slot-check slot-reference slot-reference-fault views check-floorplan check-floorplan-fault \
    route-report-fault clock-report-fault check-views check-views-fault clean FORCE
all: views

# a recipe that fails takes its half-written target with it, so that the next run does not take it as made
.DELETE_ON_ERROR:

# a stage reruns when the content of its inputs or its command changes, never on dates alone
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	@start=$$(date +%s); $(1) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }; \
	    echo "$(2): $$(( $$(date +%s) - start )) s"
endef

# fault tests: $(call expect_fail,case,command,log,pattern) passes only if the command fails and its log
# holds the pattern, so that a check that stops for another reason does not count
define expect_fail
	@if $(2) > $(3) 2>&1; then tail -5 $(3); echo "$(1): the check passed, where it must fail"; exit 1; fi; \
	if grep -E '$(4)' $(3) | head -3 | grep .; then echo "$(1): failed, as it must"; \
	else tail -5 $(3); echo "$(1): failed, but not on the expected line"; exit 1; fi
endef

define expect_pass
	@$(2) > $(3) 2>&1 || { tail -5 $(3); echo "$(1): the check failed on the unaltered input"; exit 1; }; \
	echo "$(1): passed"
endef

# technology views
platform: $(BUILD)/platform/views.tcl
$(STAMPS)/platform.sha: flow/platform.tcl $(SETTINGS) FORCE
	$(call stamp,$(TCLSH) $(FLOW_HOME))
$(BUILD)/platform/views.tcl: $(STAMPS)/platform.sha
	$(call run,$(TCLSH) flow/platform.tcl,1_platform)

# synthesis
synth: $(BUILD)/synth/$(DESIGN).v
$(STAMPS)/synth.sha: $(RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS) $(SETTINGS) $(BUILD)/platform/views.tcl FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(call stamp,$(SYNTH_RUN) $(RTL_FILES))
$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth.sha
	$(call run,SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/wpe_func.sdc $(SYNTH_RUN),1_synth)
	@cat $(BUILD)/synth/cells_by_unit.txt

# layout stages, each from the checkpoint of the one before
floorplan: $(BUILD)/2_floorplan.odb
$(STAMPS)/floorplan.sha: $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl flow/wpe.pins $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(PNR_RUN))
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run,$(PNR_RUN) flow/floorplan.tcl,2_floorplan)
	@grep '^floorplan:' $(LOGS)/2_floorplan.log

pdn: $(BUILD)/3_pdn.odb
$(STAMPS)/pdn.sha: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call run,$(PNR_RUN) flow/pdn.tcl,3_pdn)

scan: $(BUILD)/4_scan.odb
$(STAMPS)/scan.sha: $(BUILD)/3_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(BUILD)/4_scan.odb: $(STAMPS)/scan.sha
	$(call run,$(PNR_RUN) flow/scan_swap.tcl,4_scan)
	@grep '^scan:' $(LOGS)/4_scan.log

$(STAMPS)/global.sha: $(BUILD)/4_scan.odb flow/global_place.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(PNR_RUN))
$(BUILD)/5_global.odb: $(STAMPS)/global.sha
	$(call run,$(PNR_RUN) flow/global_place.tcl,5_global)

$(STAMPS)/stitch.sha: $(BUILD)/5_global.odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(BUILD)/6_stitch.odb: $(STAMPS)/stitch.sha
	$(call run,$(PNR_RUN) flow/scan_stitch.tcl,6_stitch)

place: $(BUILD)/7_place.odb $(BUILD)/7_place.png
$(STAMPS)/place.sha: $(BUILD)/6_stitch.odb flow/place.tcl flow/spares.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(PNR_RUN))
$(BUILD)/7_place.odb: $(STAMPS)/place.sha
	$(call run,$(PNR_RUN) flow/place.tcl,7_place)
	@cat $(BUILD)/reports/7_place.txt

picture: $(BUILD)/7_place.png
$(BUILD)/7_place.png: $(BUILD)/7_place.odb flow/picture.tcl
	$(call run,PICTURE_STAGE=7_place $(PICTURE_RUN) flow/picture.tcl,7_picture)

cts: $(BUILD)/8_cts.odb $(BUILD)/reports/8_cts_clocks.txt $(BUILD)/reports/8_cts_sinks_summary.txt
$(STAMPS)/cts.sha: $(BUILD)/7_place.odb flow/cts.tcl flow/scan_restitch.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(PNR_RUN))
$(BUILD)/8_cts.odb: $(STAMPS)/cts.sha
	$(call run,$(PNR_RUN) flow/cts.tcl,8_cts)
	@cat $(BUILD)/reports/8_cts.txt

grt: $(BUILD)/9_grt.odb $(BUILD)/reports/9_grt_clocks.txt $(BUILD)/reports/9_grt_sinks_summary.txt
$(STAMPS)/grt.sha: $(BUILD)/8_cts.odb flow/grt.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(PNR_RUN))
$(BUILD)/9_grt.odb: $(STAMPS)/grt.sha
	$(call run,$(PNR_RUN) flow/grt.tcl,9_grt)
	@cat $(BUILD)/reports/9_grt.txt

route: $(BUILD)/final.odb $(BUILD)/reports/final_clocks.txt $(BUILD)/reports/final_sinks_summary.txt
$(STAMPS)/route.sha: $(BUILD)/9_grt.odb flow/route.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(PNR_RUN))
$(BUILD)/final.odb: $(STAMPS)/route.sha
	$(call run,$(PNR_RUN) flow/route.tcl,10_route)
	@cat $(BUILD)/reports/10_route.txt

# The route stage's reading of the router report, on the routed build's report with its count and on a
# sample of four markers, then on a deleted report, an empty one where the router counted four markers and
# the sample cut in its last line.
ROUTER_REPORT_CHECK = $(PNR_RUN) scripts/check_router_report.tcl
ROUTER_SAMPLE := tests/route/markers.rpt
ROUTER_FAULTS := $(BUILD)/check/router
route-report-fault: $(BUILD)/final.odb
	@rm -rf $(ROUTER_FAULTS) && mkdir -p $(ROUTER_FAULTS)
	@: > $(ROUTER_FAULTS)/empty_drc.rpt
	@head -n -1 $(ROUTER_SAMPLE) > $(ROUTER_FAULTS)/cut_drc.rpt
	$(call expect_pass,router report of the routed build,ROUTER_REPORT=$(BUILD)/reports/10_route_drc.rpt \
	    ROUTER_COUNT=$$(awk '$$1 == "router_violations" { print $$2 }' $(BUILD)/reports/10_route.txt) $(ROUTER_REPORT_CHECK),$(ROUTER_FAULTS)/routed.log)
	$(call expect_pass,router report sample,ROUTER_REPORT=$(ROUTER_SAMPLE) ROUTER_COUNT=4 $(ROUTER_REPORT_CHECK),$(ROUTER_FAULTS)/sample.log)
	$(call expect_fail,deleted router report,ROUTER_REPORT=$(ROUTER_FAULTS)/deleted_drc.rpt ROUTER_COUNT=0 $(ROUTER_REPORT_CHECK),$(ROUTER_FAULTS)/deleted.log,no router report)
	$(call expect_fail,empty router report of four markers,ROUTER_REPORT=$(ROUTER_FAULTS)/empty_drc.rpt ROUTER_COUNT=4 $(ROUTER_REPORT_CHECK),$(ROUTER_FAULTS)/empty.log,lists 0 markers)
	$(call expect_fail,router report cut short,ROUTER_REPORT=$(ROUTER_FAULTS)/cut_drc.rpt ROUTER_COUNT=4 $(ROUTER_REPORT_CHECK),$(ROUTER_FAULTS)/cut.log,4 markers. 4 source lines and 3 boxes)

# layout stream with the kit's cells, the macros as black boxes
gds: $(BUILD)/final.gds
$(BUILD)/%.gds: $(BUILD)/%.odb $(GDS_SCRIPT)
	$(call run,GDS_STAGE=$* $(GDS_RUN),$*_gds)

picture-final: $(BUILD)/$(HANDOFF).png
$(BUILD)/final.png $(BUILD)/11_eco.png: $(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	$(call run,PICTURE_STAGE=$* PICTURE_WIRES=1 $(PICTURE_RUN) flow/picture.tcl,$*_picture)

# last repair on the routed database: the hold misses that detailed routing leaves, and any setup miss
eco: $(BUILD)/11_eco.odb $(BUILD)/11_eco.gds
ECO_ENV = $(foreach name,ECO_SPEF ECO_SETUP_MARGIN ECO_HOLD_MARGIN,$(if $($(name)),$(name)=$($(name))))
$(STAMPS)/eco.sha: $(BUILD)/final.odb flow/eco.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call stamp,$(ECO_ENV) $(PNR_RUN))
$(BUILD)/11_eco.odb: $(STAMPS)/eco.sha
	$(call run,$(ECO_ENV) $(PNR_RUN) flow/eco.tcl,11_eco)
	@cat $(BUILD)/reports/11_eco.txt

# Release 1.2 stands in release 1.1's slot: the same outline, rows, macro places and pins. The slot is
# a cut of release 1.1's routed DEF, committed with its checksum, and the sign-off holds the layout to it.
SLOT := flow/release_1_1_slot.def
RELEASE_1_1_DEF_MD5 := 9927269e46aeeb7d3bb4696ece4e2162
slot-check:
	@md5sum --check --quiet $(SLOT:.def=.md5) && echo "slot-check: $(SLOT) has its checksum"

# the cut made again from release 1.1's routed DEF, built from commit 2d880d2
slot-reference:
	@test -n "$(RELEASE_1_1_DEF)" || { echo "give RELEASE_1_1_DEF, release 1.1's routed DEF"; exit 1; }
	$(PYTHON) scripts/cut_reference.py $(RELEASE_1_1_DEF) --md5 $(RELEASE_1_1_DEF_MD5) --out $(SLOT)
	md5sum $(SLOT) > $(SLOT:.def=.md5)

# the cut taken from a DEF that is not release 1.1's, and from one cut short
SLOT_FAULTS := $(BUILD)/check/slot
slot-reference-fault:
	@rm -rf $(SLOT_FAULTS) && mkdir -p $(SLOT_FAULTS)
	@head -n -2 $(SLOT) > $(SLOT_FAULTS)/cut.def
	$(call expect_fail,slot cut from another DEF,$(PYTHON) scripts/cut_reference.py $(SLOT) --md5 $(RELEASE_1_1_DEF_MD5) \
	    --out $(SLOT_FAULTS)/other.def,$(SLOT_FAULTS)/other.log,^FAIL .* has MD5)
	$(call expect_fail,slot cut from a DEF cut short,$(PYTHON) scripts/cut_reference.py $(SLOT_FAULTS)/cut.def \
	    --md5 $$(md5sum < $(SLOT_FAULTS)/cut.def | cut -d' ' -f1) --out $(SLOT_FAULTS)/short.def,$(SLOT_FAULTS)/short.log,^FAIL .* ends inside)

# hand-off views of the routed block
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .spef _func.sdc _shift.sdc _SS.lib _TT.lib _FF.lib .pins)
views: $(VIEW_FILES)
$(VIEWS)/$(DESIGN).gds: $(BUILD)/$(HANDOFF).gds
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/$(DESIGN).spef: $(BUILD)/$(HANDOFF).odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/$(HANDOFF).spef $@
$(VIEWS)/$(DESIGN).pins: flow/wpe.pins
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/$(DESIGN).v: $(VIEWS)/$(DESIGN).lef
	@test -s $@ || { echo "the layout view run left no netlist $@"; exit 1; }
$(VIEWS)/$(DESIGN).lef: $(BUILD)/$(HANDOFF).odb flow/views.tcl
	$(call run,VIEW=layout VIEW_STAGE=$(HANDOFF) $(PNR_RUN) flow/views.tcl,views_layout)
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN).spef flow/views.tcl $(CONSTRAINTS)
	$(call run,VIEW=sdc VIEW_MODE=$* VIEW_STAGE=$(HANDOFF) $(PNR_RUN) flow/views.tcl,views_sdc_$*)
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_func.sdc flow/views.tcl
	$(call run,VIEW=liberty VIEW_CORNER=$* VIEW_STAGE=$(HANDOFF) $(PNR_RUN) flow/views.tcl,views_liberty_$*)

# Each view is read by the tool that consumes it: the netlist with the SPEF and each mode's SDC in the
# timer at SS, the abstract and each corner's Liberty linked under a wrapper as a level above links the
# block, and the GDS in KLayout. The func session writes the port list that the others are held to.
TOP_MODULE := wpe_top
CORNERS := SS TT FF
VIEW_CHECKS := $(BUILD)/check/views
VIEW_CHECK_RUN = BUILD_DIR=$(BUILD) $(CHECK_RUN) scripts/check_views.tcl
GDS_CHECK = $(PYTHON) scripts/check_gds.py --top $(TOP_MODULE) --withdrawn $(WITHDRAWN_MACRO) --lef $(VIEWS)/$(DESIGN).lef

$(VIEW_CHECKS)/ports.txt: $(VIEW_FILES) scripts/check_views.tcl
	@mkdir -p $(VIEW_CHECKS)
	@VIEWS_DIR=$(VIEWS) VIEW_CHECK=netlist VIEW_MODE=func VIEW_PORTS=$@ $(VIEW_CHECK_RUN) > $(VIEW_CHECKS)/func.log 2>&1; \
	status=$$?; grep -E 'PASS|FAIL|^check_views' $(VIEW_CHECKS)/func.log; exit $$status

check-views: $(VIEW_CHECKS)/ports.txt
	@status=0; \
	VIEWS_DIR=$(VIEWS) VIEW_CHECK=netlist VIEW_MODE=shift VIEW_PORTS= $(VIEW_CHECK_RUN) > $(VIEW_CHECKS)/shift.log 2>&1 || status=1; \
	for corner in $(CORNERS); do \
	    VIEWS_DIR=$(VIEWS) VIEW_CHECK=block VIEW_CORNER=$$corner VIEW_PORTS=$(VIEW_CHECKS)/ports.txt \
	        VIEW_WRAPPER=$(VIEW_CHECKS)/wrapper_$$corner.v $(VIEW_CHECK_RUN) > $(VIEW_CHECKS)/block_$$corner.log 2>&1 || status=1; \
	done; \
	$(GDS_CHECK) $(VIEWS)/$(DESIGN).gds > $(VIEW_CHECKS)/gds.log 2>&1 || status=1; \
	for log in func shift $(addprefix block_,$(CORNERS)) gds; do grep -E 'PASS|FAIL|^check_' $(VIEW_CHECKS)/$$log.log; done; \
	exit $$status

# the same check on a copy of the views with the SS Liberty cut in half and the GDS top cell renamed
VIEW_FAULTS := $(BUILD)/check/views_fault
check-views-fault: $(VIEW_CHECKS)/ports.txt
	@rm -rf $(VIEW_FAULTS) && mkdir -p $(VIEW_FAULTS)
	@for file in $(VIEW_FILES); do ln -s $$(realpath $$file) $(VIEW_FAULTS)/; done
	@rm $(VIEW_FAULTS)/$(DESIGN)_SS.lib $(VIEW_FAULTS)/$(DESIGN).gds
	head -c $$(( $$(stat -c %s $(VIEWS)/$(DESIGN)_SS.lib) / 2 )) $(VIEWS)/$(DESIGN)_SS.lib > $(VIEW_FAULTS)/$(DESIGN)_SS.lib
	$(PYTHON) scripts/rename_top.py $(VIEWS)/$(DESIGN).gds $(VIEW_FAULTS)/$(DESIGN).gds $(DESIGN)_block
	$(call expect_fail,views check on an SS Liberty cut in half,VIEWS_DIR=$(VIEW_FAULTS) VIEW_CHECK=block VIEW_CORNER=SS \
	    VIEW_PORTS=$(VIEW_CHECKS)/ports.txt VIEW_WRAPPER=$(VIEW_FAULTS)/wrapper_SS.v $(VIEW_CHECK_RUN),$(VIEW_FAULTS)/block_SS.log,FAIL read_liberty)
	$(call expect_fail,views check on a GDS with another top cell,$(GDS_CHECK) $(VIEW_FAULTS)/$(DESIGN).gds,$(VIEW_FAULTS)/gds.log,^FAIL top cells)

# skew and insertion delay by clock and corner
CLOCK_PARASITICS_8_cts := placement
CLOCK_PARASITICS_9_grt := global_routing
CLOCK_PARASITICS_final := extraction
CLOCK_PARASITICS_11_eco := extraction
$(BUILD)/reports/%_clocks.txt: $(BUILD)/%.odb scripts/clock_report.tcl
	$(call run,CLOCK_STAGE=$* CLOCK_PARASITICS=$(CLOCK_PARASITICS_$*) $(PNR_RUN) scripts/clock_report.tcl,$*_clocks)

# clock arrival at every sink by kind, slow and fast corner
$(BUILD)/reports/%_sinks.txt: $(BUILD)/%.odb scripts/clock_sinks.tcl
	$(call run,CLOCK_STAGE=$* CLOCK_PARASITICS=$(CLOCK_PARASITICS_$*) $(PNR_RUN) scripts/clock_sinks.tcl,$*_sinks)
.PRECIOUS: $(BUILD)/reports/%_sinks.txt
$(BUILD)/reports/%_sinks_summary.txt: $(BUILD)/reports/%_sinks.txt scripts/clock_sinks.py
	$(PYTHON) scripts/clock_sinks.py $< > $@.new && mv $@.new $@
	@cat $@

# the clock report of the placed stage, which has no tree yet, has to fail and leave no report
CLOCK_FAULTS := $(BUILD)/check/clocks
clock-report-fault: $(BUILD)/7_place.odb
	@rm -rf $(CLOCK_FAULTS) && mkdir -p $(CLOCK_FAULTS)/reports
	@ln -s $(abspath $(BUILD)/7_place.odb) $(abspath $(BUILD)/platform) $(CLOCK_FAULTS)/
	$(call expect_fail,clock report before the tree,BUILD_DIR=$(CLOCK_FAULTS) CLOCK_STAGE=7_place CLOCK_PARASITICS=placement \
	    $(PNR_RUN) scripts/clock_report.tcl,$(CLOCK_FAULTS)/clocks.log,has no tree)
	@test ! -e $(CLOCK_FAULTS)/reports/7_place_clocks.txt || { echo "the failed clock report left a report"; exit 1; }

# floorplan and scan targets on the placed design, and the same check on a copy with two north pins swapped
check-floorplan: $(BUILD)/7_place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/2_floorplan.def $(CHECK_RUN) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(BUILD)/7_place.def $(CHECK_RUN) scripts/check_floorplan.tcl

check-floorplan-fault: $(BUILD)/7_place.odb
	@mkdir -p $(BUILD)/check
	$(PYTHON) scripts/swap_pins.py $(BUILD)/7_place.def $(BUILD)/check/swapped.def 'cur_tdata[0]' 'cur_tdata[1]'
	$(call expect_fail,check_floorplan with two north pins swapped,CHECK_STAGE=placed CHECK_DEF=$(BUILD)/check/swapped.def \
	    $(CHECK_RUN) scripts/check_floorplan.tcl,$(BUILD)/check/swapped.log,^FAIL north pins)
	$(call expect_fail,check_floorplan on an unknown stage name,CHECK_STAGE=place CHECK_DEF=$(BUILD)/7_place.def \
	    $(CHECK_RUN) scripts/check_floorplan.tcl,$(BUILD)/check/stage.log,neither floorplan nor placed)

clean:
	rm -rf $(BUILD)

FORCE:

# test, sim, signoff, views and the later layout stages come in these
-include $(wildcard mk/*.mk)
