# Top level peu through OpenROAD-flow-scripts, one stage at a time
#
# flow/common/stage.py runs a stage again only when the content of its inputs
# changed. The slice enters as a hardened block: its abstract, its Liberty
# view of each corner and its scan chain file come from TOP_SLICE_VIEWS.

SIGNOFF ?= signoff
TOP_WORK ?= build/flow/peu
TOP_CORES ?= 8
TOP_DESIGN ?= design.json
TOP_SLICE_VIEWS ?= build/flow/peu_slice/results/asap7/peu_slice/eco
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/results/asap7/peu/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/peu/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/peu/base
# The top that is handed off and signed off: the fifth ECO round's result
# (make top-eco5, flow/eco.mk)
TOP_HANDOFF_VARIANT := eco5
TOP_HANDOFF := $(TOP_WORK)/results/asap7/peu/$(TOP_HANDOFF_VARIANT)

# Yosys maps flops to DFFHQx4, which has no scan twin, unless it is barred.
# The platform sets this list, so it goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) \
  WORK_HOME=$(abspath $(TOP_WORK)) \
  NUM_CORES=$(TOP_CORES) \
  TOP_DESIGN=$(abspath $(TOP_DESIGN)) \
  TOP_SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_STAGE = python3 flow/common/stage.py

# Stage inputs. The stage's command is hashed too, so this file is left
# out. Every stage reads the slice's views, and a new timing view can leave
# the synthesised database unchanged. The settings from the clock tree on
# (backend.mk) count for every stage too, since the placement's repair also
# reads CAP_MARGIN and SLEW_MARGIN.
TOP_RTL = $(TOP_DESIGN) $(shell python3 flow/common/design_files.py $(TOP_DESIGN) 2>/dev/null)
TOP_SLICE_FILES = $(TOP_SLICE_VIEWS)/peu_slice.lef $(TOP_SLICE_VIEWS)/peu_slice_slow.lib \
  $(TOP_SLICE_VIEWS)/peu_slice_fast.lib
TOP_SETTINGS = flow/top/config.mk flow/top/backend.mk flow/common/stage.py $(TOP_SLICE_FILES)
TOP_SYNTH_INPUTS = $(TOP_SETTINGS) $(TOP_RTL) constraints/peu.sdc \
  constraints/peu_scan.sdc flow/common/design_files.py
TOP_FLOORPLAN_INPUTS = $(TOP_SETTINGS) flow/top/slices.tcl flow/top/keepout.tcl flow/top/pdn.tcl \
  flow/top/pins.tcl flow/top/fastroute.tcl flow/common/scan_swap.tcl
TOP_PLACE_INPUTS = $(TOP_SETTINGS) flow/top/regions.tcl flow/top/regions_release.tcl flow/top/scan_stitch.tcl flow/top/place_repair.tcl \
  flow/common/connect_supply.tcl $(TOP_SLICE_VIEWS)/scan_chains.json
TOP_BACKEND = $(TOP_SETTINGS)

# Settings of the clock tree stage and the route stage alone, given on their
# command lines (which the stamps hash) so that the stages before the tree
# keep theirs; they override backend.mk. Top-19's routed wires took up to
# 16 ps of hold from what global route estimated (+8.0 ps there, -8.2 ps
# after extraction) and lifted 19 slews past the 320 ps limit at SS (381 ps
# at most), so both repairs aim further clear; the slices' pins get 45 ps of
# hold margin more (see clock_balance.tcl). Timing repair clones no gate:
# in top-19 it cloned five clock gates without their clock, and in a first
# trial of this setting's run a trunk buffer with the end latches moved off
# their delay chain. The stream output's two gates take their enables from
# m_axis_tready (see clock_trunk.tcl); ICGx8DC's enable setup of 85 ps at SS
# (ICGx5: 46 ps) lost that trial what the shorter clock path gained.
TOP_CLOSURE = HOLD_SLACK_MARGIN=20 SLEW_MARGIN=25 SKIP_GATE_CLONING=1 TOP_CLOCK_DELAY_FALL_PS=30 \
  TOP_DIRECT_GATES='u_stream_output.u_register/u_main_gate.u_icg u_stream_output.u_register/u_skid_gate.u_icg \
    u_stream_input.u_register/u_skid_gate.u_icg' \
  TOP_DIRECT_GATE_CELL=ICGx5_ASAP7_75t_L TOP_DIRECT_GATE_SINKS=16 \
  TOP_LATE_GATES='u_stream_output.u_register/u_main_gate.u_icg u_stream_output.u_register/u_skid_gate.u_icg' \
  TOP_LATE_GATE_PS=30 TOP_SLICE_HOLD_UNCERTAINTY_PS=53
TOP_CTS_INPUTS = $(TOP_BACKEND) flow/top/clock_trunk.tcl flow/top/clock_balance.tcl constraints/peu.sdc \
  constraints/peu_scan.sdc
TOP_ROUTE_INPUTS = $(TOP_BACKEND) flow/top/fastroute.tcl flow/top/route_layers.tcl flow/top/route_adjust.tcl
TOP_FINAL_INPUTS = $(TOP_BACKEND) flow/top/final_rc.tcl $(TOP_SLICE_VIEWS)/6_final.gds

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-views top-grt top-timing top-early top-picture top-targets top-targets-final \
  top-bumps top-clean

# The slice's own build makes its views first, unless another folder of views is named.
top-synth: $(if $(filter $(SLICE_HANDOFF),$(TOP_SLICE_VIEWS)),slice-views-top)
	@mkdir -p $(TOP_WORK)
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/synth --inputs $(TOP_SYNTH_INPUTS) \
	  --outputs $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc -- \
	  bash -c "$(TOP_ORFS) clean_synth && $(TOP_ORFS) synth"

top-floorplan: top-synth
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/floorplan --after $(TOP_STAMPS)/synth \
	  --inputs $(TOP_FLOORPLAN_INPUTS) --outputs $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc -- \
	  bash -c "$(TOP_ORFS) clean_floorplan && $(TOP_ORFS) do-floorplan"

top-place: top-floorplan
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/place --after $(TOP_STAMPS)/floorplan \
	  --inputs $(TOP_PLACE_INPUTS) --outputs $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_RESULTS)/scan_chains.json -- \
	  bash -c "$(TOP_ORFS) clean_place && $(TOP_ORFS) do-place"

top-cts: top-place
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/cts --after $(TOP_STAMPS)/place \
	  --inputs $(TOP_CTS_INPUTS) --outputs $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc -- \
	  bash -c "$(TOP_ORFS) clean_cts && $(TOP_ORFS) do-cts $(TOP_CLOSURE)"

# The route stage's own global routing capacity comes in on its command
# line, so that the stages before it keep their settings. Global routing
# must end without overflow before the detailed router starts.
top-route: top-cts
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/route --after $(TOP_STAMPS)/cts \
	  --inputs $(TOP_ROUTE_INPUTS) --outputs $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc -- \
	  bash -c "$(TOP_ORFS) clean_route && $(TOP_ORFS) do-route $(TOP_CLOSURE) PRE_GLOBAL_ROUTE_TCL=$(abspath flow/top/route_adjust.tcl) \
	    GLOBAL_ROUTE_ARGS='-congestion_iterations 30 -congestion_report_iter_step 5 -verbose'"

# the final database, its parasitics and the GDS with the slices' layout merged in
top-final: top-route
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/final --after $(TOP_STAMPS)/route \
	  --inputs $(TOP_FINAL_INPUTS) \
	  --outputs $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.gds -- \
	  bash -c "$(TOP_ORFS) clean_finish && $(TOP_ORFS) do-finish && $(TOP_ORFS) do-gds"

# Hand-off timing views and abstract of the top, one corner a session, from
# the view mode of its constraints (no driving cells), of the handed-off
# variant, with the round's views of every flavour (TOP2_ECO_VT)
TOP_VIEWS = $(TOP_HANDOFF)/peu.lef $(TOP_HANDOFF)/peu_slow.lib $(TOP_HANDOFF)/peu_fast.lib \
  $(TOP_HANDOFF)/peu_typical.lib
TOP_VIEW_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
  VIEW_SDC=$(abspath constraints/peu.sdc) FLOW_VARIANT=$(TOP_HANDOFF_VARIANT) $(TOP2_ECO_VT)

# the keep-out's size, as the floorplan takes it
TOP_KEEPOUT_UM := $(shell sed -n 's/^export TOP_KEEPOUT *= *//p' flow/top/config.mk)

top-views: top-eco5
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/views --after $(TOP_STAMPS)/$(TOP_HANDOFF_VARIANT) \
	  --inputs $(TOP_BACKEND) flow/common/write_views.tcl constraints/peu.sdc constraints/peu_scan.sdc \
	    flow/top/keepout_lef.py $(TOP_HANDOFF)/6_final.odb $(TOP_HANDOFF)/6_final.spef \
	  --outputs $(TOP_VIEWS) -- \
	  bash -c "rm -f $(TOP_VIEWS) \
	    && $(TOP_VIEW_RUN) CORNERS=slow VIEW_LEF=1 RUN_LOG_NAME_STEM=7_views_slow \
	    && python3 flow/top/keepout_lef.py $(TOP_HANDOFF)/peu.lef $(TOP_KEEPOUT_UM) \
	    && $(TOP_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast \
	    && $(TOP_VIEW_RUN) CORNERS=typical RUN_LOG_NAME_STEM=7_views_typical \
	      TYPICAL_LIB_FILES='\$$(TC_NLDM_LIB_FILES) \$$(TOP_SLICE_VIEWS)/peu_slice_typical.lib \$$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \$$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib'"

# Hand-off constraints of the top, as for the slice (slice-sdc)
TOP_MODE_SDCS = $(foreach mode,$(SDC_MODES),$(TOP_HANDOFF)/peu_$(mode).sdc)
TOP_SDC_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/write_mode_sdc.tcl) \
  VIEW_SDC=$(abspath constraints/peu.sdc) FLOW_VARIANT=$(TOP_HANDOFF_VARIANT) $(TOP2_ECO_VT) CORNERS='slow fast'

top-sdc: top-eco5
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/sdc --after $(TOP_STAMPS)/$(TOP_HANDOFF_VARIANT) \
	  --inputs $(TOP_BACKEND) flow/common/write_mode_sdc.tcl constraints/peu.sdc constraints/peu_scan.sdc \
	    $(TOP_HANDOFF)/6_final.odb $(TOP_HANDOFF)/6_final.spef \
	  --outputs $(TOP_MODE_SDCS) -- \
	  bash -c "rm -f $(TOP_MODE_SDCS) $(foreach mode,$(SDC_MODES), \
	    && $(TOP_SDC_RUN) SDC_MODE=$(mode) RUN_LOG_NAME_STEM=8_sdc_$(mode) \
	    && $(TOP_SDC_RUN) SDC_MODE=$(mode) SDC_CHECK=1 RUN_LOG_NAME_STEM=8_sdc_$(mode)_check)"

# global route of the placed top, for the congestion of the spine and the channels
top-grt: top-place
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/grt --after $(TOP_STAMPS)/place \
	  --inputs $(TOP_SETTINGS) flow/top/congestion.tcl --outputs $(TOP_REPORTS)/congestion.txt -- \
	  bash -c "$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/top/congestion.tcl) RUN_LOG_NAME_STEM=3_congestion"

# placed timing in every sign-off mode at the slow corner, and the flow's own view
top-timing: top-place
	@for mode in func bist shift tap; do \
	  SIGNOFF_MODE=$$mode TOP_RESULTS=$(TOP_RESULTS) TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	    openroad -no_init -no_splash -threads $(TOP_CORES) -exit flow/top/timing.tcl \
	    > $(TOP_REPORTS)/timing_$$mode.txt 2>&1 || exit 1; \
	  grep -A2 "summary at SS" $(TOP_REPORTS)/timing_$$mode.txt; \
	done
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/report_timing.tcl) REPORT_STAGE=3_place \
	  RUN_LOG_NAME_STEM=3_timing

top-picture: top-place
	LAYOUT_DB=$(TOP_RESULTS)/3_place.odb LAYOUT_IMAGE=runs/peu/placement.png LAYOUT_WIDTH=900 \
	  openroad -python -no_splash -exit flow/common/layout_image.py

top-early: top-place
	$(SIGNOFF) run signoff/peu.toml --early $(TOP_RESULTS)/3_place.odb -D slice=$(TOP_SLICE_VIEWS)

top-targets: top-place
	python3 scripts/check_targets.py --level top --design $(TOP_RESULTS)/3_place.odb \
	  --config flow/top/config.mk --limits signoff/peu.limits.toml \
	  --chains $(TOP_RESULTS)/scan_chains.json --chains $(TOP_SLICE_VIEWS)/scan_chains.json

# The hand-off's placement is that of the base flow in the checkout of
# TOP_FROZEN_COMMIT (TOP_FINAL_PLACEMENT, flow/eco.mk).
top-targets-final: top-eco5
	python3 scripts/check_targets.py --level top --design $(TOP_HANDOFF)/6_final.odb \
	  --placement $(TOP_FINAL_PLACEMENT) --config flow/top/config.mk --limits signoff/peu.limits.toml \
	  --chains $(TOP_HANDOFF)/scan_chains.json --chains $(TOP_SLICE_VIEWS)/scan_chains.json

# sign-off's feed points under the bump array, from the floorplan's M9 straps
top-bumps: top-floorplan
	LAYOUT_DB=$(TOP_RESULTS)/2_floorplan.odb openroad -python -no_splash -exit flow/top/bumps.py

top-clean:
	rm -rf $(TOP_WORK)
