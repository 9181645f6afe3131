# UNIT BENCHES
# The decoder unit bench on the RTL, which must pass, and on the Forney stage with picked_valid stuck
# at 1, which must fail: that survivor of the lane's mutants shows at the decoder's outputs only.
# The ring node bench likewise, on the RTL and on a register bridge that raises rsp_valid in every
# cycle of its return state: the node then sends a second response, which the ring master drops.
UNIT_DIR ?= build/unit
UNIT_VERILATOR = verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style
UNIT_DECODER_FILES = rtl/lcf_pkg.sv rtl/lcf_gf_pkg.sv rtl/lcf_gf_mul.sv rtl/lcf_gf_divider.sv \
  rtl/lcf_syndrome.sv rtl/lcf_kes.sv rtl/lcf_chien.sv models/fakeregfile_128x64.sv \
  rtl/lcf_regfile_128x64.sv rtl/lcf_delay_buffer.sv rtl/lcf_decoder.sv tb/unit/lcf_decoder_tb.sv
UNIT_RING_FILES = rtl/lcf_pkg.sv rtl/lcf_sync.sv rtl/lcf_ring_node.sv tb/unit/lcf_ring_node_tb.sv

.PHONY: unit unit-decoder unit-decoder-picked_valid unit-ring-node unit-ring-node-return_valid

unit: unit-decoder unit-decoder-picked_valid unit-ring-node unit-ring-node-return_valid

unit-decoder:
	@work=$(UNIT_DIR)/decoder; rm -rf $$work; mkdir -p $$work; \
	if ! $(UNIT_VERILATOR) --top-module lcf_decoder_tb -Mdir $$work/obj rtl/lcf_forney.sv \
	  $(UNIT_DECODER_FILES) > $$work/build.log 2>&1; then \
	  echo "unit decoder: failed, no build, see $$work/build.log"; exit 1; fi; \
	$$work/obj/Vlcf_decoder_tb > $$work/run.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^PASS lcf_decoder_tb" $$work/run.log; then \
	  echo "unit decoder: passed, $$(grep "^codewords" $$work/run.log)"; \
	else echo "unit decoder: failed, see $$work/run.log"; exit 1; fi

unit-decoder-picked_valid:
	@work=$(UNIT_DIR)/decoder_picked_valid; rm -rf $$work; mkdir -p $$work; \
	python3 formal/mutate.py picked_valid $$work/mutant > /dev/null || exit 1; \
	if ! $(UNIT_VERILATOR) --top-module lcf_decoder_tb -Mdir $$work/obj \
	  $$work/mutant/lcf_forney_mutant.sv $(UNIT_DECODER_FILES) > $$work/build.log 2>&1; then \
	  echo "unit decoder, picked_valid stuck at 1: failed, no build, see $$work/build.log"; exit 1; fi; \
	$$work/obj/Vlcf_decoder_tb > $$work/run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FAIL" $$work/run.log && ! grep -q "^PASS" $$work/run.log; then \
	  echo "unit decoder, picked_valid stuck at 1: caught, $$(grep -m 1 "^FAIL" $$work/run.log)"; \
	else echo "unit decoder, picked_valid stuck at 1: not caught, see $$work/run.log"; exit 1; fi

unit-ring-node:
	@work=$(UNIT_DIR)/ring_node; rm -rf $$work; mkdir -p $$work; \
	if ! $(UNIT_VERILATOR) --top-module lcf_ring_node_tb -Mdir $$work/obj rtl/lcf_reg_bridge.sv \
	  $(UNIT_RING_FILES) > $$work/build.log 2>&1; then \
	  echo "unit ring node: failed, no build, see $$work/build.log"; exit 1; fi; \
	$$work/obj/Vlcf_ring_node_tb > $$work/run.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^PASS lcf_ring_node_tb" $$work/run.log; then \
	  echo "unit ring node: passed, $$(grep "^accesses" $$work/run.log)"; \
	else echo "unit ring node: failed, see $$work/run.log"; exit 1; fi

# The bridge's survivor in the top's mutants: the acknowledge condition of the return state stuck at
# 1 for rsp_valid alone, written here as an extra rsp_valid load ahead of that condition
unit-ring-node-return_valid:
	@work=$(UNIT_DIR)/ring_node_return_valid; rm -rf $$work; mkdir -p $$work/mutant; \
	sed "s/^\( *\)if (!acknowledge_ring) begin$$/\1rsp_valid <= 1'b1;\n\1if (!acknowledge_ring) begin/" \
	  rtl/lcf_reg_bridge.sv > $$work/mutant/lcf_reg_bridge.sv; \
	if [ "$$(diff rtl/lcf_reg_bridge.sv $$work/mutant/lcf_reg_bridge.sv | grep -c '^>')" != 1 ]; then \
	  echo "unit ring node, return rsp_valid stuck at 1: the bridge's return state was not found once"; \
	  exit 1; fi; \
	if ! $(UNIT_VERILATOR) --top-module lcf_ring_node_tb -Mdir $$work/obj \
	  $$work/mutant/lcf_reg_bridge.sv $(UNIT_RING_FILES) > $$work/build.log 2>&1; then \
	  echo "unit ring node, return rsp_valid stuck at 1: failed, no build, see $$work/build.log"; exit 1; fi; \
	$$work/obj/Vlcf_ring_node_tb > $$work/run.log 2>&1; \
	if grep -q "^FAIL" $$work/run.log && ! grep -q "^PASS" $$work/run.log; then \
	  echo "unit ring node, return rsp_valid stuck at 1: caught, $$(grep -m 1 "ERROR" $$work/run.log)"; \
	else echo "unit ring node, return rsp_valid stuck at 1: not caught, see $$work/run.log"; exit 1; fi

# CROSSING ASSERTIONS
# The elastic buffer bench, which also drives the lane status and spacing crossings, and the register
# bridge bench run on the RTL and must pass. Each fault of formal/mutate.py is then built in place of
# its RTL file and must stop on the message of the assertion that guards that crossing.
UNIT_buffer_TOP = lcf_elastic_buffer_tb
UNIT_buffer_FILES = rtl/lcf_pkg.sv rtl/lcf_sync.sv rtl/lcf_reset_sync.sv models/fakeregfile_32x46.sv \
  rtl/lcf_regfile_32x46.sv rtl/lcf_deskew.sv rtl/lcf_elastic_buffer.sv rtl/lcf_lane_cdc.sv \
  tb/unit/lcf_elastic_buffer_tb.sv
UNIT_bridge_TOP = lcf_reg_bridge_tb
UNIT_bridge_FILES = rtl/lcf_sync.sv rtl/lcf_reg_bridge.sv tb/unit/lcf_reg_bridge_tb.sv

UNIT_ASSERT_FAULTS = write_gray_binary read_gray_binary write_flush_lost read_flush_lost sample_late \
  spacing_late locked_in_reset request_late answer_late core_down_ignored
write_gray_binary_BENCH = buffer
write_gray_binary_SAYS = elastic buffer: write_gray changed in more than one bit
read_gray_binary_BENCH = buffer
read_gray_binary_SAYS = elastic buffer: read_gray changed in more than one bit
write_flush_lost_BENCH = buffer
write_flush_lost_SAYS = elastic buffer: word written while the read side is in reset
read_flush_lost_BENCH = buffer
read_flush_lost_SAYS = elastic buffer: read side active while the write side is in reset
sample_late_BENCH = buffer
sample_late_SAYS = lane crossing: occupancy sample changed while its request was up
spacing_late_BENCH = buffer
spacing_late_SAYS = lane crossing: spacing_hold or its toggle changed before the lane took the last update
locked_in_reset_BENCH = buffer
locked_in_reset_SAYS = lane crossing: lane_locked high during the lane reset
request_late_BENCH = bridge
request_late_SAYS = register bridge: held request changed before the acknowledge was seen
answer_late_BENCH = bridge
answer_late_SAYS = register bridge: answer changed before the request fell
core_down_ignored_BENCH = bridge
core_down_ignored_SAYS = register bridge: request taken in core reset answered without an error

.PHONY: unit-buffer unit-bridge $(addprefix unit-assert-,$(UNIT_ASSERT_FAULTS))

unit: unit-buffer unit-bridge $(addprefix unit-assert-,$(UNIT_ASSERT_FAULTS))

unit-buffer unit-bridge: unit-%:
	@work=$(UNIT_DIR)/$*; rm -rf $$work; mkdir -p $$work; top=$(UNIT_$*_TOP); \
	if ! $(UNIT_VERILATOR) --top-module $$top -Mdir $$work/obj $(UNIT_$*_FILES) > $$work/build.log 2>&1; then \
	  echo "unit $*: failed, no build, see $$work/build.log"; exit 1; fi; \
	$$work/obj/V$$top > $$work/run.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^PASS $$top" $$work/run.log; then \
	  echo "unit $*: passed"; \
	else echo "unit $*: failed, see $$work/run.log"; exit 1; fi

$(addprefix unit-assert-,$(UNIT_ASSERT_FAULTS)): unit-assert-%:
	@work=$(UNIT_DIR)/assert_$*; rm -rf $$work; mkdir -p $$work; \
	mutant=$$(python3 formal/mutate.py $* $$work/mutant) || exit 1; \
	original=rtl/$$(basename $$mutant _mutant.sv).sv; \
	files=$$(echo $(UNIT_$($*_BENCH)_FILES) | sed "s#$$original#$$mutant#"); \
	top=$(UNIT_$($*_BENCH)_TOP); \
	if ! $(UNIT_VERILATOR) --top-module $$top -Mdir $$work/obj $$files > $$work/build.log 2>&1; then \
	  echo "unit fault $*: failed, no build, see $$work/build.log"; exit 1; fi; \
	$$work/obj/V$$top > $$work/run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qF "$($*_SAYS)" $$work/run.log && ! grep -q "^PASS" $$work/run.log; then \
	  echo "unit fault $*: caught, $$(grep -m 1 -F "$($*_SAYS)" $$work/run.log)"; \
	else echo "unit fault $*: not caught by its assertion, see $$work/run.log"; exit 1; fi

# SPACING SEND
# The lane's control survivor, the spacing send term stuck at 1, sends the same spacing every eight
# core cycles, which the partition's ports cannot show. The elastic buffer bench's spacing check must
# fail on it with its own message. The exit status is not used because the bench's $fatal runs in a
# final block after $finish, where the simulator still exits with 0.
UNIT_SPACING_SAYS = spacing toggle changed with no spacing write and no reset to resend

.PHONY: unit-buffer-spacing_send

unit: unit-buffer-spacing_send

unit-buffer-spacing_send:
	@work=$(UNIT_DIR)/buffer_spacing_send; rm -rf $$work; mkdir -p $$work; \
	mutant=$$(python3 formal/mutate.py spacing_send $$work/mutant) || exit 1; \
	files=$$(echo $(UNIT_buffer_FILES) | sed "s#rtl/lcf_lane_cdc.sv#$$mutant#"); \
	if ! $(UNIT_VERILATOR) --top-module $(UNIT_buffer_TOP) -Mdir $$work/obj $$files > $$work/build.log 2>&1; then \
	  echo "unit buffer, spacing send stuck at 1: failed, no build, see $$work/build.log"; exit 1; fi; \
	$$work/obj/V$(UNIT_buffer_TOP) > $$work/run.log 2>&1; \
	if grep -q "^FAIL" $$work/run.log && grep -qF "$(UNIT_SPACING_SAYS)" $$work/run.log && \
	  ! grep -q "^PASS" $$work/run.log; then \
	  echo "unit buffer, spacing send stuck at 1: caught, $$(grep -m 1 -F "$(UNIT_SPACING_SAYS)" $$work/run.log)"; \
	else echo "unit buffer, spacing send stuck at 1: not caught, see $$work/run.log"; exit 1; fi

# TIMEOUT LOOP
# Deskew hold timeouts on a copy of the elastic buffer whose near_full and read pointer reach their
# synchronizers through the delays that the partition's constraints allow, each 60 ps longer for the
# clock skew of its domain, at both ends of the lane clock's range. No timeout may cost a slip. The
# same bench at the crossing bounds that held before these two (677 ps and 600 ps) must see slips.
UNIT_timeout_FILES = rtl/lcf_pkg.sv rtl/lcf_sync.sv rtl/lcf_reset_sync.sv models/fakeregfile_32x46.sv \
  rtl/lcf_regfile_32x46.sv rtl/lcf_deskew.sv rtl/lcf_gearbox.sv tb/unit/lcf_timeout_tb.sv
UNIT_TIMEOUT_SKEW = 60
timeout_bound = $(shell sed -n 's/.*set_max_delay -ignore_clock_latency \([0-9]*\) -from \[get_cells \*\.$(1)\].*/\1/p' \
  constraints/lcf_lane.sdc)

.PHONY: unit-timeout unit-timeout-wide

unit: unit-timeout unit-timeout-wide

unit-timeout: NEAR_FULL_DELAY = $(call timeout_bound,near_full?\*)
unit-timeout: READ_GRAY_DELAY = $(call timeout_bound,read_gray\\\[\*)
unit-timeout-wide: NEAR_FULL_DELAY = 677
unit-timeout-wide: READ_GRAY_DELAY = 600

unit-timeout unit-timeout-wide:
	@work=$(UNIT_DIR)/$@; rm -rf $$work; mkdir -p $$work; \
	if [ -z "$(NEAR_FULL_DELAY)" ] || [ -z "$(READ_GRAY_DELAY)" ]; then \
	  echo "$@: timeout loop bounds not found in constraints/lcf_lane.sdc"; exit 1; fi; \
	python3 formal/mutate.py crossing_delays $$work/copy > /dev/null || exit 1; \
	if ! $(UNIT_VERILATOR) --top-module lcf_timeout_tb -Mdir $$work/obj $$work/copy/lcf_elastic_buffer_mutant.sv \
	  $(UNIT_timeout_FILES) > $$work/build.log 2>&1; then \
	  echo "$@: failed, no build, see $$work/build.log"; exit 1; fi; \
	near_full=$$(( $(NEAR_FULL_DELAY) + $(UNIT_TIMEOUT_SKEW) )); read_gray=$$(( $(READ_GRAY_DELAY) + $(UNIT_TIMEOUT_SKEW) )); \
	passed=0; \
	for ppm in 100 -100; do \
	  $$work/obj/Vlcf_timeout_tb +ppm=$$ppm +near_full_delay=$$near_full +read_gray_delay=$$read_gray +trials=300 \
	    > $$work/run_$$ppm.log 2>&1; \
	  if grep -q "^PASS lcf_timeout_tb" $$work/run_$$ppm.log; then passed=$$((passed + 1)); \
	  elif ! grep -q "^FAIL lcf_timeout_tb" $$work/run_$$ppm.log; then \
	    echo "$@: no verdict, see $$work/run_$$ppm.log"; exit 1; fi; \
	  echo "$@: $$(grep "^ppm" $$work/run_$$ppm.log)"; \
	done; \
	case $@:$$passed in \
	  unit-timeout:2) echo "unit timeout: passed";; \
	  unit-timeout-wide:0) echo "unit timeout at the wide bounds: caught";; \
	  unit-timeout:*) echo "unit timeout: failed"; exit 1;; \
	  *) echo "unit timeout at the wide bounds: not caught"; exit 1;; \
	esac
