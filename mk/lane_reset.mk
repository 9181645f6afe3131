# LANE RESET
# rx_rst_n is asserted at any moment against the core clock, so logic that it does not clear must see
# that edge through one flop only. The check reads the partition's RTL as single-bit logic, finds
# every flop that the lane reset clears, and traces each one's output and the port itself to the
# flop inputs, macro pins and output ports of the core and ring domains that they reach. A source
# that reaches more than one fails. The fault target runs it on a copy of the RTL with
# tests/faults/lane_reset_seen.patch, which must fail at the gearbox.
#
# In the lane domain the lane reset clears most registers itself. Those that it does not clear and
# that keep a value across it (the lane bridge's, on the core reset) are the endpoints there, and a
# register with neither reset, enable nor its own output among its inputs is traced through, since it
# passes on at the next edge what it took. An endpoint that a source reaches is a capture stage, whose
# output may load one register bit of its domain only. The register files' write pins are not
# endpoints: the lane reset empties both pointer pairs, so nothing written across it is read after it
# (the one window that is left is row C26 of the design review). The lane-domain faults take
# the high-water mark's occupancy straight from the write side again, and through one stage only.
LANE_RESET_DIR ?= $(CHECK_DIR)/lane_reset
LANE_RESET_CLOCKS = --clock core=u_core_clock_mux --clock lane=u_lane_clock_mux --clock ring=u_ring_clock_mux \
  $(foreach lib,$(MACRO_LIBS),--liberty $(lib))
LANE_RESET_ARGS = $(LANE_RESET_CLOCKS) --domain core --domain ring
LANE_RESET_LANE_ARGS = $(LANE_RESET_CLOCKS) --domain lane --survivors lane
LANE_RESET_LANE_FAULTS = high_water_direct high_water_one_stage
LANE_RESET_LANE_SAYS_high_water_direct = ^source u_elastic_buffer.wr_occupancy\[5:0\] reaches 12 endpoint bits
LANE_RESET_LANE_SAYS_high_water_one_stage = ^capture u_lane_cdc.occupancy_capture\[5:0\] passes its value to 12 register bits
LANE_RESET_FAULT = tests/faults/lane_reset_seen.patch
LANE_RESET_FAULT_SAYS = ^source u_lane_reset_core_sync.stage\[1\] reaches .* endpoint bits

# $(call lane_reset_run,WORK,FILES) leaves the report in WORK/report.txt and the check's status in $$status
define lane_reset_run
	if ! LANE_RESET_LIBS="$(MACRO_LIBS)" LANE_RESET_FILES="$(2)" LANE_RESET_JSON=$(1)/lcf_lane.json \
	  yosys -q -l $(1)/netlist.log -c scripts/lane_reset_netlist.tcl > /dev/null 2>&1; then \
	  echo "lane reset check: failed, no netlist, see $(1)/netlist.log"; exit 1; \
	fi; \
	python3 scripts/check_lane_reset.py $(1)/lcf_lane.json $(LANE_RESET_ARGS) > $(1)/report.txt 2>&1; \
	status=$$?; \
	python3 scripts/check_lane_reset.py $(1)/lcf_lane.json $(LANE_RESET_LANE_ARGS) > $(1)/report_lane.txt 2>&1; \
	status_lane=$$?
endef

.PHONY: check-lane-reset check-lane-reset-fault check-lane-reset-lane-fault \
  $(addprefix check-lane-reset-lane-fault-,$(LANE_RESET_LANE_FAULTS))

check-lane-reset:
	@work=$(LANE_RESET_DIR)/rtl_check; rm -rf $$work; mkdir -p $$work; \
	$(call lane_reset_run,$$work,$(RTL_FILES)); \
	cat $$work/report.txt $$work/report_lane.txt; \
	[ $$status -eq 0 ] && grep -q "^LANE RESET CHECK PASS" $$work/report.txt && \
	[ $$status_lane -eq 0 ] && grep -q "^LANE RESET CHECK PASS" $$work/report_lane.txt

check-lane-reset-fault:
	@work=$(LANE_RESET_DIR)/fault; rm -rf $$work; mkdir -p $$work; \
	cp -r rtl $$work/rtl; \
	if ! patch -s -p1 -d $$work < $(LANE_RESET_FAULT); then \
	  echo "lane reset fault: failed, $(LANE_RESET_FAULT) does not apply"; exit 1; \
	fi; \
	$(call lane_reset_run,$$work,$(patsubst rtl/%,$$work/rtl/%,$(RTL_FILES))); \
	if [ $$status -eq 1 ] && grep -q "$(LANE_RESET_FAULT_SAYS)" $$work/report.txt && \
	  grep -q "^LANE RESET CHECK FAIL: [0-9]* of" $$work/report.txt; then \
	  echo "lane reset fault: caught, $$(grep -m 1 "$(LANE_RESET_FAULT_SAYS)" $$work/report.txt | sed 's/:$$//')"; \
	else \
	  tail -n 20 $$work/report.txt; echo "lane reset fault: not caught, see $$work/report.txt"; exit 1; \
	fi

# THE ROUTED PARTITION
# The same rule on the partition's final database, read by the timer in the functional mode, so that
# a netlist that copied a register or moved a load fails where the RTL passes. A second run applies
# the lane domain's rules, and on a correct netlist gives the RTL check's sources and captures. The
# fault target copies lane_flush in the session, which must fail at the lane reset's core-domain
# synchronizer. The lane fault target moves the loads of occupancy_seen onto wr_occupancy, which
# must fail at the elastic buffer's occupancy.
LANE_RESET_LAYOUT_LINES = ^(lane reset check|reset synchronizers|asynchronous pins|registers cleared|registers of the|endpoints in|source |capture |  |LANE RESET CHECK)
LANE_RESET_LAYOUT_SAYS = ^source u_lane_reset_core_sync.stage\[1\]\S* reaches 2 endpoints
LANE_RESET_LAYOUT_LANE_SAYS = ^source u_elastic_buffer.wr_occupancy\[[0-9]+\]\S* reaches [0-9]+ endpoints

.PHONY: check-lane-reset-layout check-lane-reset-layout-fault check-lane-reset-layout-lane-fault

check-lane-reset-layout check-lane-reset-layout-fault check-lane-reset-layout-lane-fault: LEVEL = lcf_lane
check-lane-reset-layout-fault: export LANE_RESET_LAYOUT_FAULT = duplicate
check-lane-reset-layout-lane-fault: export LANE_RESET_LAYOUT_FAULT = bypass
check-lane-reset-layout-lane-fault: export LANE_RESET_LAYOUT_DOMAIN = lane

check-lane-reset-layout:
	@work=$(LANE_RESET_DIR)/layout; rm -rf $$work; mkdir -p $$work; \
	if [ ! -f $(FLOW_DIR)/final.odb ]; then echo "lane reset layout check: no $(FLOW_DIR)/final.odb"; exit 1; fi; \
	$(LAYOUT) scripts/lane_reset_layout.tcl > $$work/run.log 2>&1; status=$$?; \
	LANE_RESET_LAYOUT_DOMAIN=lane $(LAYOUT) scripts/lane_reset_layout.tcl > $$work/run_lane.log 2>&1; status_lane=$$?; \
	grep -E "$(LANE_RESET_LAYOUT_LINES)" $$work/run.log > $$work/report.txt; \
	grep -E "$(LANE_RESET_LAYOUT_LINES)" $$work/run_lane.log > $$work/report_lane.txt; \
	cat $$work/report.txt $$work/report_lane.txt; \
	[ $$status -eq 0 ] && grep -q "^LANE RESET CHECK PASS" $$work/report.txt && \
	[ $$status_lane -eq 0 ] && grep -q "^LANE RESET CHECK PASS" $$work/report_lane.txt

check-lane-reset-layout-fault:
	@work=$(LANE_RESET_DIR)/layout_fault; rm -rf $$work; mkdir -p $$work; \
	if [ ! -f $(FLOW_DIR)/final.odb ]; then echo "lane reset layout fault: no $(FLOW_DIR)/final.odb"; exit 1; fi; \
	$(LAYOUT) scripts/lane_reset_layout.tcl > $$work/run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^lane reset check: planted fault" $$work/run.log && \
	  grep -qE "$(LANE_RESET_LAYOUT_SAYS)" $$work/run.log && \
	  grep -q "^LANE RESET CHECK FAIL: [0-9]* of" $$work/run.log; then \
	  echo "lane reset layout fault: caught, $$(grep -m 1 -E "$(LANE_RESET_LAYOUT_SAYS)" $$work/run.log | sed 's/:$$//')"; \
	else \
	  tail -n 20 $$work/run.log; echo "lane reset layout fault: not caught, see $$work/run.log"; exit 1; \
	fi

check-lane-reset-layout-lane-fault:
	@work=$(LANE_RESET_DIR)/layout_lane_fault; rm -rf $$work; mkdir -p $$work; \
	if [ ! -f $(FLOW_DIR)/final.odb ]; then echo "lane reset layout lane fault: no $(FLOW_DIR)/final.odb"; exit 1; fi; \
	$(LAYOUT) scripts/lane_reset_layout.tcl > $$work/run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^lane reset check: planted fault" $$work/run.log && \
	  grep -qE "$(LANE_RESET_LAYOUT_LANE_SAYS)" $$work/run.log && \
	  grep -q "^LANE RESET CHECK FAIL: [0-9]* of" $$work/run.log; then \
	  echo "lane reset layout lane fault: caught, $$(grep -m 1 -E "$(LANE_RESET_LAYOUT_LANE_SAYS)" $$work/run.log | sed 's/:$$//')"; \
	else \
	  tail -n 20 $$work/run.log; echo "lane reset layout lane fault: not caught, see $$work/run.log"; exit 1; \
	fi

check-lane-reset-lane-fault: $(addprefix check-lane-reset-lane-fault-,$(LANE_RESET_LANE_FAULTS))

$(addprefix check-lane-reset-lane-fault-,$(LANE_RESET_LANE_FAULTS)): check-lane-reset-lane-fault-%:
	@work=$(LANE_RESET_DIR)/fault_$*; rm -rf $$work; mkdir -p $$work; \
	cp -r rtl $$work/rtl; \
	if ! patch -s -p1 -d $$work < tests/faults/$*.patch; then \
	  echo "lane reset fault $*: failed, tests/faults/$*.patch does not apply"; exit 1; \
	fi; \
	$(call lane_reset_run,$$work,$(patsubst rtl/%,$$work/rtl/%,$(RTL_FILES))); \
	if [ $$status_lane -eq 1 ] && grep -q "$(LANE_RESET_LANE_SAYS_$*)" $$work/report_lane.txt && \
	  grep -q "^LANE RESET CHECK FAIL: " $$work/report_lane.txt; then \
	  echo "lane reset fault $*: caught, $$(grep -m 1 "$(LANE_RESET_LANE_SAYS_$*)" $$work/report_lane.txt | sed 's/:$$//')"; \
	else \
	  tail -n 20 $$work/report_lane.txt; echo "lane reset fault $*: not caught, see $$work/report_lane.txt"; exit 1; \
	fi
