CHECKS := $(BUILD)/checks
CHECK_NETLIST := $(CHECKS)/netlist/final.v
WITHDRAWN_MACRO := fakeram_256x64
SLVT_LIMIT := 0.35
# release 1.2 recovers area and power in release 1.1's slot, so it keeps at most release 1.1's SLVT share
# and half of its 9,386 hold buffers
SLVT_BEFORE := 0.167
HOLD_BUFFER_LIMIT := 4700
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := tb/models/fakeram7_128x64.sv tb/models/fakeram_32x46.sv
CHECK_LAYOUT := final.odb final.def final.gds
XCHECK_RTL_FILES = $(RTL_FILES) $(MACRO_MODELS) tb/wpe_tb_gate_pkg.sv tb/models/icg_asap7.sv tb/models/aoi22_asap7.sv tb/models/tiehi_asap7.sv tb/models/tielo_asap7.sv tests/xcheck/xcheck_tb.sv

.PHONY: checks-copy check-handoff check-handoff-fault check-spares-fault scan-sim scan-sim-fault xcheck xcheck-netlist xcheck-fault \
    bench-netlist bench-netlist-extra bench-netlist-fault

# The checks work on their own copy of the routed layout and the synthesized netlist, and never
# rebuild a stage, so that they can run beside the flow. checks-copy takes a fresh copy.
checks-copy:
	@for file in $(subst final.,$(HANDOFF).,$(CHECK_LAYOUT)) scan_chains.txt synth/$(DESIGN).v; do \
	    test -f $(BUILD)/$$file || { echo "no $(BUILD)/$$file: run the flow first"; exit 1; }; done
	@mkdir -p $(CHECKS)
	for file in $(CHECK_LAYOUT); do cp $(BUILD)/$(HANDOFF).$${file#final.} $(CHECKS)/$$file; done
	cp $(addprefix $(BUILD)/,scan_chains.txt synth/$(DESIGN).v) $(CHECKS)/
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
    --lef $(CHECKS)/platform/lef/*.lef --withdrawn $(WITHDRAWN_MACRO) --slvt-limit $(SLVT_LIMIT) \
    --slvt-before $(SLVT_BEFORE)

# spares on the routed layout: by kind, area share, a cluster in every window of the flow's grid, the distance limit of the specification, ties and open outputs, and the revision byte's tie cells
SPARE_PITCH := $(shell awk '$$1 == "set" && $$2 == "spare_pitch" { print $$3 }' flow/settings.tcl)
SPARE_DISTANCE := 30
SPARE_SHARE := 0.005 0.02
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --lef $(CHECKS)/platform/lef/*.lef --column-macro fakeram7_128x64 \
    --pitch $(SPARE_PITCH) --distance $(SPARE_DISTANCE) --share $(SPARE_SHARE) \
    --revision u_ring/u_regs/u_revision --revision-reach 5

check-handoff: $(CHECK_NETLIST)
	@start=$$(date +%s); status=0; \
	$(HANDOFF_CHECK) --hold-buffer-limit $(HOLD_BUFFER_LIMIT) --netlist $(CHECK_NETLIST) --def $(CHECKS)/final.def || status=1; \
	$(SPARE_CHECK) --def $(CHECKS)/final.def > $(CHECKS)/check_spares.log 2>&1 || status=1; cat $(CHECKS)/check_spares.log; \
	BUILD_DIR=$(CHECKS) CHECK_STAGE=placed CHECK_DEF=$(CHECKS)/final.def $(CHECK_RUN) scripts/check_floorplan.tcl \
	    > $(CHECKS)/check_floorplan.log 2>&1 || status=1; \
	grep -E '^FAIL|north pins|every pin|^check_floorplan' $(CHECKS)/check_floorplan.log; \
	echo "check-handoff: $$(( $$(date +%s) - start )) s"; exit $$status

# the same check on a DEF in which one macro instance is of the withdrawn shape, on a DEF cut inside its
# components, on a netlist cut in half and with a hold buffer limit below the layout's count
check-handoff-fault: $(CHECK_NETLIST)
	$(call expect_fail,check_handoff with a hold buffer limit of one,$(HANDOFF_CHECK) --hold-buffer-limit 1 \
	    --netlist $(CHECK_NETLIST) --def $(CHECKS)/final.def,$(CHECKS)/hold_limit.log,^FAIL [0-9]+ hold buffers. limit 1$$)
	sed '0,/ fakeram7_128x64 /s// $(WITHDRAWN_MACRO) /' $(CHECKS)/final.def > $(CHECKS)/withdrawn.def
	$(call expect_fail,check_handoff with a $(WITHDRAWN_MACRO) instance,$(HANDOFF_CHECK) --netlist $(CHECK_NETLIST) \
	    --def $(CHECKS)/withdrawn.def,$(CHECKS)/withdrawn.log,^FAIL no $(WITHDRAWN_MACRO) in the DEF)
	@end=$$(grep -n -m1 '^END COMPONENTS' $(CHECKS)/final.def | cut -d: -f1); head -n $$(( end / 2 )) $(CHECKS)/final.def > $(CHECKS)/cut.def
	$(call expect_fail,check_handoff on a DEF cut in its components,$(HANDOFF_CHECK) --netlist $(CHECK_NETLIST) \
	    --def $(CHECKS)/cut.def,$(CHECKS)/cut_def.log,^FAIL .* components in the DEF)
	@head -n $$(( $$(wc -l < $(CHECK_NETLIST)) / 2 )) $(CHECK_NETLIST) > $(CHECKS)/cut.v
	$(call expect_fail,check_handoff on a netlist cut in half,$(HANDOFF_CHECK) --netlist $(CHECKS)/cut.v \
	    --def $(CHECKS)/final.def,$(CHECKS)/cut_netlist.log,^FAIL .* instances in the netlist)

# the spare check on a DEF without the cells of one cluster and on one with a spare input left floating
SPARE_FAULTS := $(CHECKS)/spare_fault
check-spares-fault: $(CHECKS)/final.odb
	@rm -rf $(SPARE_FAULTS) && mkdir -p $(SPARE_FAULTS)
	$(PYTHON) scripts/spare_faults.py $(CHECKS)/final.def --without-cluster $(SPARE_FAULTS)/cluster.def --floating $(SPARE_FAULTS)/floating.def
	$(call expect_fail,spare check without one cluster,$(SPARE_CHECK) --def $(SPARE_FAULTS)/cluster.def,$(SPARE_FAULTS)/cluster.log,^FAIL [0-9]+ windows. [0-9]+ clusters. 1 windows without)
	$(call expect_fail,spare check with a floating spare input,$(SPARE_CHECK) --def $(SPARE_FAULTS)/floating.def,$(SPARE_FAULTS)/floating.log,^FAIL spare inputs connected. 1 floating)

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

# Reset-order runs from power-up, both resets asserted at time 0 and released in each order, with the
# ring clock's first edge at each phase (ps). On the RTL the ring node starts from unknown registers (x)
# and from random ones drawn from each seed, and a netlist runs from unknown state. Beside the built
# clocks the same orders run with the core clock at the four-to-one limit and with a test_mode pulse
# inside both resets, and a ring-first power-up is followed by a read of the status registers.
XCHECK := $(CHECKS)/xcheck
XCHECK_ORDERS := core_first ring_first together
XCHECK_PHASES := 100 2600 5300 7900
XCHECK_SEEDS := 1 2 3
XCHECK_TIMEOUT := 300
XCHECK_LIMIT_CORE_PS := 2500
XCHECK_NETLIST ?= $(CHECK_NETLIST)
XCHECK_UNGUARDED_FILES = $(subst rtl/wpe_cfg_receive.sv,$(UNGUARDED_RECEIVER),$(XCHECK_RTL_FILES))

# Release 1.0's configuration receiver, which took a bundle while the ring reset was asserted: the
# receiver with its ring reset term taken out, for the fault tests of the reset-order and crossing checks
UNGUARDED_RECEIVER := $(CHECKS)/unguarded/wpe_cfg_receive.sv
$(UNGUARDED_RECEIVER): rtl/wpe_cfg_receive.sv
	@mkdir -p $(dir $@)
	@sed 's/ & ~ring_rst;/;/' $< > $@.new
	@grep -q 'assign take = req_sync & ~cfg_ack;' $@.new || { rm -f $@.new; echo "no ring reset term in $< to take out"; exit 1; }
	@mv $@.new $@

# $(call xcheck_one,name,file list,command,plusargs) prints one line and succeeds only on a run that
# reached its closing count and passed
define xcheck_one
timeout $(XCHECK_TIMEOUT) $(3) -f $(2) --top xcheck_tb $(4) > $(XCHECK)/$(1).log 2>&1; status=$$?; \
if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK)/$(1).log && grep -q ' ring cycles, .* samples' $(XCHECK)/$(1).log; \
then echo "xcheck $(1): pass"; \
else echo "xcheck $(1): $$(grep -m1 'XCHECK FAIL' $(XCHECK)/$(1).log || echo "exit $$status without a result")"; false; fi
endef

# $(call xcheck_rtl_set,prefix,orders,plusargs) and $(call xcheck_netlist_set,...) run each order at every
# phase, counting runs and failures in the shell variables runs and failed
define xcheck_rtl_set
for order in $(2); do for phase in $(XCHECK_PHASES); do for start in x $(XCHECK_SEEDS); do \
    if [ $$start = x ]; then ring_start=; else ring_start="$(call SIM_RANDOM_START,$$start,wpe_ring_node)"; fi; \
    runs=$$((runs + 1)); \
    { $(call xcheck_one,$(1)_$${order}_$${phase}_$${start},$(XCHECK)/rtl.f,$(SIM_RUN) $$ring_start,\
        $(call SIM_DEFINE,XCHECK_RTL) +order=$$order +phase_ps=$$phase $(3)); } || failed=$$((failed + 1)); \
done; done; done;
endef

define xcheck_netlist_set
for order in $(2); do for phase in $(XCHECK_PHASES); do \
    runs=$$((runs + 1)); \
    { $(call xcheck_one,$(1)_$${order}_$${phase}_x,$(XCHECK)/netlist.f,$(SIM_NETLIST_RUN),\
        +order=$$order +phase_ps=$$phase $(3)); } || failed=$$((failed + 1)); \
done; done;
endef

xcheck:
	@mkdir -p $(XCHECK)
	@printf '%s\n' $(XCHECK_RTL_FILES) > $(XCHECK)/rtl.f
	@begin=$$(date +%s); runs=0; failed=0; \
	$(call xcheck_rtl_set,rtl,$(XCHECK_ORDERS),) \
	$(call xcheck_rtl_set,rtl_core$(XCHECK_LIMIT_CORE_PS),$(XCHECK_ORDERS),+core_period_ps=$(XCHECK_LIMIT_CORE_PS)) \
	$(call xcheck_rtl_set,rtl_test_mode,$(XCHECK_ORDERS),+test_mode_pulse) \
	$(call xcheck_rtl_set,rtl_status,ring_first,+status_read) \
	echo "xcheck: $$failed of $$runs runs failed, $$(( $$(date +%s) - begin )) s"; [ $$runs -gt 0 ] && [ $$failed -eq 0 ]

xcheck-netlist: $(CHECKS)/cells.v $(filter $(CHECK_NETLIST),$(XCHECK_NETLIST))
	@test -s $(XCHECK_NETLIST) || { echo "XCHECK FAIL: no netlist $(XCHECK_NETLIST)"; exit 1; }
	@mkdir -p $(XCHECK)
	@printf '%s\n' $(CHECKS)/cells.v $(MACRO_MODELS) $(XCHECK_NETLIST) tests/xcheck/xcheck_tb.sv > $(XCHECK)/netlist.f
	@echo "netlist $(XCHECK_NETLIST)"; begin=$$(date +%s); runs=0; failed=0; \
	$(call xcheck_netlist_set,netlist,$(XCHECK_ORDERS),) \
	$(call xcheck_netlist_set,netlist_core$(XCHECK_LIMIT_CORE_PS),$(XCHECK_ORDERS),+core_period_ps=$(XCHECK_LIMIT_CORE_PS)) \
	$(call xcheck_netlist_set,netlist_test_mode,$(XCHECK_ORDERS),+test_mode_pulse) \
	$(call xcheck_netlist_set,netlist_status,ring_first,+status_read) \
	echo "xcheck-netlist: $$failed of $$runs runs failed, $$(( $$(date +%s) - begin )) s"; [ $$runs -gt 0 ] && [ $$failed -eq 0 ]

# Unknown valids are driven into both domains after the release. The run has to fail on an output
# that the unaltered run found known, because outputs unknown in both would prove nothing. Both runs
# must reach their closing count, and an order or fault name that the bench does not know must fail it.
# Release 1.0's top and configuration receiver, which take a bundle from the unreset ring when the core
# is released first, must fail on the take, also with the core clock at the limit, and a core clock
# beyond the limit is refused. A test_mode pulse that leaves test_mode high must fail on the ready
# outputs. The status read must fail when the core clock is stopped until the ring runs, because the
# status sender then keeps its start state, drawn so that its request is high.
XCHECK_FAULT_ARGS := $(call SIM_DEFINE,XCHECK_RTL) +order=ring_first +phase_ps=2600
xcheck-fault: $(UNGUARDED_RECEIVER)
	@mkdir -p $(XCHECK)
	@printf '%s\n' $(XCHECK_RTL_FILES) > $(XCHECK)/rtl.f
	@printf '%s\n' $(XCHECK_UNGUARDED_FILES) > $(XCHECK)/release.f
	@grep -q '^$(UNGUARDED_RECEIVER)$$' $(XCHECK)/release.f || { echo "the file list does not name the unguarded receiver"; exit 1; }
	-@$(call xcheck_one,x_base,$(XCHECK)/rtl.f,$(SIM_RUN),$(XCHECK_FAULT_ARGS))
	-@$(call xcheck_one,x_input,$(XCHECK)/rtl.f,$(SIM_RUN),$(XCHECK_FAULT_ARGS) +fault=x_input)
	@for run in x_base x_input; do grep -q ' ring cycles, .* samples' $(XCHECK)/$$run.log || \
	    { echo "xcheck $$run run ended before its closing count"; exit 1; }; done
	@grep -h '^unknown output' $(XCHECK)/x_base.log | cut -d' ' -f3 | sort > $(XCHECK)/x_base.unknown
	@grep -h '^unknown output' $(XCHECK)/x_input.log | cut -d' ' -f3 | sort > $(XCHECK)/x_input.unknown
	@added=$$(comm -13 $(XCHECK)/x_base.unknown $(XCHECK)/x_input.unknown | tr '\n' ' '); \
	if [ -n "$$added" ] && ! grep -q '^XCHECK PASS' $(XCHECK)/x_input.log; then \
	    echo "xcheck found unknown $$added in the run with unknown inputs, as it must"; \
	else echo "xcheck found no new unknown output in the run with unknown inputs"; exit 1; fi
	$(call expect_fail,xcheck with an unknown fault name,$(SIM_RUN) -f $(XCHECK)/rtl.f --top xcheck_tb \
	    $(XCHECK_FAULT_ARGS) +fault=x_inptu,$(XCHECK)/unknown_fault.log,XCHECK FAIL: unknown fault)
	$(call expect_fail,xcheck with an unknown order,$(SIM_RUN) -f $(XCHECK)/rtl.f --top xcheck_tb \
	    $(call SIM_DEFINE,XCHECK_RTL) +order=core_frist,$(XCHECK)/unknown_order.log,XCHECK FAIL: unknown order)
	$(call expect_fail,xcheck of the unguarded receiver with the core released first,timeout $(XCHECK_TIMEOUT) \
	    $(SIM_RUN) $(call SIM_RANDOM_START,2,wpe_ring_node) -f $(XCHECK)/release.f --top xcheck_tb \
	    $(call SIM_DEFINE,XCHECK_RTL) +order=core_first +phase_ps=2600,\
	    $(XCHECK)/release_core_first.log,XCHECK FAIL: bundle taken .* before the ring reset took effect)
	$(call expect_fail,xcheck of the unguarded receiver with the core at $(XCHECK_LIMIT_CORE_PS) ps released first,timeout $(XCHECK_TIMEOUT) \
	    $(SIM_RUN) $(call SIM_RANDOM_START,2,wpe_ring_node) -f $(XCHECK)/release.f --top xcheck_tb \
	    $(call SIM_DEFINE,XCHECK_RTL) +order=core_first +phase_ps=2600 +core_period_ps=$(XCHECK_LIMIT_CORE_PS),\
	    $(XCHECK)/release_core$(XCHECK_LIMIT_CORE_PS).log,XCHECK FAIL: bundle taken .* before the ring reset took effect)
	$(call expect_fail,xcheck with the core clock beyond the limit,$(SIM_RUN) -f $(XCHECK)/rtl.f --top xcheck_tb \
	    $(XCHECK_FAULT_ARGS) +core_period_ps=2600,$(XCHECK)/slow_core.log,XCHECK FAIL: core period 2600 ps outside the four-to-one limit)
	$(call expect_fail,xcheck with test_mode left high after its pulse,timeout $(XCHECK_TIMEOUT) $(SIM_RUN) -f $(XCHECK)/rtl.f \
	    --top xcheck_tb $(XCHECK_FAULT_ARGS) +test_mode_pulse +fault=test_mode_high,\
	    $(XCHECK)/test_mode_high.log,XCHECK FAIL: cur_tready is 1 before the ring was out of reset)
	$(call expect_fail,xcheck status read with the core clock stopped until the ring runs,timeout $(XCHECK_TIMEOUT) \
	    $(SIM_RUN) $(call SIM_RANDOM_START,1,wpe_status_send) -f $(XCHECK)/rtl.f --top xcheck_tb \
	    $(XCHECK_FAULT_ARGS) +status_read +fault=core_clock_late,\
	    $(XCHECK)/core_clock_late.log,XCHECK FAIL: register 10 reads [0-9a-f]+ over the ring)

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

# The bench's sequence run on the extra cases (blocks at column offsets 5 and 7), on the routed netlist.
bench-netlist-extra: $(CHECK_NETLIST) $(CHECKS)/cells_bench.v
	@mkdir -p $(BENCH_NETLIST)
	@printf '%s\n' $(CHECKS)/cells_bench.v $(MACRO_MODELS) tb/models/icg_asap7.sv $(CHECK_NETLIST) $(BENCH_NETLIST_TB) \
	    > $(BENCH_NETLIST)/files.f
	$(BENCH_NETLIST_CHECK) --netlist $(CHECK_NETLIST) --files $(BENCH_NETLIST)/files.f --log $(BENCH_NETLIST)/extra.log \
	    +cases=tests/extra_cases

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
	# the kit's model stands in for the other flavour of the same size, which the cell list leaves out
	awk '/^module ICGx1_ASAP7_75t_SL /, /^endmodule/' $(CHECKS)/cells.v >> $(BENCH_FAULTS)/icg_x1.sv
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

# Power and area breakdown of the routed block from the sign-off's power check: by class, unit and
# register group, with each group's load-enable duty on the workload, and the hold buffers by size and
# by the pins they end at. POWER_RUN is the sign-off run's folder.
# the release run's folder when there is one, else the sign-off run's
POWER_RUN ?= $(if $(wildcard $(BUILD)/signoff/release/power/instances.tsv),$(BUILD)/signoff/release,$(BUILD)/signoff/full)
CORE_CLOCK_MHZ := 1449.275
MACRO_POWER_MW := fakeram7_128x64=1.8 fakeram_32x46=0.5
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --macro-mw $(MACRO_POWER_MW) --clock-mhz $(CORE_CLOCK_MHZ) --groups 24
.PHONY: power-breakdown power-breakdown-fault
power-breakdown:
	@mkdir -p $(CHECKS)
	$(POWER_BREAKDOWN) --power $(POWER_RUN)/power --activity $(POWER_RUN)/activity/activity.tcl \
	    --netlist $(POWER_RUN)/layout/final.v > $(CHECKS)/power_breakdown.txt || { cat $(CHECKS)/power_breakdown.txt; exit 1; }
	@head -3 $(CHECKS)/power_breakdown.txt; grep -A9 '^class' $(CHECKS)/power_breakdown.txt | tail -9

# the same on a power folder without its table, and on tables cut in the middle of a line and at a line end
POWER_FAULTS := $(CHECKS)/power_fault
power-breakdown-fault:
	@rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)/missing $(POWER_FAULTS)/cut $(POWER_FAULTS)/lines
	@head -n $$(( $$(wc -l < $(POWER_RUN)/power/instances.tsv) / 2 )) $(POWER_RUN)/power/instances.tsv > $(POWER_FAULTS)/lines/instances.tsv
	@head -c $$(( $$(stat -c %s $(POWER_RUN)/power/instances.tsv) / 2 )) $(POWER_RUN)/power/instances.tsv > $(POWER_FAULTS)/cut/instances.tsv
	$(call expect_fail,breakdown without a power table,$(POWER_BREAKDOWN) --power $(POWER_FAULTS)/missing \
	    --activity $(POWER_RUN)/activity/activity.tcl --netlist $(POWER_RUN)/layout/final.v,$(POWER_FAULTS)/missing.log,^FAIL no power table)
	$(call expect_fail,breakdown of a power table cut in half,$(POWER_BREAKDOWN) --power $(POWER_FAULTS)/cut \
	    --activity $(POWER_RUN)/activity/activity.tcl --netlist $(POWER_RUN)/layout/final.v,$(POWER_FAULTS)/cut.log,^FAIL power table .* cut inside its last line)
	$(call expect_fail,breakdown of a power table cut at a line end,$(POWER_BREAKDOWN) --power $(POWER_FAULTS)/lines \
	    --activity $(POWER_RUN)/activity/activity.tcl --netlist $(POWER_RUN)/layout/final.v,$(POWER_FAULTS)/lines.log,^FAIL power table lists [0-9]+ instances)
