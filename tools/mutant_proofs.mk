# ============================================================================
# mutant_proofs.mk  Equivalence proofs of surviving mutants
# ============================================================================

SYNTH_TOOL                ?= gatesyn
EQUIV_TOOL                ?= eqcheck

MUTANT_PATCH_DIR          ?= tests/cases/mutants
MUTANT_PATCHES            ?= $(sort $(wildcard $(MUTANT_PATCH_DIR)/*.patch))
MUTANT_PROOF_DIR          ?= build/mutant_proofs
MUTANT_RTL                ?= $(sort $(wildcard rtl/*.sv))
MUTANT_LIBRARY            ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MUTANT_JOB                := tools/mutant_proof_job.yaml
MUTANT_THREADS            ?= 2
MUTANT_BUDGET_S           ?= 3600
MUTANT_SYNTHESIS_BUDGET_S ?= 1800

mutant_outcomes := $(foreach patch,$(MUTANT_PATCHES),$(MUTANT_PROOF_DIR)/$(basename $(notdir $(patch)))/outcome.txt)

.PHONY: mutant-proofs mutant-proofs-clean

# Run two at a time with make -j 2. An outcome stays until its patch, the
# RTL, the job or the driver changes, so a failed proof keeps failing.
mutant-proofs: $(mutant_outcomes)
	@test -n "$(mutant_outcomes)" || (echo "mutant proofs: no patch given"; exit 1)
	@printf '%-8s %-20s %-15s %-16s %s\n' Mutant Unit Result "Mutant proof" "Synthesis proof"
	@failed=0; for outcome in $^; do \
	    read -r name unit result synthesis_exit synthesis_s mutant_exit mutant_s < $$outcome; \
	    printf '%-8s %-20s %-15s %-16s %s\n' $$name $$unit $$result \
	        "exit $$mutant_exit, $$mutant_s s" "exit $$synthesis_exit, $$synthesis_s s"; \
	    [ "$$result" = proved ] || failed=$$((failed + 1)); \
	done; \
	echo "mutant proofs: $$failed of $(words $^) not proved"; \
	exit $$(( failed > 0 ))

$(MUTANT_PROOF_DIR)/%/outcome.txt: $(MUTANT_PATCH_DIR)/%.patch $(MUTANT_RTL) $(MUTANT_JOB) tools/mutant_proof.sh
	SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) MUTANT_JOB=$(MUTANT_JOB) \
	MUTANT_LIBRARY=$(MUTANT_LIBRARY) MUTANT_RTL="$(MUTANT_RTL)" MUTANT_THREADS=$(MUTANT_THREADS) \
	MUTANT_BUDGET_S=$(MUTANT_BUDGET_S) MUTANT_SYNTHESIS_BUDGET_S=$(MUTANT_SYNTHESIS_BUDGET_S) \
	bash tools/mutant_proof.sh $< $(MUTANT_PROOF_DIR)/$*

mutant-proofs-clean:
	rm -rf $(MUTANT_PROOF_DIR)
