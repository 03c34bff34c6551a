# ---------------------------------------------------------------------------
# mutant.mk : proofs on top mutant 101
# ---------------------------------------------------------------------------

# Mutant 101 of the top's mutants check holds execute at 1 in the
# memory_read term of dsp_regs. dsp_regs and top_capture are proven to send
# the same 74 bits to the rest of dpd_actuator with and without it, for the
# frozen RTL and the patched copy. The mutated copies are written at run
# time from the RTL and never committed.

MUTANT_CASE  := tests/cases/mutant_101
MUTANT_WORK   = $(CHECKS)/mutant_101
MUTANT_PROOF := python3 scripts/mutant_proof.py --case $(MUTANT_CASE)

# Each proof converges in about 20 s on one core. The limit of 300 s covers
# a loaded machine many times over, and a proof that needs longer has met a
# changed model, which must be looked at rather than passed.
MUTANT_LIMIT := 300

# $(call mutant_copy,NAME,RTL,MUTANT) writes the mutated dsp_regs of RTL
# into a fresh folder NAME.
define mutant_copy
	@rm -rf $(MUTANT_WORK)/$(1)
	@mkdir -p $(MUTANT_WORK)/$(1)
	@python3 scripts/mutant_copy.py $(2)/dsp_regs.sv $(MUTANT_WORK)/$(1)/dsp_regs_mutant.sv --mutant $(3)
endef

.PHONY: check-mutant-101 check-mutant-101-fail

check-mutant-101: $(ECO_DESIGN)
	$(call mutant_copy,frozen,rtl,101)
	$(call own_check,mutant_101/frozen,$(MUTANT_PROOF) --rtl rtl --work $(MUTANT_WORK)/frozen \
	    --limit $(MUTANT_LIMIT))
	$(call mutant_copy,eco,$(ECO_SOURCE)/rtl,101)
	$(call own_check,mutant_101/eco,$(MUTANT_PROOF) --rtl $(ECO_SOURCE)/rtl --work $(MUTANT_WORK)/eco \
	    --define ECO --limit $(MUTANT_LIMIT))

# The control mutant holds is_memory at 1 instead, which changes the APB
# response, so the proof must end on the output assertion. A time-out or an
# error would also fail, and is not accepted here. The copy is then written
# from a source whose memory_read line was edited, which must be refused.
check-mutant-101-fail:
	$(call mutant_copy,control,rtl,is_memory_high)
	$(call expect_fail,mutant_101_control,$(MUTANT_PROOF) --rtl rtl --work $(MUTANT_WORK)/control \
	    --limit $(MUTANT_LIMIT))
	@grep -q '^fail: control: outputs differ at step [0-9]*,' $(CHECKS)/bad/mutant_101_control.log \
	    || { echo "check-mutant-101-fail: the control mutant did not fail on its outputs"; exit 1; }
	@sed 's/execute & is_memory & ~refused/execute \& is_memory \& !refused/' rtl/dsp_regs.sv > $(MUTANT_WORK)/control/edited.sv
	@! cmp -s rtl/dsp_regs.sv $(MUTANT_WORK)/control/edited.sv
	@! python3 scripts/mutant_copy.py $(MUTANT_WORK)/control/edited.sv $(MUTANT_WORK)/control/edited_mutant.sv --mutant 101 \
	    || { echo "check-mutant-101-fail: a copy without the expected expression was mutated"; exit 1; }
	@echo "check-mutant-101-fail: the control mutant and the edited source both failed"
