EQUIV_STAGE ?= $(HANDOFF)
EQUIV_SYNTH ?= $(BUILD)/synth
EQUIV_BUDGET_S ?= 1800
EQUIV_WORK = $(BUILD)/equiv/$(EQUIV_STAGE)
EQUIV_FAULT_WORK = $(BUILD)/equiv/fault
EQUIV_FAULT_CELLS ?= AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L

# eqcheck refuses inputs in its own folder and paths through a link, so it runs in the resolved work
# folder with its inputs one level down; only exit 0 is a proof, and 2 (no answer) fails like 1
define equiv_run
	@cd $$(realpath $(1)) || exit 1; start=$$(date +%s); \
	$(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	echo "$(2): exit $$status, $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then grep 'Verdict' run.log; else grep -E 'Found difference|diagnosis|Verdict' run.log | cut -c1-400; fi; \
	echo $$status > status
endef

.PHONY: equiv equiv-fault

# the last layout netlist against the RTL, with scan held off
equiv:
	@$(MAKE) --no-print-directory $(BUILD)/$(EQUIV_STAGE).odb $(EQUIV_SYNTH)/$(DESIGN).v
	@test -d $(EQUIV_SYNTH)/stages || { echo "synthesis left no stages in $(EQUIV_SYNTH)"; exit 1; }
	@rm -rf $(EQUIV_WORK)
	$(call run,NETLIST_STAGE=$(EQUIV_STAGE) NETLIST_DIR=$(EQUIV_WORK)/inputs $(PNR_RUN) scripts/write_netlist.tcl,equiv_netlist)
	$(call run,EQUIV_BUILD=$$(realpath $(BUILD)) EQUIV_WORK=$(EQUIV_WORK) EQUIV_NETLIST=$(EQUIV_STAGE)_functional.v EQUIV_HINTS=$(EQUIV_SYNTH)/stages \
	    EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) RTL_FILES="$(RTL_FILES)" $(SYNTH) tools/equiv.tcl,equiv_reference)
	$(call equiv_run,$(EQUIV_WORK),equiv $(EQUIV_STAGE))
	@test "$$(cat $(EQUIV_WORK)/status)" = 0

# the same job on a copy with one gate changed, which has to end in a difference
equiv-fault:
	@test -f $(EQUIV_WORK)/job.yaml || { echo "no equivalence job for $(EQUIV_STAGE): run make equiv first"; exit 1; }
	@rm -rf $(EQUIV_FAULT_WORK)
	@mkdir -p $(EQUIV_FAULT_WORK)/inputs
	@cp $(EQUIV_WORK)/job.yaml $(EQUIV_FAULT_WORK)/
	@cp $(EQUIV_WORK)/inputs/ref.v $(EQUIV_WORK)/inputs/ref.v.boxes $(EQUIV_FAULT_WORK)/inputs/
	$(PYTHON) scripts/swap_cell.py $(EQUIV_WORK)/inputs/$(EQUIV_STAGE)_functional.v \
	    $(EQUIV_FAULT_WORK)/inputs/$(EQUIV_STAGE)_functional.v $(EQUIV_FAULT_CELLS)
	$(call equiv_run,$(EQUIV_FAULT_WORK),equiv-fault $(EQUIV_STAGE))
	@status=$$(cat $(EQUIV_FAULT_WORK)/status); \
	if [ "$$status" = 1 ]; then echo "the equivalence check failed the altered copy, as it must"; \
	elif [ "$$status" = 0 ]; then echo "the equivalence check passed a netlist with one gate changed"; exit 1; \
	else echo "the equivalence check gave no verdict on the altered copy"; exit 1; fi

# a mutant of the sign-off's draw that no bench run catches, proved equal to the RTL: tests/mutants/N.patch
# changes a copy of the proof's files, and its header names the proof's top, files, clock, held inputs and reset
MUTANT ?= 92
MUTANT_PATCH = tests/mutants/$(MUTANT).patch
MUTANT_WORK = $(BUILD)/equiv/mutant_$(MUTANT)
mutant_field = $(shell sed -n 's/^proof $(1): //p' $(MUTANT_PATCH))
PROOF_CONSTANTS ?= $(call mutant_field,constants)
MUTANT_ENV = EQUIV_BUILD=$$(realpath $(BUILD)) EQUIV_WORK=$$(realpath $(MUTANT_WORK)) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
    PROOF_TOP="$(call mutant_field,top)" PROOF_FILES="$(call mutant_field,files)" \
    MUTANT_FILES="$(addprefix $(MUTANT_WORK)/copy/,$(call mutant_field,files))" PROOF_CLOCK="$(call mutant_field,clock)" \
    PROOF_CONSTANTS="$(PROOF_CONSTANTS)" PROOF_RESET="$(call mutant_field,reset)"
.PHONY: equiv-mutant
equiv-mutant:
	@$(MAKE) --no-print-directory platform
	@test -f $(MUTANT_PATCH) || { echo "no mutant patch $(MUTANT_PATCH)"; exit 1; }
	@rm -rf $(MUTANT_WORK) && mkdir -p $(MUTANT_WORK)/inputs $(MUTANT_WORK)/copy
	@cp --parents $(call mutant_field,files) $(MUTANT_WORK)/copy/
	@patch -s -p0 -d $(MUTANT_WORK)/copy < $(MUTANT_PATCH)
	$(call run,EQUIV_STEP=mutant $(MUTANT_ENV) $(SYNTH) tools/equiv_mutant.tcl,equiv_mutant_$(MUTANT)_synth)
	$(call run,EQUIV_STEP=reference $(MUTANT_ENV) $(SYNTH) tools/equiv_mutant.tcl,equiv_mutant_$(MUTANT)_reference)
	$(call equiv_run,$(MUTANT_WORK),equiv-mutant $(MUTANT))
	@test "$$(cat $(MUTANT_WORK)/status)" = 0
