# EQUIVALENCE
# The level's last netlist against its RTL in functional use, with the macros, and the partitions at
# the top, compared at their pins. EQ_NETLIST names another netlist of the level. EQ_FAULT=1 turns one
# gate of the copy into its complement, which must fail.
EQUIVALENCE = eqcheck
EQ_NETLIST ?= $(FLOW_DIR)/final.v
EQ_DIR = $(FLOW_DIR)/equivalence/$(if $(EQ_FAULT),fault,run)
EQ_WALL ?= 1200
EQ_REMOVED_PORTS = scan_out
EQ_CLOCKS = core_clk ring_clk scan_clk rx_lane_clk
ifeq ($(LEVEL),fethiye_lcf)
EQ_CLOCKS = core_clk ring_clk scan_clk $(foreach lane,0 1 2 3 4 5 6 7,rx_lane_clk_$(lane))
endif

.PHONY: equivalence

# The checker runs in the real folder with its inputs one folder below, and its exit code alone
# decides: 0 is equivalent, 2 (no answer) fails like 1 (a difference).
equivalence:
	@mkdir -p $(EQ_DIR)
	@work=$$(realpath -e $(EQ_DIR)); \
	rm -rf $$work/inputs $$work/job.yaml $$work/report.json $$work/check.log $$work/*.txt $$work/*.log; \
	mkdir -p $$work/inputs; \
	if [ ! -d $(FLOW_DIR)/synth_stages ]; then \
	  echo "$(LEVEL) equivalence: failed, no synthesis stages in $(FLOW_DIR)/synth_stages"; exit 1; \
	fi; \
	cp -r $(FLOW_DIR)/synth_stages $$work/inputs/stages; \
	if ! $(SYNTHESIS) ref --top $(LEVEL) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) \
	  --threads $(THREADS) --findings $$work/findings.txt -o $$work/inputs/reference.v $(RTL_FILES) > $$work/reference.log 2>&1; then \
	  tail -n 20 $$work/reference.log; echo "$(LEVEL) equivalence: failed, no reference"; exit 1; \
	fi; \
	if ! tclsh tools/equivalence.tcl -top $(LEVEL) -netlist $(EQ_NETLIST) -work $$work -clocks "$(EQ_CLOCKS)" \
	  -libraries "$(SYNTH_LIBS)" -remove "$(EQ_REMOVED_PORTS)" -threads $(THREADS) -wall $(EQ_WALL) \
	  -fault $(if $(EQ_FAULT),1,0) > $$work/setup.log 2>&1; then \
	  cat $$work/setup.log; echo "$(LEVEL) equivalence: failed, no netlist copy or job"; exit 1; \
	fi; \
	cat $$work/setup.log; \
	start=$$(date +%s); \
	( cd $$work && timeout $$(( $(EQ_WALL) + 300 )) $(EQUIVALENCE) --config job.yaml ) > $$work/run.log 2>&1; \
	status=$$?; \
	grep "Verdict:" $$work/run.log | sed 's/^.*Verdict:/Verdict:/'; \
	echo "$(LEVEL) equivalence of $(EQ_NETLIST): exit $$status after $$(( $$(date +%s) - start )) s, see $$work/run.log" \
	  | tee $$work/result.txt; \
	[ $$status -eq 0 ]

# Included ahead of the flow's own targets, so the default goal is left to them
ifeq ($(.DEFAULT_GOAL),equivalence)
.DEFAULT_GOAL :=
endif
