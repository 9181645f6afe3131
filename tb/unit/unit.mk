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
