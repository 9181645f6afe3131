LEVEL ?= lcf_lane
FLOW_ROOT ?= build/flow
FLOW_DIR = $(FLOW_ROOT)/$(LEVEL)
LANE_DIR = $(FLOW_ROOT)/lcf_lane

include tools/tools.mk
include formal/formal.mk
include tb/unit/unit.mk
include mk/handoff.mk
include mk/lane_reset.mk

.PHONY: all synth sdc-check floorplan power place cts route eco finish gds check-floorplan abstract images final-image bump-sources flow check-layout clean-flow

all: flow

# KIT
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VTS = L R SL
cell_libs = $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
SS_LIBS = $(call cell_libs,SS)
FF_LIBS = $(call cell_libs,FF)
TT_LIBS = $(call cell_libs,TT)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RC_FILE = $(PLATFORM_DIR)/setRC.tcl

# Register files and trace banks have a typical view only, used at every corner
MACROS = fakeregfile_32x46 fakeregfile_128x64 fakeram7_256x256
MACRO_LIBS = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# DESIGN
# The partition is a hardened block of the top, which reads its abstract and timing views
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE = constraints/$(LEVEL).sdc
RESET_PORTS = core_rst_n ring_rst_n rx_rst_n
ifeq ($(LEVEL),fethiye_lcf)
RESET_PORTS = core_rst_n ring_rst_n $(foreach lane,0 1 2 3 4 5 6 7,rx_rst_n_$(lane))
BLOCK_LEFS = $(LANE_DIR)/lcf_lane.lef
BLOCK_GDS = $(LANE_DIR)/final.gds
BLOCK_SS_LIBS = $(LANE_DIR)/lcf_lane_ss.lib
BLOCK_FF_LIBS = $(LANE_DIR)/lcf_lane_ff.lib
BLOCK_TT_LIBS = $(LANE_DIR)/lcf_lane_tt.lib
BLACKBOXES = lcf_lane
BLOCK_VIEWS = $(BLOCK_LEFS) $(BLOCK_SS_LIBS) $(BLOCK_FF_LIBS) $(BLOCK_TT_LIBS) $(LANE_DIR)/final_reports/insertion.txt
endif

export DESIGN = $(LEVEL)
export FLOW_DIR THREADS RTL_FILES SDC_FILE RC_FILE TECH_LEF PLATFORM_DIR RESET_PORTS
export SYNTH_LIBS = $(SS_LIBS) $(MACRO_LIBS) $(BLOCK_SS_LIBS)
export SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)
export SYNTH_BLACKBOXES = $(BLACKBOXES)
export SYNTH_EFFORT
export SS_LIB_FILES = $(SS_LIBS) $(MACRO_LIBS) $(BLOCK_SS_LIBS)
export FF_LIB_FILES = $(FF_LIBS) $(MACRO_LIBS) $(BLOCK_FF_LIBS)
export TT_LIB_FILES = $(TT_LIBS) $(MACRO_LIBS) $(BLOCK_TT_LIBS)
export LEF_FILES = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)
export HOOK_DIR = $(LAYOUT_HOOKS)

# STAGES
# A stage runs again only when the content of its inputs changes: each keeps the hash of what it
# read in FLOW_DIR/STAGE.sum. $(call stage,NAME,INPUTS,COMMAND)
define stage
	@mkdir -p $(FLOW_DIR)
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(FLOW_DIR)/$(1).sum ] && [ "$$(cat $(FLOW_DIR)/$(1).sum)" = "$$sum" ]; then \
	  echo "$(LEVEL) $(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIR)/$(1).sum; \
	  start=$$(date +%s); \
	  if ! ( $(3) ) > $(FLOW_DIR)/$(1).log 2>&1; then \
	    tail -n 40 $(FLOW_DIR)/$(1).log; echo "$(LEVEL) $(1): failed, see $(FLOW_DIR)/$(1).log"; exit 1; \
	  fi; \
	  echo "$(LEVEL) $(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/$(1).time; \
	  echo $$sum > $(FLOW_DIR)/$(1).sum; \
	fi
endef

LEVEL_DIR = flow/$(LEVEL)

# The layout engine's hooks that a stage sources, by step
hooks = $(wildcard $(foreach step,$(1),$(HOOK_DIR)/$(step).tcl))

# Every layout stage of the top reads the partition's views, and its tree the partition's latency
COMMON = flow/common/setup.tcl $(LEVEL_DIR)/setup.tcl $(BLOCK_VIEWS)
POST_PLACE_COMMON = flow/common/corners.tcl

synth: $(if $(BLOCK_LEFS),abstract-lane)
	$(call stage,synth,$(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk $(BLOCK_SS_LIBS), \
	  $(SYNTHESIS) $(SYNTH_SCRIPT))
	$(call stage,cells,$(FLOW_DIR)/synth.v flow/common/cell_counts.tcl, \
	  $(TIMER) flow/common/cell_counts.tcl)

sdc-check: synth
	$(call stage,sdc_check,$(FLOW_DIR)/synth.v $(SDC_FILE) flow/common/sdc_check.tcl, \
	  SIGNOFF_MODE=func $(TIMER) flow/common/sdc_check.tcl && SIGNOFF_MODE=shift $(TIMER) flow/common/sdc_check.tcl)

floorplan: synth
	$(call stage,floorplan,$(FLOW_DIR)/synth.v $(SDC_FILE) $(COMMON) $(LEVEL_DIR)/floorplan.tcl flow/common/scan_swap.tcl $(call hooks,floorplan), \
	  $(LAYOUT) $(LEVEL_DIR)/floorplan.tcl)

power: floorplan
	$(call stage,power,$(FLOW_DIR)/floorplan.odb $(COMMON) $(LEVEL_DIR)/power.tcl $(call hooks,power), \
	  $(LAYOUT) $(LEVEL_DIR)/power.tcl)

place: power
	$(call stage,place,$(FLOW_DIR)/power.odb $(SDC_FILE) $(COMMON) flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl \
	  $(call hooks,place), \
	  $(LAYOUT) flow/common/place.tcl)

cts: place
	$(call stage,cts,$(FLOW_DIR)/place.odb $(SDC_FILE) $(COMMON) $(POST_PLACE_COMMON) flow/common/cts.tcl $(LEVEL_DIR)/clock.tcl \
	  flow/common/cts_repair.tcl flow/common/shift_hold.tcl $(call hooks,cts cts_macros), \
	  $(LAYOUT) flow/common/cts.tcl && $(LAYOUT) flow/common/cts_repair.tcl && $(LAYOUT) flow/common/shift_hold.tcl)

route: cts
	$(call stage,route,$(FLOW_DIR)/cts.odb $(SDC_FILE) $(COMMON) $(POST_PLACE_COMMON) flow/common/route.tcl flow/common/route_repair.tcl $(call hooks,global_route detailed_route), \
	  $(LAYOUT) flow/common/route.tcl)

# Repairs on extracted wires of the routed database, and the router again on the nets they touched
eco: route
	$(call stage,eco,$(FLOW_DIR)/route.odb $(SDC_FILE) $(COMMON) $(POST_PLACE_COMMON) flow/common/eco.tcl flow/common/route_repair.tcl $(LEVEL_DIR)/eco.tcl $(LEVEL_DIR)/clock.tcl $(call hooks,eco_hold detailed_route), \
	  $(LAYOUT) flow/common/eco.tcl)

# Final database, DEF and netlist, parasitics and the reports on them
finish: eco
	$(call stage,finish,$(FLOW_DIR)/eco.odb $(SDC_FILE) $(COMMON) $(POST_PLACE_COMMON) flow/common/finish.tcl, \
	  $(LAYOUT) flow/common/finish.tcl)

# Register files and trace banks have no layout, and their cells stay empty
GDS_FILES = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BLOCK_GDS)
gds: finish
	$(call stage,gds,$(FLOW_DIR)/final.def $(GDS_FILES) scripts/gds_merge.py, \
	  $(PYTHON_EXE) scripts/gds_merge.py --def $(FLOW_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(LEF_FILES) --gds $(GDS_FILES) --allow-empty 'fake.*' --out $(FLOW_DIR)/final.gds)

check-floorplan: place
	$(PYTHON_EXE) scripts/check_floorplan.py $(LEVEL) $(FLOW_DIR) $(CHECK_ARGS)

# The same check on the level's final DEF, as flat timing runs it, without remaking the layout
check-final-floorplan:
	$(PYTHON_EXE) scripts/check_floorplan.py $(LEVEL) $(FLOW_DIR) $(FLOW_DIR)/final.def

# The partition's abstract and one timing view per corner from the routed partition, each corner and
# mode in a session of its own, the shift mode's scan arcs joined to the functional view
abstract:
	$(MAKE) gds LEVEL=lcf_lane
	$(MAKE) abstract-views LEVEL=lcf_lane

abstract-lane:
	$(MAKE) abstract

abstract-views:
	$(call stage,abstract,$(FLOW_DIR)/final.odb $(SDC_FILE) $(COMMON) flow/common/abstract.tcl scripts/merge_views.py, \
	  for corner in ss tt ff; do \
	    CORNER=$$corner VIEW_MODE=shift $(LAYOUT) flow/common/abstract.tcl && \
	    CORNER=$$corner VIEW_MODE=func $(LAYOUT) flow/common/abstract.tcl && \
	    $(PYTHON_EXE) scripts/merge_views.py --func $(FLOW_DIR)/$(LEVEL)_$${corner}_func.lib \
	      --shift $(FLOW_DIR)/$(LEVEL)_$${corner}_shift.lib --out $(FLOW_DIR)/$(LEVEL)_$$corner.lib || exit 1; \
	  done)

images: place
	$(call stage,images,$(FLOW_DIR)/place.def flow/common/images.py, \
	  $(PYTHON_EXE) flow/common/images.py place)

flow: images check-floorplan gds

# The top's bump feed points for sign-off's IR drop, one for each rail every 40 um on its M9 straps
bump-sources: power
	$(PYTHON_EXE) scripts/bump_sources.py $(FLOW_DIR)/power.def signoff/$(LEVEL).bumps.toml

# Picture of the routed level from its merged GDS, for the documents
final-image: gds
	$(call stage,final_image,$(FLOW_DIR)/final.gds flow/common/final_image.py, \
	  $(PYTHON_EXE) flow/common/final_image.py)

# Routed level: no router violation after the last routing, no unrouted net, no supply pin without a
# net, and no negative slack in the final reports that signoff/pending doesn't list
check-layout: gds
	$(PYTHON_EXE) scripts/check_layout.py $(LEVEL) $(FLOW_DIR)

# SCAN AND GATE SIMULATION
# Gate netlist of a stage (place, or a later one), then every chain of the level shifted through.
# At the top the partitions' chains run through the top's pins too. SCAN_SIM_ARGS=--plant-fault
# ties one scan input low in a copy of the netlist, which must fail.
STAGE ?= place
SCAN_SIM_DIR = $(FLOW_DIR)/scan_sim

.PHONY: netlist scan-sim

# The final netlist is the one that the finish stage wrote beside the GDS, and is taken as it is
netlist:
ifeq ($(STAGE),final)
	@test -f $(FLOW_DIR)/final.v
else
	STAGE=$(STAGE) $(LAYOUT) flow/common/netlist.tcl
endif

scan-sim: netlist $(if $(BLOCK_LEFS),netlist-lane)
	$(PYTHON_EXE) scripts/scan_sim.py --top $(LEVEL) --netlist $(FLOW_DIR)/$(STAGE).v \
	  --chains $(FLOW_DIR)/scan_chains.txt --work $(SCAN_SIM_DIR) --simulator "$(SIMULATOR)" \
	  $(if $(BLOCK_LEFS),--block-netlist $(LANE_DIR)/$(STAGE).v --block-chains $(LANE_DIR)/scan_chains.txt) \
	  $(SCAN_SIM_ARGS)

# Four-state run of the netlist from an unknown start: no control output stays unknown after the
# resets. XPROP_ARGS=+plant_x leaves an input unknown, which must fail.
XPROP_DIR = $(FLOW_DIR)/xprop
XPROP_NETLISTS = $(FLOW_DIR)/$(STAGE).v $(if $(BLOCK_LEFS),$(LANE_DIR)/$(STAGE).v)

.PHONY: xprop

xprop: netlist $(if $(BLOCK_LEFS),netlist-lane)
	@mkdir -p $(XPROP_DIR)
	$(PYTHON_EXE) scripts/cell_models.py $(XPROP_DIR)/cells.v $(XPROP_NETLISTS)
	@if $(SIMULATOR) --top $(LEVEL)_xprop_tb $(XPROP_DIR)/cells.v $(sort $(wildcard models/*.sv)) $(XPROP_NETLISTS) \
	  tb/gate/$(LEVEL)_xprop_tb.sv $(XPROP_ARGS) > $(XPROP_DIR)/run.log 2>&1 && grep -q "XPROP PASS" $(XPROP_DIR)/run.log; then \
	  grep "XPROP" $(XPROP_DIR)/run.log; \
	else \
	  tail -n 12 $(XPROP_DIR)/run.log; echo "$(LEVEL) xprop: failed, see $(XPROP_DIR)/run.log"; exit 1; \
	fi

netlist-lane:
	$(MAKE) netlist LEVEL=lcf_lane

# Any script against the level's databases, for reports between runs: make layout-script SCRIPT=FILE
layout-script:
	$(LAYOUT) $(SCRIPT)

clean-flow:
	rm -rf $(FLOW_DIR)

# FLAT TIMING
# Both levels linked flat with each level's parasitics, one session for each corner and mode, and the
# floorplan check of each level. FLAT_STAGE=place takes the top from its placement with ideal clocks,
# LEVEL=lcf_lane the partition alone, and FLAT_FAULT=gray slows one Gray pointer bit, which must fail.
FLAT_DIR ?= $(FLOW_ROOT)/flat
FLAT_STAGE ?= final
FLAT_LEVEL = $(if $(filter command line,$(origin LEVEL)),$(LEVEL),fethiye_lcf)
FLAT_FLOORPLANS = $(FLAT_LEVEL):$(FLAT_STAGE) $(if $(filter fethiye_lcf,$(FLAT_LEVEL)),lcf_lane:final)
# The router's timer joins the top's and the partition's parasitics of a net that crosses the
# boundary. OpenROAD kept one part only: the release into u_lane_3 at placement gave 32 ps for its
# top buffer there, against 44 ps with the top's wire alone and 71 ps joined.
FLAT_TIMER ?= $(LAYOUT)

.PHONY: flat-timing

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@export FLAT_LEVEL=$(FLAT_LEVEL) FLAT_STAGE=$(FLAT_STAGE) FLAT_DIR=$(FLAT_DIR) FLOW_ROOT=$(FLOW_ROOT) \
	  FLAT_FAULT=$(FLAT_FAULT) SDC_FILE=constraints/$(FLAT_LEVEL).sdc; \
	name=$(FLAT_DIR)/$(FLAT_LEVEL)_$(FLAT_STAGE); \
	if [ $(FLAT_STAGE) != final ] && ! $(FLAT_TIMER) scripts/flat_netlist.tcl > $${name}_netlist.log 2>&1; then \
	  tail -n 20 $${name}_netlist.log; echo "flat timing: no netlist of $(FLAT_STAGE), see $${name}_netlist.log"; exit 1; \
	fi; \
	status=0; \
	for corner in ss ff; do \
	  for mode in func shift; do \
	    session=$${name}_$${corner}_$$mode; \
	    rm -f $$session.txt; \
	    if ! CORNER=$$corner SIGNOFF_MODE=$$mode $(FLAT_TIMER) scripts/flat_timing.tcl > $$session.log 2>&1; then \
	      status=1; \
	    fi; \
	    if grep -q "^FLAT TIMING" $$session.txt 2>/dev/null; then \
	      echo "$$corner $$mode: $$(grep "^FLAT TIMING" $$session.txt), $$(grep "failed, .* skipped" $$session.txt)"; \
	    else \
	      tail -n 20 $$session.log; echo "$$corner $$mode: no verdict, see $$session.log"; status=1; \
	    fi; \
	  done; \
	done; \
	for item in $(FLAT_FLOORPLANS); do \
	  level=$${item%:*}; stage=$${item#*:}; \
	  if ! $(PYTHON_EXE) scripts/check_floorplan.py $$level $(FLOW_ROOT)/$$level $(FLOW_ROOT)/$$level/$$stage.def \
	    > $(FLAT_DIR)/floorplan_$${level}_$$stage.txt 2>&1; then \
	    status=1; \
	  fi; \
	  echo "floorplan $$level $$stage: $$(tail -n 1 $(FLAT_DIR)/floorplan_$${level}_$$stage.txt)"; \
	done; \
	exit $$status

CHECK_DIR = build/check

# SIGN-OFF
# Each level built to GDS, the sign-off command on it, then flat timing, the scan shift and four-state
# simulations of its final netlist, and the own target checks.
# With no LEVEL the partition goes first, since the top's layout reads its views and the top's levels
# check reads the partition's run; the partition's sign-off runs while the top is laid out.
# The target fails unless every level ends in SIGNOFF PASS and its flat timing, scan shift and
# four-state runs pass.
# SIGNOFF_ARGS=--record writes runs/signoff.csv.
# SIGNOFF_THREADS sets the sign-off command's jobs alone; the layout keeps THREADS
SIGNOFF_THREADS ?= $(THREADS)

.PHONY: signoff signoff-level

signoff:
	@mkdir -p $(CHECK_DIR); \
	rm -f $(CHECK_DIR)/*_signoff.status; \
	if [ "$(origin LEVEL)" = "command line" ]; then \
	  $(MAKE) flow LEVEL=$(LEVEL) || exit 1; \
	  $(MAKE) signoff-level LEVEL=$(LEVEL); \
	  exit $$?; \
	fi; \
	$(MAKE) flow LEVEL=lcf_lane || exit 1; \
	$(MAKE) abstract || exit 1; \
	$(MAKE) signoff-level LEVEL=lcf_lane > $(CHECK_DIR)/lcf_lane_signoff.log 2>&1 & \
	lane=$$!; \
	$(MAKE) flow LEVEL=fethiye_lcf; \
	top_flow=$$?; \
	wait $$lane; \
	lane_status=$$?; \
	cat $(CHECK_DIR)/lcf_lane_signoff.log; \
	if [ $$top_flow -ne 0 ]; then \
	  echo "fethiye_lcf: the layout failed"; exit 1; \
	fi; \
	$(MAKE) signoff-level LEVEL=fethiye_lcf; \
	top_status=$$?; \
	[ $$lane_status -eq 0 ] && [ $$top_status -eq 0 ]

# One level's sign-off, flat timing, and the scan shift and four-state runs of the netlist that the
# GDS was written from, on a level already laid out. The two simulations run beside the sign-off
# command, since the top's scan shift takes about 20 minutes on one core.
signoff-level:
	@mkdir -p $(CHECK_DIR); \
	status=0; \
	rm -f $(CHECK_DIR)/$(LEVEL)_scan-sim.* $(CHECK_DIR)/$(LEVEL)_xprop.*; \
	for check in scan-sim xprop; do \
	  $(MAKE) $$check LEVEL=$(LEVEL) STAGE=final > $(CHECK_DIR)/$(LEVEL)_$$check.txt 2>&1; \
	  echo $$? > $(CHECK_DIR)/$(LEVEL)_$$check.status; \
	done & \
	simulations=$$!; \
	signoff run -j $(SIGNOFF_THREADS) signoff/$(LEVEL).toml --out $(CHECK_DIR)/$(LEVEL)_signoff $(SIGNOFF_ARGS) \
	  > $(CHECK_DIR)/$(LEVEL)_signoff.txt 2>&1; \
	cat $(CHECK_DIR)/$(LEVEL)_signoff.txt; \
	if ! grep -q "^SIGNOFF PASS" $(CHECK_DIR)/$(LEVEL)_signoff.txt; then \
	  echo "$(LEVEL): not signed off"; status=1; \
	fi; \
	$(MAKE) flat-timing LEVEL=$(LEVEL) || status=1; \
	wait $$simulations; \
	for check in scan-sim xprop; do \
	  if [ "$$(cat $(CHECK_DIR)/$(LEVEL)_$$check.status 2>/dev/null)" = 0 ]; then \
	    grep -E "^(chain |SCAN |XPROP )" $(CHECK_DIR)/$(LEVEL)_$$check.txt; \
	  else \
	    tail -n 12 $(CHECK_DIR)/$(LEVEL)_$$check.txt; echo "$(LEVEL) $$check: failed"; status=1; \
	  fi; \
	done; \
	echo $$status > $(CHECK_DIR)/$(LEVEL)_signoff.status; \
	exit $$status

# CONTINUOUS INTEGRATION
# Each sign-off call gets a folder of its own, because a run empties its folder first
SIGNOFF = signoff run -j $(THREADS)

.PHONY: check check-bench check-own check-flow check-lane-after check-top

# The sign-off benches, the project's own checks and the flow share no files, so the three run side
# by side; the own checks are single-threaded and fill the cores that the other two leave
check:
	$(MAKE) -j 3 check-bench check-own check-flow

check-bench:
	$(SIGNOFF) signoff/lcf_lane.toml --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/lcf_lane_bench
	$(SIGNOFF) signoff/fethiye_lcf.toml --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/fethiye_lcf_bench

check-own:
	$(MAKE) formal unit check-lane-reset check-lane-reset-fault check-lane-reset-lane-fault

# The partition through detailed routing and GDS, checked; then, side by side, the partition's
# equivalence, the lane reset check of its final database with its planted fault and its early check, and the top through detailed routing and GDS, checked, proven equal
# to its RTL and given its early check. Either side failing fails the target.
check-flow:
	$(MAKE) flow check-layout LEVEL=lcf_lane
	$(MAKE) abstract
	$(MAKE) -j 2 check-lane-after check-top

check-lane-after:
	$(MAKE) equivalence LEVEL=lcf_lane
	$(MAKE) check-lane-reset-layout check-lane-reset-layout-fault check-lane-reset-layout-lane-fault
	$(SIGNOFF) signoff/lcf_lane.toml --early $(FLOW_ROOT)/lcf_lane/place.def --out $(CHECK_DIR)/lcf_lane_early

check-top:
	$(MAKE) flow check-layout LEVEL=fethiye_lcf
	$(MAKE) equivalence LEVEL=fethiye_lcf
	$(SIGNOFF) signoff/fethiye_lcf.toml --early $(FLOW_ROOT)/fethiye_lcf/place.def --out $(CHECK_DIR)/fethiye_lcf_early
