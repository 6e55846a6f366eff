SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/wpe.toml
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: test cases cases-check extra-cases extra-cases-check sim-extra sim-extra-fault sim-crossing-fault sim-pairing-fault icg-models icg-models-check sim sim-fault function early slack-check slack-check-fault run-steps-fault

# generated test cases, and a check that the committed ones are current
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	@mkdir -p $(BUILD)/cases $(LOGS)
	$(PYTHON) model/wpe_model.py check
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases > $(LOGS)/cases.log
	diff -r -q tests/cases $(BUILD)/cases

# extra cases for the unchanged bench (model/gen_extra_cases.py): blocks at column offsets 5 and 7, the
# first of a frame among them, whose exact matches compare the region's fourth column, and a check that
# the committed ones are current
extra-cases:
	$(PYTHON) model/gen_extra_cases.py

extra-cases-check:
	@mkdir -p $(BUILD)/extra_cases $(LOGS)
	$(PYTHON) model/gen_extra_cases.py --out $(BUILD)/extra_cases > $(LOGS)/extra_cases.log
	diff -r -q tests/extra_cases $(BUILD)/extra_cases

# the bench's sequence run on the extra cases, in the four-state simulator
sim-extra:
	@$(MAKE) --no-print-directory sim BENCH_RUNS=selection SIM_DIR=$(BUILD)/sim_extra SIM_ARGS=+cases=tests/extra_cases

# the same run on a copy of the RTL whose SAD array gate has lost the enable term of the region's fourth
# column (the design review's row R35): the first block of a frame then reads a stale column
SIM_EXTRA_FAULT := $(BUILD)/check/sim_extra
sim-extra-fault:
	@rm -rf $(SIM_EXTRA_FAULT) && mkdir -p $(SIM_EXTRA_FAULT)
	@sed 's/(|region_load)),/(|region_load[2:0])),/' rtl/wpe_front.sv > $(SIM_EXTRA_FAULT)/wpe_front.sv
	@grep -q 'region_load\[2:0\]' $(SIM_EXTRA_FAULT)/wpe_front.sv || { echo "no SAD gate enable term in rtl/wpe_front.sv to take out"; exit 1; }
	$(call expect_fail,extra cases without the SAD gate's fourth-column term,$(MAKE) --no-print-directory sim BENCH_RUNS=selection \
	    SIM_DIR=$(SIM_EXTRA_FAULT) SIM_ARGS=+cases=tests/extra_cases \
	    BENCH_FILES="$(subst rtl/wpe_front.sv,$(SIM_EXTRA_FAULT)/wpe_front.sv,$(BENCH_FILES))",$(SIM_EXTRA_FAULT).log,BENCH FAIL: frame 0 output beat)

# the crossing sweeps of settings C and D alone, on the receiver without its ring reset term (release
# 1.0's), which takes a bundle while the ring reset is asserted, and on a copy of the case with one bit of settings D's
# first output beat flipped, which neither settings give; then each crossing check that these do not reach
# first, on a bad copy of the RTL (tests/crossing_faults) or of the case that it must be the first to see
SIM_CROSSING_FAULT := $(BUILD)/check/sim_crossing
UNGUARDED_FILES = $(subst rtl/wpe_cfg_receive.sv,$(UNGUARDED_RECEIVER),$(BENCH_FILES))

# $(call crossing_fault,case,patch,plusargs,pattern) runs the crossing run on a copy of the RTL changed by
# tests/crossing_faults/PATCH.patch, which must fail on the pattern
define crossing_fault
	@rm -rf $(SIM_CROSSING_FAULT)/$(2) && mkdir -p $(SIM_CROSSING_FAULT)/$(2)/copy
	@cp --parents $$(sed -n 's/^+++ //p' tests/crossing_faults/$(2).patch) $(SIM_CROSSING_FAULT)/$(2)/copy/
	@patch -s -p0 -d $(SIM_CROSSING_FAULT)/$(2)/copy < tests/crossing_faults/$(2).patch
	$(call expect_fail,$(1),$(MAKE) --no-print-directory sim BENCH_RUNS=crossing_resets SIM_DIR=$(SIM_CROSSING_FAULT)/$(2) SIM_ARGS="$(3)" \
	    BENCH_FILES="$$(for file in $(BENCH_FILES); do if [ -f $(SIM_CROSSING_FAULT)/$(2)/copy/$$file ]; then file=$(SIM_CROSSING_FAULT)/$(2)/copy/$$file; fi; printf '%s ' $$file; done)",$(SIM_CROSSING_FAULT)/$(2).log,$(4))
endef

sim-crossing-fault: $(UNGUARDED_RECEIVER)
	@rm -rf $(SIM_CROSSING_FAULT) && mkdir -p $(SIM_CROSSING_FAULT)/release $(SIM_CROSSING_FAULT)/flipped $(SIM_CROSSING_FAULT)/repeated
	$(call expect_fail,crossing sweeps on the unguarded receiver,$(MAKE) --no-print-directory sim BENCH_RUNS=crossing_resets \
	    SIM_DIR=$(SIM_CROSSING_FAULT)/release SIM_ARGS=+settings_sweep_only \
	    BENCH_FILES="$(UNGUARDED_FILES)",$(SIM_CROSSING_FAULT)/release.log,core cycles into a configuration transfer: cur_tready 1)
	@cp -r tests/cases/crossing_resets $(SIM_CROSSING_FAULT)/flipped/
	@$(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().split(); lines[0] = f"{int(lines[0], 16) ^ 1:033x}"; \
	    open(sys.argv[1], "w").write("".join(line + "\n" for line in lines))' $(SIM_CROSSING_FAULT)/flipped/crossing_resets/out_4.hex
	$(call expect_fail,crossing sweeps with a flipped bit in settings D's results,$(MAKE) --no-print-directory sim BENCH_RUNS=crossing_resets \
	    SIM_DIR=$(SIM_CROSSING_FAULT)/flipped SIM_ARGS="+settings_sweep_only +cases=$(SIM_CROSSING_FAULT)/flipped",$(SIM_CROSSING_FAULT)/flipped.log,neither the results of frame 3 nor of frame 4)

# both resets, defaults
	$(call crossing_fault,crossing sweeps with STAT_SHIFT out of the register reset,register_reset,+settings_sweep_only,register defaults after both resets -?[0-9]+ core cycles into a configuration transfer: register 09 reads)

# both resets, no output and no status
	$(call crossing_fault,crossing sweeps with the committed copy unreset,copy_reset,+settings_sweep_only,after both resets -?[0-9]+ core cycles into a configuration transfer: unexpected output beat)
	$(call crossing_fault,crossing sweeps with the committed copy reset to zero,copy_zero,+settings_sweep_only,ST_FRAME reads [0-9a-f]+ after both resets -?[0-9]+ core cycles into a configuration transfer)

# Settings D's registers are replaced by C's in a copy of the case, so that every commit of D leaves the
# core on C. No RTL change was found that ends the core-reset sweep on the whole old settings.
	@cp -r tests/cases/crossing_resets $(SIM_CROSSING_FAULT)/repeated/
	@cp tests/cases/crossing_resets/regs_3.hex $(SIM_CROSSING_FAULT)/repeated/crossing_resets/regs_4.hex
	$(call expect_fail,crossing sweeps with settings C written for D,$(MAKE) --no-print-directory sim BENCH_RUNS=crossing_resets \
	    SIM_DIR=$(SIM_CROSSING_FAULT)/repeated SIM_ARGS="+settings_sweep_only +cases=$(SIM_CROSSING_FAULT)/repeated",$(SIM_CROSSING_FAULT)/repeated.log,core reset -?[0-9]+ core cycles into a configuration transfer left the core on the settings of frame 3)

# ring resets around a status transfer
	$(call crossing_fault,crossing run with ST_BLOCK_MAX out of the status reset,status_reset,,status 00000000 [0-9a-f]{8} 00000000 00000000 after a ring reset -?[0-9]+ cycles after results done. expected zeros or)

# each repair of the input pairing, the settings copy and a refused frame's status undone in a copy of the
# RTL (tests/pairing_faults), which the bench run named must fail on the pattern
SIM_PAIRING_FAULT := $(BUILD)/check/sim_pairing

# $(call pairing_fault,case,patch,run,pattern)
define pairing_fault
	@rm -rf $(SIM_PAIRING_FAULT)/$(2) && mkdir -p $(SIM_PAIRING_FAULT)/$(2)/copy
	@cp --parents $$(sed -n 's/^+++ //p' tests/pairing_faults/$(2).patch) $(SIM_PAIRING_FAULT)/$(2)/copy/
	@patch -s -p0 -d $(SIM_PAIRING_FAULT)/$(2)/copy < tests/pairing_faults/$(2).patch
	$(call expect_fail,$(1),$(MAKE) --no-print-directory sim BENCH_RUNS=$(3) SIM_DIR=$(SIM_PAIRING_FAULT)/$(2) \
	    BENCH_FILES="$$(for file in $(BENCH_FILES); do if [ -f $(SIM_PAIRING_FAULT)/$(2)/copy/$$file ]; then file=$(SIM_PAIRING_FAULT)/$(2)/copy/$$file; fi; printf '%s ' $$file; done)",$(SIM_PAIRING_FAULT)/$(2).log,$(4))
endef

sim-pairing-fault:
	$(call pairing_fault,input start in the cycle after a take,input_start_take,reset_core,frame C held in both port buffers across a core reset: frame 4 output beat 0 not seen)
	$(call pairing_fault,seeder begun before a configuration,seeder_config,reset_core,frame-start sample held across a core reset until the settings arrive: frame 6 output beat 0: expected)
	$(call pairing_fault,seeder begun with the gyro side two frames ahead,seeder_room,stream_align,gyro side held to one frame ahead after a core reset: 6 gyro samples taken)
	$(call pairing_fault,first frame begun with the gyro side two frames ahead,seeder_room_first,stream_align,3 samples of frame 6 taken in 1000 cycles after a second core reset)
	$(call pairing_fault,luma input with no bound on its lead,luma_room_open,settings,ten refused frames ahead of their gyro samples: [0-9]+ of 20 gyro samples taken)
	$(call pairing_fault,refused frame with the framing error input,refused_framing,edges,refused frame after a framing error: ST_FRAME reads 00030008)

# the bench's clock gate models, one for each ICG cell of the kit's Liberty, and a check that the
# committed file is current
ICG_MODELS = $(PYTHON) scripts/icg_models.py --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --flavours L SL R
icg-models:
	$(ICG_MODELS) --out tb/models/icg_asap7.sv

icg-models-check:
	@mkdir -p $(BUILD)/check
	$(ICG_MODELS) --out $(BUILD)/check/icg_asap7.sv
	diff -q tb/models/icg_asap7.sv $(BUILD)/check/icg_asap7.sv

# every bench run in the four-state simulator, each passing only on its pass line, a clean exit and a
# clock gate summary that watched some gate
SIM_DIR ?= $(BUILD)/sim
SIM_ARGS ?=
sim:
	@test -n "$(BENCH_RUNS)" || { echo "no bench run: design.json lists none"; exit 1; }
	@mkdir -p $(SIM_DIR) $(LOGS)
	@printf '%s\n' $(BENCH_FILES) > $(SIM_DIR)/files.f
	@fail=0; for run in $(BENCH_RUNS); do \
	    $(SIM_RUN) -f $(SIM_DIR)/files.f --top wpe_tb +test=$$run +period_ns=0.69 $(SIM_ARGS) > $(SIM_DIR)/$$run.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(SIM_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$run.log \
	        && grep -q '^clock gates: [1-9]' $(SIM_DIR)/$$run.log; then \
	        echo "pass  test=$$run"; else echo "FAIL  test=$$run"; grep -m 1 'BENCH FAIL' $(SIM_DIR)/$$run.log; fail=1; fi; \
	done; exit $$fail

# the same target with no run listed, with a stand-in simulator that prints the pass line and exits 1,
# with one that passes but watched no gate, and the workload run on copies of its case with one output beat a cycle late and with the last beat cut
SIM_FAULTS := $(BUILD)/check/sim_cycles
sim-fault:
	@mkdir -p $(BUILD)/check
	$(call expect_fail,bench without runs,$(MAKE) --no-print-directory sim BENCH_RUNS=,$(BUILD)/check/sim_none.log,no bench run)
	$(call expect_fail,bench whose simulator exits 1,$(MAKE) --no-print-directory sim SIM_DIR=$(BUILD)/check/sim \
	    SIM_RUN='sh -c "echo BENCH PASS; exit 1"',$(BUILD)/check/sim_exit.log,^FAIL  test=)
	$(call expect_fail,bench that watched no clock gate,$(MAKE) --no-print-directory sim SIM_DIR=$(BUILD)/check/sim BENCH_RUNS=selection \
	    SIM_RUN='sh -c "echo clock gates: 0 watched; echo BENCH PASS"',$(BUILD)/check/sim_gateless.log,^FAIL  test=selection)
	@rm -rf $(SIM_FAULTS)
	@for copy in late cut; do mkdir -p $(SIM_FAULTS)/$$copy && cp -r tests/cases/workload $(SIM_FAULTS)/$$copy/; done
	@$(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().split(); lines[3] = f"{int(lines[3], 16) + 1:08x}"; \
	    open(sys.argv[1], "w").write("".join(line + "\n" for line in lines))' $(SIM_FAULTS)/late/workload/out_cycles_0.hex
	@sed -i '$$d' $(SIM_FAULTS)/cut/workload/out_cycles_0.hex
	$(call expect_fail,workload with beat 3 a cycle late in the case,$(MAKE) --no-print-directory sim BENCH_RUNS=workload \
	    SIM_DIR=$(SIM_FAULTS)/late SIM_ARGS=+cases=$(SIM_FAULTS)/late,$(SIM_FAULTS)/late.log,output beat 3: model cycle [0-9]+. design cycle [0-9]+)
	$(call expect_fail,workload with the last beat cut from the case,$(MAKE) --no-print-directory sim BENCH_RUNS=workload \
	    SIM_DIR=$(SIM_FAULTS)/cut SIM_ARGS=+cases=$(SIM_FAULTS)/cut,$(SIM_FAULTS)/cut.log,output beat 8: model cycle none)

# sign-off's function checks on the RTL and the bench
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

# constraints and taps of the placed design
early: $(BUILD)/7_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/7_place.def --out $(BUILD)/signoff/early -j $(THREADS)

# negative slack of the flow's last stage fails unless signoff/pending lists it
slack-check:
	$(PYTHON) scripts/check_slack.py $(BUILD)/reports signoff/pending

# the same check on copies of the route report, cut in its third line, without its router figure, and deleted
SLACK_FAULTS := $(BUILD)/check/slack
slack-check-fault: $(BUILD)/final.odb
	@rm -rf $(SLACK_FAULTS)
	@for case in cut uncounted deleted; do mkdir -p $(SLACK_FAULTS)/$$case/reports; \
	    ln -s $(abspath $(BUILD)/final.odb) $(SLACK_FAULTS)/$$case/final.odb; done
	@head -c 40 $(BUILD)/reports/10_route.txt > $(SLACK_FAULTS)/cut/reports/10_route.txt
	@grep -v '^router_violations ' $(BUILD)/reports/10_route.txt > $(SLACK_FAULTS)/uncounted/reports/10_route.txt
	$(call expect_fail,slack check on a route report cut short,$(PYTHON) scripts/check_slack.py $(SLACK_FAULTS)/cut/reports \
	    signoff/pending,$(SLACK_FAULTS)/cut.log,line not understood)
	$(call expect_fail,slack check on a route report without router figure,$(PYTHON) scripts/check_slack.py \
	    $(SLACK_FAULTS)/uncounted/reports signoff/pending,$(SLACK_FAULTS)/uncounted.log,router_violations missing)
	$(call expect_fail,slack check without route report,$(PYTHON) scripts/check_slack.py $(SLACK_FAULTS)/deleted/reports \
	    signoff/pending,$(SLACK_FAULTS)/deleted.log,no report)

# the step runner given no step
run-steps-fault:
	@mkdir -p $(BUILD)/check
	$(call expect_fail,step runner without steps,$(PYTHON) scripts/run_steps.py,$(BUILD)/check/steps.log,no step given)

# the continuous-integration set, each step run and counted even after a failure
test:
	@$(PYTHON) scripts/run_steps.py cases-check extra-cases-check icg-models-check function sim-extra sim-extra-fault sim-crossing-fault sim-pairing-fault xcheck xcheck-fault route route-report-fault \
	    clock-report-fault eco slot-check slot-reference-fault check-floorplan check-floorplan-fault slack-check slack-check-fault \
	    early equiv checks-copy check-handoff check-handoff-fault check-spares-fault scan-sim scan-sim-fault xcheck-netlist bench-netlist \
	    bench-netlist-extra bench-netlist-fault sim-fault run-steps-fault

# a whole sign-off run on the routed block, then the project's own scripts, each run even after a failure
OWN_SCRIPTS := checks-copy check-handoff check-spares-fault scan-sim xcheck xcheck-netlist bench-netlist check-views check-views-fault \
    power-breakdown power-breakdown-fault
.PHONY: signoff signoff-run release signoff-release
signoff: eco slot-check views
	@$(PYTHON) scripts/run_steps.py signoff-run $(OWN_SCRIPTS)

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D layout=$(BUILD) --out $(BUILD)/signoff/full -j 6

# release: the level rebuilt to GDS with its views, the sign-off's release bars and the own scripts,
# with no open item excused
release: eco slot-check views
	@$(PYTHON) scripts/run_steps.py --release signoff-release $(OWN_SCRIPTS)

signoff-release:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release -D layout=$(BUILD) --out $(BUILD)/signoff/release -j 6
