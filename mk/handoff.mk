# HAND-OFF
# Each level's views from its final database, read back in the timer, with the flat clock and Gray-bus
# reports beside them. The partition's views come first, since the top's timing views are built on them.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_LEVEL_DIR = $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

# $(call handoff_run,NAME,COMMAND): one session, its output in the log folder
define handoff_run
if ! ( $(2) ) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
  tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; \
fi
endef

.PHONY: handoff handoff-views handoff-read handoff-timing handoff-manifest handoff-excerpts

handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-views LEVEL=lcf_lane && \
	$(MAKE) --no-print-directory handoff-views LEVEL=fethiye_lcf && \
	$(MAKE) --no-print-directory handoff-read LEVEL=lcf_lane && \
	$(MAKE) --no-print-directory handoff-read LEVEL=fethiye_lcf && \
	$(MAKE) --no-print-directory handoff-timing && \
	$(MAKE) --no-print-directory handoff-manifest && \
	echo "handoff: $$(( $$(date +%s) - start )) s, $(HANDOFF_DIR)/manifest.txt"

# VIEWS OF ONE LEVEL
# The netlists, the top's abstract and the constraints in one session, then each timing view in a
# session of its own: with several corners loaded, the fast view took the slow corner's delays.
handoff-views:
	@for file in final.odb final.gds final.spef $(if $(filter lcf_lane,$(LEVEL)),lcf_lane.lef); do \
	  if [ ! -f $(FLOW_DIR)/$$file ]; then echo "handoff $(LEVEL): no $(FLOW_DIR)/$$file"; exit 1; fi; \
	done
	@if [ $(LEVEL) = lcf_lane ] && [ ! $(FLOW_DIR)/lcf_lane.lef -nt $(FLOW_DIR)/final.odb ]; then \
	  echo "handoff lcf_lane: the abstract is older than the final database, run make abstract"; exit 1; \
	fi
	@rm -rf $(HANDOFF_LEVEL_DIR); mkdir -p $(HANDOFF_LEVEL_DIR) $(HANDOFF_LOGS)
	@start=$$(date +%s); \
	$(call handoff_run,$(LEVEL)_write,HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) scripts/handoff_write.tcl); \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    $(call handoff_run,$(LEVEL)_view_$${corner}_$$mode,HANDOFF_DIR=$(HANDOFF_DIR) CORNER=$$corner HANDOFF_MODE=$$mode \
	      $(LAYOUT) scripts/handoff_views.tcl); \
	  done; \
	done; \
	cp $(FLOW_DIR)/final.gds $(HANDOFF_LEVEL_DIR)/$(LEVEL).gds; \
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(FLOW_DIR)/final.spef $(HANDOFF_LEVEL_DIR)/$(LEVEL)_$$corner.spef; \
	done; \
	if [ $(LEVEL) = lcf_lane ]; then cp $(FLOW_DIR)/lcf_lane.lef $(HANDOFF_LEVEL_DIR)/lcf_lane.lef; fi; \
	echo "handoff $(LEVEL) views: $$(( $$(date +%s) - start )) s"

# READ BACK
# Each view in a fresh timer session: every corner and mode timed from the netlist, parasitics and
# constraints, with the partition by its abstract and timing view at the top; then the netlist with
# physical cells linked, the level's own abstract and timing views against its ports, and the GDS.
handoff-read:
	@mkdir -p $(HANDOFF_DIR)/read_back $(HANDOFF_LOGS)
	@start=$$(date +%s); \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    $(call handoff_run,$(LEVEL)_read_$${corner}_$$mode,HANDOFF_DIR=$(HANDOFF_DIR) CORNER=$$corner HANDOFF_MODE=$$mode \
	      HANDOFF_CHECK=timing $(TIMER) scripts/handoff_read.tcl); \
	  done; \
	done; \
	$(call handoff_run,$(LEVEL)_read_physical,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK=physical $(TIMER) scripts/handoff_read.tcl); \
	$(call handoff_run,$(LEVEL)_read_views,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK=views $(TIMER) scripts/handoff_read.tcl); \
	$(call handoff_run,$(LEVEL)_read_gds,$(PYTHON_EXE) scripts/handoff_gds.py $(LEVEL) $(HANDOFF_LEVEL_DIR) \
	  $(HANDOFF_DIR)/read_back/$(LEVEL)_gds.txt); \
	grep -h "^READ BACK" $(HANDOFF_DIR)/read_back/$(LEVEL)_*.txt; \
	echo "handoff $(LEVEL) read back: $$(( $$(date +%s) - start )) s"; \
	! grep -q "^READ BACK FAIL" $(HANDOFF_DIR)/read_back/$(LEVEL)_*.txt

# CLOCK AND GRAY-BUS REPORTS
# Flat timing of the top with both levels at the slow and fast corner in both modes, and of the
# partition alone. A report with a failed item is handed over as it is; one without a verdict fails.
HANDOFF_TIMING_DIR = $(HANDOFF_DIR)/timing
HANDOFF_TIMING_REPORTS = $(foreach level,fethiye_lcf lcf_lane,$(foreach corner,ss ff,$(foreach mode,$(HANDOFF_MODES), \
  $(HANDOFF_TIMING_DIR)/$(level)_final_$(corner)_$(mode).txt)))

handoff-timing:
	@rm -rf $(HANDOFF_TIMING_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory flat-timing LEVEL=fethiye_lcf FLAT_DIR=$(HANDOFF_TIMING_DIR) FLAT_STAGE=final FLAT_FAULT=; \
	$(MAKE) --no-print-directory flat-timing LEVEL=lcf_lane FLAT_DIR=$(HANDOFF_TIMING_DIR) FLAT_STAGE=final FLAT_FAULT=; \
	for report in $(HANDOFF_TIMING_REPORTS); do \
	  if ! grep -q "^FLAT TIMING" $$report 2>/dev/null; then echo "handoff timing: no verdict in $$report"; exit 1; fi; \
	done; \
	failed=$$(grep -l "^FLAT TIMING FAIL" $(HANDOFF_TIMING_REPORTS) | wc -l); \
	echo "handoff timing: $$failed of $(words $(HANDOFF_TIMING_REPORTS)) reports with a failed item, $$(( $$(date +%s) - start )) s"

# MANIFEST
handoff-manifest:
	@cd $(HANDOFF_DIR) && { \
	  echo "# Hand-off views of $(abspath $(FLOW_ROOT)), written by make handoff at commit $$(git -C $(CURDIR) describe --always --dirty)"; \
	  echo "# The kit has one set of extraction rules, so the SPEF of every corner holds the same parasitics."; \
	  echo "# bytes sha256 file"; \
	  find lcf_lane fethiye_lcf timing read_back -type f | LC_ALL=C sort | while read file; do \
	    echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) $$file"; \
	  done; \
	} > manifest.txt.part && mv manifest.txt.part manifest.txt

# Short excerpts of the reports for runs/reports, each headed by HANDOFF_BUILD, the layout they came from
handoff-excerpts:
	@if [ -z "$(HANDOFF_BUILD)" ]; then echo "handoff excerpts: name the layout with HANDOFF_BUILD"; exit 1; fi
	$(PYTHON_EXE) scripts/handoff_excerpts.py --handoff $(HANDOFF_DIR) --build "$(HANDOFF_BUILD)" --out runs/reports
