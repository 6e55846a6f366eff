CHECKS := $(BUILD)/checks
CHECK_NETLIST := $(CHECKS)/netlist/final.v
WITHDRAWN_MACRO := fakeram_256x64
SLVT_LIMIT := 0.35
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := tb/models/fakeram7_128x64.sv tb/models/fakeram_32x46.sv
CHECK_LAYOUT := final.odb final.def final.gds
XCHECK_RTL_FILES = $(RTL_FILES) $(MACRO_MODELS) tb/wpe_tb_gate_pkg.sv tb/models/icg_asap7.sv tb/models/aoi22_asap7.sv tests/xcheck/xcheck_tb.sv

.PHONY: checks-copy check-handoff check-handoff-fault scan-sim scan-sim-fault xcheck xcheck-netlist xcheck-fault \
    bench-netlist bench-netlist-fault

# The checks work on their own copy of the routed layout and the synthesized netlist, and never
# rebuild a stage, so that they can run beside the flow. checks-copy takes a fresh copy.
checks-copy:
	@for file in $(CHECK_LAYOUT) scan_chains.txt; do \
	    test -f $(BUILD)/$$file || { echo "no $(BUILD)/$$file: run the flow first"; exit 1; }; done
	@mkdir -p $(CHECKS)
	cp $(addprefix $(BUILD)/,$(CHECK_LAYOUT) scan_chains.txt synth/$(DESIGN).v) $(CHECKS)/
	ln -sfn $(abspath $(BUILD)/platform) $(CHECKS)/platform
	rm -f $(CHECK_NETLIST)

$(CHECKS)/final.odb:
	@$(MAKE) --no-print-directory checks-copy

$(CHECK_NETLIST): $(CHECKS)/final.odb scripts/write_netlist.tcl
	$(call run,BUILD_DIR=$(CHECKS) NETLIST_STAGE=final NETLIST_DIR=$(CHECKS)/netlist $(PNR_RUN) scripts/write_netlist.tcl,checks_netlist)

$(CHECKS)/cells.v: scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --kit $(KIT_CELL_MODELS) --flavours L SL --out $@

# hand-off: SLVT share, the withdrawn macro in every view, and the floorplan checks on the routed DEF
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --gds $(CHECKS)/final.gds \
    --lef $(CHECKS)/platform/lef/*.lef --withdrawn $(WITHDRAWN_MACRO) --slvt-limit $(SLVT_LIMIT)

check-handoff: $(CHECK_NETLIST)
	@start=$$(date +%s); status=0; \
	$(HANDOFF_CHECK) --netlist $(CHECK_NETLIST) --def $(CHECKS)/final.def || status=1; \
	BUILD_DIR=$(CHECKS) CHECK_STAGE=placed CHECK_DEF=$(CHECKS)/final.def $(CHECK_RUN) scripts/check_floorplan.tcl \
	    > $(CHECKS)/check_floorplan.log 2>&1 || status=1; \
	grep -E '^FAIL|north pins|every pin|^check_floorplan' $(CHECKS)/check_floorplan.log; \
	echo "check-handoff: $$(( $$(date +%s) - start )) s"; exit $$status

# the same check on a DEF in which one macro instance is of the withdrawn shape, on a DEF cut inside its
# components and on a netlist cut in half
check-handoff-fault: $(CHECK_NETLIST)
	sed '0,/ fakeram7_128x64 /s// $(WITHDRAWN_MACRO) /' $(CHECKS)/final.def > $(CHECKS)/withdrawn.def
	$(call expect_fail,check_handoff with a $(WITHDRAWN_MACRO) instance,$(HANDOFF_CHECK) --netlist $(CHECK_NETLIST) \
	    --def $(CHECKS)/withdrawn.def,$(CHECKS)/withdrawn.log,^FAIL no $(WITHDRAWN_MACRO) in the DEF)
	@end=$$(grep -n -m1 '^END COMPONENTS' $(CHECKS)/final.def | cut -d: -f1); head -n $$(( end / 2 )) $(CHECKS)/final.def > $(CHECKS)/cut.def
	$(call expect_fail,check_handoff on a DEF cut in its components,$(HANDOFF_CHECK) --netlist $(CHECK_NETLIST) \
	    --def $(CHECKS)/cut.def,$(CHECKS)/cut_def.log,^FAIL .* components in the DEF)
	@head -n $$(( $$(wc -l < $(CHECK_NETLIST)) / 2 )) $(CHECK_NETLIST) > $(CHECKS)/cut.v
	$(call expect_fail,check_handoff on a netlist cut in half,$(HANDOFF_CHECK) --netlist $(CHECKS)/cut.v \
	    --def $(CHECKS)/final.def,$(CHECKS)/cut_netlist.log,^FAIL .* instances in the netlist)

# scan shift through all 16 chains of the routed netlist, with lengths and inversions traced from it
scan-sim: $(CHECK_NETLIST) $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/scan
	$(PYTHON) scripts/scan_chains.py $(CHECK_NETLIST) --plusargs $(CHECKS)/scan/chains.f
	@printf '%s\n' $(CHECKS)/cells.v $(MACRO_MODELS) $(CHECK_NETLIST) tests/scan/scan_tb.sv > $(CHECKS)/scan/files.f
	@start=$$(date +%s); \
	$(SIM_NETLIST_RUN) -f $(CHECKS)/scan/files.f -f $(CHECKS)/scan/chains.f --top scan_tb > $(CHECKS)/scan/scan.log 2>&1; status=$$?; \
	grep -E '^(shifting|chain|SCAN)|SCAN FAIL' $(CHECKS)/scan/scan.log; \
	echo "scan-sim: $$(( $$(date +%s) - start )) s"; \
	grep -q '^SCAN PASS' $(CHECKS)/scan/scan.log && [ $$status -eq 0 ]

# the chain trace on a netlist cut in half, which has to leave no plusargs, and the bench with chain 3
# given a length of zero
SCAN_FAULTS := $(CHECKS)/scan_fault
scan-sim-fault: $(CHECK_NETLIST) $(CHECKS)/cells.v
	@rm -rf $(SCAN_FAULTS) && mkdir -p $(SCAN_FAULTS)
	@head -n $$(( $$(wc -l < $(CHECK_NETLIST)) / 2 )) $(CHECK_NETLIST) > $(SCAN_FAULTS)/cut.v
	$(call expect_fail,chain trace on a netlist cut in half,$(PYTHON) scripts/scan_chains.py $(SCAN_FAULTS)/cut.v \
	    --plusargs $(SCAN_FAULTS)/cut.f,$(SCAN_FAULTS)/cut.log,^FAIL .* endmodule)
	@test ! -e $(SCAN_FAULTS)/cut.f || { echo "the trace of a cut netlist left plusargs"; exit 1; }
	@$(PYTHON) scripts/scan_chains.py $(CHECK_NETLIST) --plusargs $(SCAN_FAULTS)/chains.f > $(SCAN_FAULTS)/trace.log
	@sed 's/^+length3=.*/+length3=0/' $(SCAN_FAULTS)/chains.f > $(SCAN_FAULTS)/zero.f
	@printf '%s\n' $(CHECKS)/cells.v $(MACRO_MODELS) $(CHECK_NETLIST) tests/scan/scan_tb.sv > $(SCAN_FAULTS)/files.f
	$(call expect_fail,scan bench with a chain of length zero,$(SIM_NETLIST_RUN) -f $(SCAN_FAULTS)/files.f \
	    -f $(SCAN_FAULTS)/zero.f --top scan_tb,$(SCAN_FAULTS)/zero.log,SCAN FAIL: no length)

# four-state run from power-up: every 1-bit output known once its reset has acted
define xcheck_run
	@mkdir -p $(CHECKS)/xcheck
	@printf '%s\n' $(2) > $(CHECKS)/xcheck/$(1).f
	@start=$$(date +%s); \
	$(3) -f $(CHECKS)/xcheck/$(1).f --top xcheck_tb $(4) > $(CHECKS)/xcheck/$(1).log 2>&1; status=$$?; \
	grep -E '^unknown output|cycles|XCHECK|^fault:' $(CHECKS)/xcheck/$(1).log; \
	echo "xcheck $(1): $$(( $$(date +%s) - start )) s"; \
	grep -q '^XCHECK PASS' $(CHECKS)/xcheck/$(1).log && [ $$status -eq 0 ]
endef

xcheck:
	$(call xcheck_run,rtl,$(XCHECK_RTL_FILES),$(SIM_RUN))

xcheck-netlist: $(CHECKS)/final.odb $(CHECKS)/cells.v
	$(call xcheck_run,netlist,$(CHECKS)/cells.v $(MACRO_MODELS) $(CHECKS)/$(DESIGN).v tests/xcheck/xcheck_tb.sv,$(SIM_NETLIST_RUN))

# Unknown valids are driven into both domains after the release. The run has to fail on an output
# that the unaltered run found known, because outputs unknown in both would prove nothing. Both runs
# must reach their closing count, and a fault name that the bench does not know must fail it.
xcheck-fault:
	-@$(MAKE) --no-print-directory xcheck
	-@$(MAKE) --no-print-directory xcheck_fault_run
	@for run in rtl fault; do grep -q ' ring cycles, .* samples' $(CHECKS)/xcheck/$$run.log || \
	    { echo "xcheck $$run run ended before its closing count"; exit 1; }; done
	@grep -h '^unknown output' $(CHECKS)/xcheck/rtl.log | cut -d' ' -f3 | sort > $(CHECKS)/xcheck/rtl.unknown
	@grep -h '^unknown output' $(CHECKS)/xcheck/fault.log | cut -d' ' -f3 | sort > $(CHECKS)/xcheck/fault.unknown
	@added=$$(comm -13 $(CHECKS)/xcheck/rtl.unknown $(CHECKS)/xcheck/fault.unknown | tr '\n' ' '); \
	if [ -n "$$added" ] && ! grep -q '^XCHECK PASS' $(CHECKS)/xcheck/fault.log; then \
	    echo "xcheck found unknown $$added in the run with unknown inputs, as it must"; \
	else echo "xcheck found no new unknown output in the run with unknown inputs"; exit 1; fi
	$(call expect_fail,xcheck with an unknown fault name,$(SIM_RUN) -f $(CHECKS)/xcheck/rtl.f --top xcheck_tb +fault=x_inptu,\
	    $(CHECKS)/xcheck/unknown.log,XCHECK FAIL: unknown fault)

.PHONY: xcheck_fault_run
xcheck_fault_run:
	$(call xcheck_run,fault,$(XCHECK_RTL_FILES),$(SIM_RUN),+fault=x_input)

# The bench's selection run on the routed netlist, the shortest run that takes a frame through every
# unit and then leaves the block idle. The kit's ICG cells are left out of the cell models for the
# bench's own, and the run must watch every gate that the netlist holds.
BENCH_NETLIST := $(CHECKS)/bench
BENCH_NETLIST_TEST := selection
BENCH_NETLIST_TB := rtl/wpe_pkg.sv tb/wpe_tb_gate_pkg.sv tb/wpe_tb_source.sv tb/wpe_tb_gates.sv tb/wpe_tb.sv
BENCH_NETLIST_CHECK = $(PYTHON) scripts/bench_netlist.py --sim '$(SIM_NETLIST_RUN)' --test $(BENCH_NETLIST_TEST)

$(CHECKS)/cells_bench.v: scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --kit $(KIT_CELL_MODELS) --flavours L SL --without 'ICG\w+' --out $@

bench-netlist: $(CHECK_NETLIST) $(CHECKS)/cells_bench.v
	@mkdir -p $(BENCH_NETLIST)
	@printf '%s\n' $(CHECKS)/cells_bench.v $(MACRO_MODELS) tb/models/icg_asap7.sv $(CHECK_NETLIST) $(BENCH_NETLIST_TB) \
	    > $(BENCH_NETLIST)/files.f
	@start=$$(date +%s); \
	$(BENCH_NETLIST_CHECK) --netlist $(CHECK_NETLIST) --files $(BENCH_NETLIST)/files.f --log $(BENCH_NETLIST)/$(BENCH_NETLIST_TEST).log; \
	status=$$?; echo "bench-netlist: $$(( $$(date +%s) - start )) s"; exit $$status

# The same run with a resized gate of the statistics unit held open, with the model that knew only
# ICGx1_ASAP7_75t_L, with the kit's own models of every gate, and on a netlist without gates.
BENCH_FAULTS := $(CHECKS)/bench_fault
BENCH_OPEN_GATE := u_stats/u_clock_gate
bench-netlist-fault: $(CHECK_NETLIST) $(CHECKS)/cells_bench.v $(CHECKS)/cells.v
	@rm -rf $(BENCH_FAULTS) && mkdir -p $(BENCH_FAULTS)
	@grep -E '^\s*ICG\w+ .*$(BENCH_OPEN_GATE)' $(CHECK_NETLIST) | grep -vq ICGx1_ASAP7_75t_L || \
	    { echo "$(BENCH_OPEN_GATE) is no resized gate in $(CHECK_NETLIST)"; exit 1; }
	@printf '%s\n' $(CHECKS)/cells_bench.v $(MACRO_MODELS) tb/models/icg_asap7.sv $(CHECK_NETLIST) $(BENCH_NETLIST_TB) \
	    > $(BENCH_FAULTS)/open.f
	$(call expect_fail,netlist bench with $(BENCH_OPEN_GATE) held open,$(BENCH_NETLIST_CHECK) --netlist $(CHECK_NETLIST) \
	    --files $(BENCH_FAULTS)/open.f --log $(BENCH_FAULTS)/open_sim.log +gate_open=$(BENCH_OPEN_GATE),\
	    $(BENCH_FAULTS)/open.log,BENCH FAIL: \S*$(BENCH_OPEN_GATE)\S* passed a clock edge [0-9]+ cycles after the block became idle)
	$(PYTHON) scripts/cell_models.py --kit $(KIT_CELL_MODELS) --flavours L SL --without 'ICGx1_ASAP7_75t_R' \
	    --out $(BENCH_FAULTS)/cells_x1.v
	awk '/^module ICGx1_ASAP7_75t_L /, /^endmodule/' tb/models/icg_asap7.sv > $(BENCH_FAULTS)/icg_x1.sv
	@printf '%s\n' $(BENCH_FAULTS)/cells_x1.v $(MACRO_MODELS) $(BENCH_FAULTS)/icg_x1.sv $(CHECK_NETLIST) $(BENCH_NETLIST_TB) \
	    > $(BENCH_FAULTS)/x1.f
	$(call expect_fail,netlist bench with a model of ICGx1_ASAP7_75t_L alone,$(BENCH_NETLIST_CHECK) --netlist $(CHECK_NETLIST) \
	    --files $(BENCH_FAULTS)/x1.f --log $(BENCH_FAULTS)/x1_sim.log,$(BENCH_FAULTS)/x1.log,BENCH FAIL: [0-9]+ gates watched. [0-9]+ in the netlist)
	@printf '%s\n' $(CHECKS)/cells.v $(MACRO_MODELS) $(CHECK_NETLIST) $(BENCH_NETLIST_TB) > $(BENCH_FAULTS)/kit.f
	$(call expect_fail,netlist bench with the kit's own clock gate models,$(BENCH_NETLIST_CHECK) --netlist $(CHECK_NETLIST) \
	    --files $(BENCH_FAULTS)/kit.f --log $(BENCH_FAULTS)/kit_sim.log,$(BENCH_FAULTS)/kit.log,BENCH FAIL: 0 gates watched. [0-9]+ in the netlist)
	@{ awk '/^ *ICG/ { exit } { print }' $(CHECK_NETLIST); echo endmodule; } > $(BENCH_FAULTS)/gateless.v
	@printf '%s\n' $(CHECKS)/cells_bench.v $(MACRO_MODELS) tb/models/icg_asap7.sv $(BENCH_FAULTS)/gateless.v $(BENCH_NETLIST_TB) \
	    > $(BENCH_FAULTS)/gateless.f
	$(call expect_fail,netlist bench on a netlist without gates,$(BENCH_NETLIST_CHECK) --netlist $(BENCH_FAULTS)/gateless.v \
	    --files $(BENCH_FAULTS)/gateless.f --log $(BENCH_FAULTS)/gateless_sim.log,$(BENCH_FAULTS)/gateless.log,^FAIL no clock gate cell)
