# FORMAL
# Surviving mutants proved equal to their original modules, and one change at each place that does
# reach an output (NAME_fault), which the same check must report. Only "equivalent" passes a check and
# only "not equivalent" passes a fault, so an undecided or timed-out run fails either.
FORMAL_DIR ?= build/formal
FORMAL_WALL ?= 600
FORMAL_CHECKS = ring_send deskew_threshold counted_last read_pointer_sync write_pointer_sync
FORMAL_FAULTS = $(addsuffix _fault,$(FORMAL_CHECKS)) write_pointer_sync_free_clocks_fault

.PHONY: formal

formal: $(addprefix formal-,$(FORMAL_CHECKS) $(FORMAL_FAULTS))

formal-%:
	@work=$(FORMAL_DIR)/$*; \
	rm -rf $$work; mkdir -p $$work; \
	python3 formal/mutate.py $* $$work/mutant > /dev/null || exit 1; \
	start=$$(date +%s); \
	if ! CHECK=$* MUTANT_DIR=$$work/mutant AIGER=$$work/miter.aig \
	  yosys -q -l $$work/miter.log -c formal/miter.tcl > /dev/null 2>&1; then \
	  echo "formal $*: failed, no miter, see $$work/miter.log"; exit 1; \
	fi; \
	timeout $(FORMAL_WALL) yosys-abc -c "read_aiger $$work/miter.aig; fold; strash; dprove" \
	  > $$work/abc.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	if grep -q "^Networks are equivalent\." $$work/abc.log; then verdict=equal; \
	elif grep -qi "^Networks are not equivalent\." $$work/abc.log; then verdict=different; \
	else verdict=undecided; fi; \
	case $*:$$verdict in \
	  *_fault:different) result=passed;; \
	  *_fault:*) result=failed;; \
	  *:equal) result=passed;; \
	  *) result=failed;; \
	esac; \
	echo "formal $*: $$verdict, $$result in $$seconds s"; \
	[ $$result = passed ] || { echo "see $$work/abc.log"; exit 1; }
