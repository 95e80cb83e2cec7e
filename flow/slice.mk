# Partition peu_slice through OpenROAD-flow-scripts, one stage at a time
#
# flow/common/stage.py runs a stage again only when the content of its inputs
# changed: each stamp under build/flow/peu_slice/stamps holds a hash of the
# stage's command, its input files and the stamps of the stages before it.

SIGNOFF ?= signoff
SLICE_WORK ?= build/flow/peu_slice
SLICE_CORES ?= 8
SLICE_STAMPS := $(SLICE_WORK)/stamps
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/peu_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/peu_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/peu_slice/base
SLICE_PLATFORM = $(FLOW_HOME)/platforms/asap7
# the block that the top and the hand-off take: the routed slice after its ECO round (flow/eco.mk)
SLICE_HANDOFF := $(SLICE_WORK)/results/asap7/peu_slice/eco

# Yosys maps flops to DFFHQx4, which has no scan twin, unless it is barred.
# The platform sets this list, so it goes on the command line. SDF* is left
# out of it, so that repair can size the scan flops.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/slice/config.mk) \
  WORK_HOME=$(abspath $(SLICE_WORK)) \
  NUM_CORES=$(SLICE_CORES) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)'
SLICE_STAGE = python3 flow/common/stage.py

# Stage inputs. The stage's command is hashed too, so this file is left
# out, and the settings from the clock tree on (backend.mk) reach only the
# stages that use them.
SLICE_RTL = designs/peu_slice.json $(shell python3 flow/common/design_files.py designs/peu_slice.json 2>/dev/null)
SLICE_SETTINGS = flow/slice/config.mk flow/common/stage.py
SLICE_BACKEND = $(SLICE_SETTINGS) flow/slice/backend.mk
SLICE_SYNTH_INPUTS = $(SLICE_SETTINGS) $(SLICE_RTL) constraints/peu_slice.sdc flow/common/design_files.py
SLICE_FLOORPLAN_INPUTS = $(SLICE_SETTINGS) flow/slice/pins.tcl flow/slice/macros.tcl flow/slice/pdn.tcl \
  flow/common/scan_swap.tcl
SLICE_PLACE_INPUTS = $(SLICE_SETTINGS) flow/common/scan_stitch.tcl flow/common/connect_supply.tcl
SLICE_CTS_INPUTS = $(SLICE_BACKEND) flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/connect_supply.tcl \
  constraints/peu_slice.sdc
SLICE_ROUTE_INPUTS = $(SLICE_BACKEND)
SLICE_FINAL_INPUTS = $(SLICE_BACKEND)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views-top \
  slice-timing slice-congestion slice-picture slice-outline slice-views slice-early slice-targets slice-targets-final slice-clean

slice-synth:
	@mkdir -p $(SLICE_WORK)
	$(SLICE_STAGE) --stamp $(SLICE_STAMPS)/synth --inputs $(SLICE_SYNTH_INPUTS) \
	  --outputs $(SLICE_RESULTS)/1_synth.odb $(SLICE_RESULTS)/1_synth.sdc -- \
	  bash -c "$(SLICE_ORFS) clean_synth && $(SLICE_ORFS) synth"

slice-floorplan: slice-synth
	$(SLICE_STAGE) --stamp $(SLICE_STAMPS)/floorplan --after $(SLICE_STAMPS)/synth \
	  --inputs $(SLICE_FLOORPLAN_INPUTS) --outputs $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/2_floorplan.sdc -- \
	  bash -c "$(SLICE_ORFS) clean_floorplan && $(SLICE_ORFS) do-floorplan"

slice-place: slice-floorplan
	$(SLICE_STAGE) --stamp $(SLICE_STAMPS)/place --after $(SLICE_STAMPS)/floorplan \
	  --inputs $(SLICE_PLACE_INPUTS) --outputs $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.sdc $(SLICE_RESULTS)/scan_chains.json -- \
	  bash -c "$(SLICE_ORFS) clean_place && $(SLICE_ORFS) do-place"

slice-cts: slice-place
	$(SLICE_STAGE) --stamp $(SLICE_STAMPS)/cts --after $(SLICE_STAMPS)/place \
	  --inputs $(SLICE_CTS_INPUTS) --outputs $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc -- \
	  bash -c "$(SLICE_ORFS) clean_cts && $(SLICE_ORFS) do-cts"

slice-route: slice-cts
	$(SLICE_STAGE) --stamp $(SLICE_STAMPS)/route --after $(SLICE_STAMPS)/cts \
	  --inputs $(SLICE_ROUTE_INPUTS) --outputs $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc -- \
	  bash -c "$(SLICE_ORFS) clean_route && $(SLICE_ORFS) do-route"

# fill is placed with the route; here the final database, its parasitics and the GDS
slice-final: slice-route
	$(SLICE_STAGE) --stamp $(SLICE_STAMPS)/final --after $(SLICE_STAMPS)/route \
	  --inputs $(SLICE_FINAL_INPUTS) \
	  --outputs $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_final.gds -- \
	  bash -c "$(SLICE_ORFS) clean_finish && $(SLICE_ORFS) do-finish && $(SLICE_ORFS) do-gds"

# Views for the top, from the slice after its ECO round: the abstract and
# one Liberty view a corner, each corner in a session of its own
SLICE_TOP_VIEWS = $(SLICE_HANDOFF)/peu_slice.lef $(SLICE_HANDOFF)/peu_slice_slow.lib \
  $(SLICE_HANDOFF)/peu_slice_fast.lib $(SLICE_HANDOFF)/peu_slice_typical.lib
SLICE_VIEW_RUN = $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
  VIEW_SDC=$(abspath constraints/peu_slice.sdc)

slice-views-top: slice-eco
	$(SLICE_STAGE) --stamp $(SLICE_STAMPS)/views --after $(SLICE_STAMPS)/eco \
	  --inputs $(SLICE_BACKEND) flow/common/write_views.tcl constraints/peu_slice.sdc \
	  --outputs $(SLICE_TOP_VIEWS) $(SLICE_HANDOFF)/scan_chains.json -- \
	  bash -c "rm -f $(SLICE_TOP_VIEWS) \
	    && $(SLICE_VIEW_RUN) FLOW_VARIANT=eco CORNERS=slow VIEW_LEF=1 RUN_LOG_NAME_STEM=7_views_slow \
	    && $(SLICE_VIEW_RUN) FLOW_VARIANT=eco CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast \
	    && $(SLICE_VIEW_RUN) FLOW_VARIANT=eco CORNERS=typical RUN_LOG_NAME_STEM=7_views_typical \
	      TYPICAL_LIB_FILES='\$$(TC_NLDM_LIB_FILES) \$$(ADDITIONAL_LIBS)'"

# Hand-off constraints, one file a mode, with the port budgets resolved on
# the routed tree, each read back and timed against the project's own
SDC_MODES = func bist shift tap
SLICE_MODE_SDCS = $(foreach mode,$(SDC_MODES),$(SLICE_HANDOFF)/peu_slice_$(mode).sdc)
SLICE_SDC_RUN = $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/write_mode_sdc.tcl) \
  VIEW_SDC=$(abspath constraints/peu_slice.sdc) FLOW_VARIANT=eco CORNERS='slow fast'

slice-sdc: slice-eco
	$(SLICE_STAGE) --stamp $(SLICE_STAMPS)/sdc --after $(SLICE_STAMPS)/eco \
	  --inputs $(SLICE_BACKEND) flow/common/write_mode_sdc.tcl constraints/peu_slice.sdc \
	  --outputs $(SLICE_MODE_SDCS) -- \
	  bash -c "rm -f $(SLICE_MODE_SDCS) $(foreach mode,$(SDC_MODES), \
	    && $(SLICE_SDC_RUN) SDC_MODE=$(mode) RUN_LOG_NAME_STEM=8_sdc_$(mode) \
	    && $(SLICE_SDC_RUN) SDC_MODE=$(mode) SDC_CHECK=1 RUN_LOG_NAME_STEM=8_sdc_$(mode)_check)"

# timing of the placed database at both corners, worst paths in full
slice-timing: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/report_timing.tcl) REPORT_STAGE=3_place \
	  RUN_LOG_NAME_STEM=3_timing

slice-congestion: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/congestion.tcl) REPORT_STAGE=3_place \
	  RUN_LOG_NAME_STEM=3_congestion

slice-picture: slice-place
	LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb LAYOUT_IMAGE=runs/peu_slice/placement.png \
	  openroad -python -no_splash -exit flow/common/layout_image.py

# DIE_AREA and CORE_AREA for 52% utilization, from the placed slice
slice-outline: slice-place
	OUTLINE_DB=$(SLICE_RESULTS)/3_place.odb openroad -python -no_splash -exit flow/slice/outline.py

# run-time copies of the memories' Liberty without clock-pin energy, for power
slice-views: build/views/fakeram_256x64_power.lib build/views/fakeram7_256x32_power.lib

build/views/%_power.lib: $(SLICE_PLATFORM)/lib/NLDM/%.lib flow/common/sram_power_view.py
	@mkdir -p $(dir $@)
	python3 flow/common/sram_power_view.py $< $@

slice-early: slice-place slice-views
	$(SIGNOFF) run signoff/peu_slice.toml --early $(SLICE_RESULTS)/3_place.odb

slice-targets: slice-place
	python3 scripts/check_targets.py --level slice --design $(SLICE_RESULTS)/3_place.odb \
	  --config flow/slice/config.mk --limits signoff/peu_slice.limits.toml \
	  --chains $(SLICE_RESULTS)/scan_chains.json

# the same on the routed slice as handed off, with its signal routing layers
slice-targets-final: slice-eco
	python3 scripts/check_targets.py --level slice --design $(SLICE_HANDOFF)/6_final.odb \
	  --placement $(SLICE_RESULTS)/3_place.odb --config flow/slice/config.mk \
	  --limits signoff/peu_slice.limits.toml --chains $(SLICE_RESULTS)/scan_chains.json

# the target check must catch a deliberately bad slice
.PHONY: test-check-targets slice-ci
test-check-targets:
	python3 tests/test_check_targets.py

# what CI holds the slice to at every landing
slice-ci: slice-early slice-targets test-check-targets

slice-clean:
	rm -rf $(SLICE_WORK)
