# ECO round on a routed level (slice-eco, top-eco), as a flow variant of its own

ECO_VARIANT ?= eco
ECO_FROM ?= 6_final
ECO_HOLD_MARGIN ?= 12
ECO_CAP_MARGIN ?= 10
ECO_SLEW_MARGIN ?= 10
ECO_DELAY_CELL ?= BUFx2_ASAP7_75t_L
# corner and file pairs, to repair at sign-off's parasitics in place of the
# stage's own extraction
ECO_SPEF ?=
# 1: only the nets whose pins changed or moved lose their wires, and
# flow/common/eco_route_held.py routes them around the others; 0: every
# signal net is routed again in the round's own session
ECO_KEEP_WIRES ?= 0
# With ECO_KEEP_WIRES = 1, how the changed nets are routed: held (every
# kept wire held as special wiring, flow/common/eco_route_held.py) or
# incremental (the detailed router's own incremental mode on the round's
# database, every kept wire a plain routed net, flow/common/eco_route_incr.py)
ECO_ROUTE ?= held
# tries at most of the incremental route (flow/common/eco_route_incr.sh):
# each one after a DRT-1231 stop frees the net of the pin that stopped it
ECO_INCR_TRIES ?= 6
# route sessions at most (flow/common/eco_route_held.sh): each one after
# the first routes again the nets that the last one's markers, or the
# router's rule check of its result (flow/common/eco_check_routed.tcl),
# name or reach
ECO_HELD_SESSIONS ?= 5
ECO_SCRIPTS = flow/common/eco.tcl flow/common/eco_figures.tcl flow/common/eco_final.tcl flow/common/stage.py \
  flow/common/eco_route_held.py flow/common/eco_route_held.sh flow/common/eco_check_routed.tcl \
  flow/common/eco_fill.tcl flow/common/route_args.tcl flow/common/eco_route_incr.py flow/common/eco_route_incr.sh \
  flow/common/eco_vt.tcl

SLICE_ECO_SDC ?= constraints/peu_slice.sdc
SLICE_ECO_FINAL_SDC ?= constraints/peu_slice.sdc
SLICE_ECO_CORES ?= $(SLICE_CORES)
SLICE_ECO_AFTER ?= slice-final
# The round on slice-12 aimed at 12 ps and came out at 9.8 ps at FF, and
# flat timing takes 4 to 6 ps more from hold inside the slice.
SLICE_ECO_HOLD_MARGIN ?= 15
SLICE_ECO_INPUTS = $(SLICE_BACKEND)
SLICE_ECO_SLEW_MARGIN ?= $(ECO_SLEW_MARGIN)
SLICE_ECO_KEEP_WIRES ?= $(ECO_KEEP_WIRES)
SLICE_ECO_SPEF ?= $(ECO_SPEF)
SLICE_ECO_ROUTE ?= $(ECO_ROUTE)

TOP_ECO_SDC ?= constraints/peu.sdc flow/top/slice_hold.sdc flow/top/scan_hold.sdc
# the closing check judges with sign-off's constraints alone
TOP_ECO_FINAL_SDC ?= constraints/peu.sdc
# The detailed router's result follows its thread count: top-22q's round
# ran at 7 (and 7 cores stay free for sign-off beside it).
TOP_ECO_CORES ?= 7
TOP_ECO_AFTER ?= top-final
# The flow's own hold margin (HOLD_SLACK_MARGIN in TOP_CLOSURE), for the same
# reason as the slew margin below: in top-22a's trial a path repaired to
# 12 ps read -4.7 ps at FF after the route.
TOP_ECO_HOLD_MARGIN ?= 20
# The top's round keeps every wire that it has no reason to move (top-22g,
# which routed every signal net again, lost 19 ps of setup and left a net of
# 88 loads at 335 ps of slew).
TOP_ECO_KEEP_WIRES ?= 1
# Routing every signal net again, the round repairs slew with the flow's own
# margin (SLEW_MARGIN in TOP_CLOSURE): at 10%, a net of 97 loads in
# u_scheduler at 264 ps (limit 320 ps at FF) was left alone and read 336 ps
# after top-22a's route. With the wires kept, that net keeps its 264 ps, and
# the margin is the round's own 10%.
TOP_ECO_SLEW_MARGIN ?= $(if $(filter 1,$(TOP_ECO_KEEP_WIRES)),$(ECO_SLEW_MARGIN),25)
# A round that keeps wires reads the routed top's own extraction: extracting
# in the round's session orders the wires again and drops their patches.
TOP_ECO_SPEF ?= $(if $(filter 1,$(TOP_ECO_KEEP_WIRES)),slow $(abspath $(TOP_RESULTS))/6_final.spef fast $(abspath $(TOP_RESULTS))/6_final.spef,$(ECO_SPEF))
TOP_ECO_INPUTS = $(TOP_BACKEND) flow/top/route_adjust.tcl flow/top/eco_clock.tcl
# The top's clock edits (flow/top/eco_clock.tcl gives the reasons): copied
# trunk buffers fed from their original's delay chain, and clock nets with
# more than 56 ps of slew at a sink at SS split into groups of four sinks.
# The delay chain's last stage goes where a copy joins its end (top-22g's
# end latches were still 49.3 ps from the port registers' mean against 47.2).
TOP_ECO_CLOCK = ECO_EDIT_TCL=$(abspath flow/top/eco_clock.tcl) ECO_CLOCK_SLEW_PS=56 ECO_CLOCK_GROUP=4 \
  ECO_CLOCK_BUFFER=BUFx4_ASAP7_75t_L ECO_CLOCK_HOLD_PS=60 ECO_CLOCK_COPY_DROP_STAGES=1
# Setup repair too at the top, whose routed result (top-21) missed by 0.05 ps
# at one endpoint; the slice's had 63 ps to spare. Hold repair keeps the
# same margin clear. Top-22k's round estimated +4.6 ps at the stream
# input's gate with a margin of 5 ps, and its route read -9.3 ps there, so
# the margin is the 14 ps that the route took.
TOP_ECO_SETUP_MARGIN ?= 15
# The held route's sessions stop at ten passes (top-22l: 17 markers after
# ten, 20 after 46 with the flow's count), and route the round's clock nets
# on M6 and M7, and signal nets over 50 um that ran mostly on M5 and above
# as well (eco_route_held.py gives the reasons).
TOP_ECO_HELD = ECO_HELD_PASSES=10 ECO_HELD_CLOCK_LAYERS=M6-M7 ECO_HELD_UPPER_FROM=M5
# The top's round routes with the detailed router's incremental mode: the
# held route left corner spacings against the held wires, which the router
# does not check against special wiring (top-22m). The round's clock nets
# get M6 and M7 in the round's own incremental global route, whose guides
# the detailed router follows (top-22p).
TOP_ECO_ROUTE ?= incremental
TOP_ECO_INCR = ECO_CLOCK_LAYERS=M6-M7
# The first round's result feeds the second (top-eco2), which judges: its
# closing check lists the misses and goes on (flow/common/eco_final.tcl).
TOP_ECO_FINAL_NEXT ?= 1
TOP_ECO_ROUTE_ARGS = $(if $(filter incremental,$(TOP_ECO_ROUTE)),$(TOP_ECO_INCR),$(TOP_ECO_HELD))
# the route stage's global routing adjustment, which top-route passes itself,
# and the settings of the tree and route stages (top.mk)
TOP_ECO_ARGS ?= PRE_GLOBAL_ROUTE_TCL=$(abspath flow/top/route_adjust.tcl) $(TOP_CLOSURE) $(TOP_ECO_CLOCK) \
  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_ROUTE_ARGS) ECO_FINAL_NEXT=$(TOP_ECO_FINAL_NEXT)

# The round reads the base variant's routed database and ends with ORFS's
# own final report and GDS steps. The synthesis netlist and the scan chains
# are copied beside the result, so that sign-off takes the variant with
# -D base=FOLDER. What changed, and the slack before and after, is in the
# variant's reports, eco.rpt.
# $(1) the round's variable prefix, $(2) its target, $(3) the level's prefix
# (its folders, ORFS command and stamps), $(4) the variant that the round
# starts from, $(5) its own variant
define eco_round
$(1)_ECO_FROM_RESULTS ?= $$(patsubst %/base,%/$(4),$$($(3)_RESULTS))
# the synthesis netlist that goes beside the result (files.synth): the
# source's, unless the round names one (a functional change's resynthesis)
$(1)_ECO_SYNTH ?=
$(1)_ECO_COPY = $$(if $$($(1)_ECO_SYNTH),cp $$($(1)_ECO_SYNTH) $$($(1)_ECO_RESULTS)/1_2_yosys.v && cp $$($(1)_ECO_FROM_RESULTS)/scan_chains.json $$($(1)_ECO_RESULTS)/,cp $$($(1)_ECO_FROM_RESULTS)/1_2_yosys.v $$($(1)_ECO_FROM_RESULTS)/scan_chains.json $$($(1)_ECO_RESULTS)/)
$(1)_ECO_RESULTS = $$(patsubst %/base,%/$(5),$$($(3)_RESULTS))
$(1)_ECO_REPORTS = $$(patsubst %/base,%/$(5),$$($(3)_REPORTS))
$(1)_ECO_LOGS = $$(patsubst %/base,%/$(5),$$($(3)_LOGS))
$(1)_ECO_ORFS = $$($(3)_ORFS) NUM_CORES=$$($(1)_ECO_CORES) FLOW_VARIANT=$(5) \
  ECO_SOURCE=$$(abspath $$($(1)_ECO_FROM_RESULTS)/$$(ECO_FROM).odb) ECO_SDC='$$(abspath $$($(1)_ECO_SDC))' \
  ECO_FINAL_SDC='$$(abspath $$($(1)_ECO_FINAL_SDC))' \
  ECO_HOLD_MARGIN=$$($(1)_ECO_HOLD_MARGIN) ECO_CAP_MARGIN=$$(ECO_CAP_MARGIN) ECO_SLEW_MARGIN=$$($(1)_ECO_SLEW_MARGIN) \
  ECO_DELAY_CELL=$$(ECO_DELAY_CELL) ECO_SPEF='$$($(1)_ECO_SPEF)' ECO_KEEP_WIRES=$$($(1)_ECO_KEEP_WIRES) $$($(1)_ECO_ARGS)

.PHONY: $(2)
$(2): $$($(1)_ECO_AFTER)
	@test -n "$(5)" -a "$(5)" != base -a "$(5)" != "$(4)" || { echo "$(2): its variant must differ from base and from $(4)"; exit 1; }
	$$($(3)_STAGE) --stamp $$($(3)_STAMPS)/$(5) \
	  --inputs $$($(1)_ECO_INPUTS) $$(ECO_SCRIPTS) $$($(1)_ECO_SDC) $$(filter %.spef,$$($(1)_ECO_SPEF)) \
	    $$($(1)_ECO_FROM_RESULTS)/$$(ECO_FROM).odb $$(or $$($(1)_ECO_SYNTH),$$($(1)_ECO_FROM_RESULTS)/1_2_yosys.v) \
	    $$($(1)_ECO_FROM_RESULTS)/scan_chains.json \
	  --outputs $$(addprefix $$($(1)_ECO_RESULTS)/,6_final.odb 6_final.gds 6_final.spef 6_final.v 6_final.sdc \
	    1_2_yosys.v scan_chains.json) $$($(1)_ECO_REPORTS)/eco.rpt -- \
	  bash -c "rm -rf $$($(1)_ECO_RESULTS) $$($(1)_ECO_REPORTS) $$($(1)_ECO_LOGS) \
	    && mkdir -p $$($(1)_ECO_RESULTS) \
	    && $$($(1)_ECO_COPY) \
	    && $$($(1)_ECO_ORFS) run RUN_SCRIPT=$$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	    $$(if $$(filter 1,$$($(1)_ECO_KEEP_WIRES)),&& $$(if $$(filter incremental,$$($(1)_ECO_ROUTE)), \
	      $$(if $$($(1)_ECO_ACCESS_PINS),ECO_INCR_ACCESS_PINS=$$(abspath $$($(1)_ECO_ACCESS_PINS))) \
	      flow/common/eco_route_incr.sh $$(ECO_INCR_TRIES),flow/common/eco_route_held.sh $$(ECO_HELD_SESSIONS)) \
	      $$($(1)_ECO_RESULTS) $$($(1)_ECO_ORFS) && $$($(1)_ECO_ORFS) run RUN_SCRIPT=$$(abspath flow/common/eco_fill.tcl) \
	      RUN_LOG_NAME_STEM=6_eco_fill) \
	    && cp $$($(1)_ECO_RESULTS)/6_1_fill.sdc $$($(1)_ECO_RESULTS)/6_final.sdc \
	    && $$($(1)_ECO_ORFS) do-6_report do-gds \
	    && $$($(1)_ECO_ORFS) run RUN_SCRIPT=$$(abspath flow/common/eco_final.tcl) RUN_LOG_NAME_STEM=6_eco_final"
endef

# The top's second round (top-eco2) starts from the first round's result
# (top-22q's settings), reads its extraction and makes the swaps of
# flow/top/eco_swaps.tcl and the edits of flow/top/eco_setup.tcl (the
# files give each one's reason, from top-22q's sign-off): setup by swaps to
# SLVT, which keep every wire, one clock buffer to RVT for the port
# registers' spread, the 97-load net's far half behind a buffer, and the
# slices' scan_out nets left alone. Its repair has a setup margin of 10 ps and a hold margin
# of 5 ps (the first round's hold repair had aimed 20 ps clear for what
# routing would change; this round changes a few nets), and the extra hold
# of flow/top/scan_hold2.sdc at the scan inputs. No clock edits. Its
# incremental route frees kept nets over pins' slivers only near the nets
# that it routes (ECO_INCR_SLIVER_NEAR; top-22q's route freed 2,976 over
# the whole die and took 2 h 26 min). The flavours' views: every ASAP7
# flavour's Liberty, LEF, GDS and fill (ASAP7_USE_VT; the filler placer
# fills beside an SLVT cell only with SLVT fill, DPL-0050 in top-23c with
# LVT fill alone), and repair barred from the other flavours, so that only
# the swaps use them.
TOP_ECO2_VARIANT ?= eco2
TOP2_ECO_CORES ?= $(TOP_ECO_CORES)
TOP2_ECO_AFTER ?= top-eco
TOP2_ECO_SDC ?= constraints/peu.sdc flow/top/slice_hold.sdc flow/top/scan_hold2.sdc
TOP2_ECO_FINAL_SDC ?= $(TOP_ECO_FINAL_SDC)
TOP2_ECO_HOLD_MARGIN ?= 5
TOP2_ECO_SLEW_MARGIN ?= $(ECO_SLEW_MARGIN)
TOP2_ECO_KEEP_WIRES ?= 1
TOP2_ECO_ROUTE ?= $(TOP_ECO_ROUTE)
TOP2_ECO_SPEF ?= slow $(abspath $(TOP_ECO_RESULTS))/6_final.spef fast $(abspath $(TOP_ECO_RESULTS))/6_final.spef
TOP2_ECO_INPUTS = $(TOP_BACKEND) flow/top/route_adjust.tcl flow/top/eco_swaps.tcl flow/top/eco_setup.tcl \
  flow/top/eco_keep_scan_out.tcl
TOP2_ECO_VT = ASAP7_USE_VT='LVT SLVT RVT' \
  ECO_VT_LEFS='$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef' \
  DONT_USE_CELLS='$(TOP_DONT_USE) *_ASAP7_75t_SL *_ASAP7_75t_R'
TOP2_ECO_ARGS ?= PRE_GLOBAL_ROUTE_TCL=$(abspath flow/top/route_adjust.tcl) $(TOP_CLOSURE) \
  ECO_SWAP_TCL=$(abspath flow/top/eco_swaps.tcl) ECO_EDIT_TCL=$(abspath flow/top/eco_setup.tcl) ECO_SETUP_MARGIN=10 \
  $(TOP_ECO_ROUTE_ARGS) ECO_INCR_SLIVER_NEAR=7 ECO_SDC_AGAIN=1 $(TOP2_ECO_VT)

# The top's third round (top-eco3) starts from the second round's result
# (top-23c) and takes on the setup misses that flat timing finds once the
# nets across the slices' edges are stitched (scripts/spef_stitch.py):
# nine half-cycle paths from the slices' end latches into the top's first
# scan flops, whose clocks come later through BUFx2 chains
# (flow/top/eco_skew.tcl gives the reasons and the figures). Its SDC keeps
# the slices' hold uncertainty but not the scan inputs' extra hold, which
# came from flat timing before the stitch (flow/top/scan_hold.py). No
# setup repair (ECO_SETUP_REPAIR=0: on top-23c, with a 10 ps margin, it
# resized 34 gates at 37 endpoints and gained nothing, and each resize
# frees its nets' wires); the hold repair keeps 10 ps of setup clear, with
# a margin of 5 ps. The slices' scan_out nets are held from repair.
TOP_ECO3_VARIANT ?= eco3
TOP3_ECO_CORES ?= $(TOP_ECO_CORES)
TOP3_ECO_AFTER ?= top-eco2
TOP3_ECO_SDC ?= constraints/peu.sdc flow/top/slice_hold.sdc
TOP3_ECO_FINAL_SDC ?= $(TOP_ECO_FINAL_SDC)
TOP3_ECO_HOLD_MARGIN ?= 5
TOP3_ECO_SLEW_MARGIN ?= $(ECO_SLEW_MARGIN)
TOP3_ECO_KEEP_WIRES ?= 1
TOP3_ECO_ROUTE ?= $(TOP_ECO_ROUTE)
TOP3_ECO_SPEF ?= slow $(abspath $(TOP2_ECO_RESULTS))/6_final.spef fast $(abspath $(TOP2_ECO_RESULTS))/6_final.spef
# Pins whose nets the first try of its incremental route frees already
# (flow/common/eco_route_incr.sh): top-23c's first try and top-23d's stopped
# with DRT-1231 on the same pin, each after some 90 minutes.
TOP3_ECO_ACCESS_PINS ?= flow/top/eco3_access_pins.txt
TOP3_ECO_INPUTS = $(TOP_BACKEND) flow/top/route_adjust.tcl flow/top/eco_skew.tcl flow/top/eco_keep_scan_out.tcl \
  $(TOP3_ECO_ACCESS_PINS)
TOP3_ECO_ARGS ?= PRE_GLOBAL_ROUTE_TCL=$(abspath flow/top/route_adjust.tcl) $(TOP_CLOSURE) \
  ECO_EDIT_TCL=$(abspath flow/top/eco_skew.tcl) ECO_SETUP_MARGIN=10 ECO_SETUP_REPAIR=0 \
  $(TOP_ECO_ROUTE_ARGS) ECO_INCR_SLIVER_NEAR=7 ECO_SDC_AGAIN=1 $(TOP2_ECO_VT)

# The top's layout is built from the top RTL as it stood at commit
# TOP_FROZEN_COMMIT, before the mend of its decoder and TAP: the base flow
# and the first three rounds run in a checkout of that commit
# (TOP_FROZEN_TREE, made by git archive, whose build folder shares this
# one's partition), so that their results are those of the rounds as they
# were recorded (the later rounds' scripts name cells of the earlier ones'
# results). The fourth round here takes the third round's result from that
# checkout, and makes the mend as a functional ECO (flow/top/eco_mend.tcl)
# against the current RTL synthesised anew (make top-synth), which is its
# files.synth. The second round's first try frees the net of the pin that
# stopped it on DRT-1231 in top-23c's and in the rerun's first tries
# (flow/top/eco3_access_pins.txt names the same pin), which saves that try
# and routes as the second try did. Its path is given physical (pwd -P), as
# the checkout's make sees its own folder, so that the stage hash, which
# writes the checkout's folder as '.', is the same wherever build/ points.
TOP_FROZEN_COMMIT ?= 13785d1
TOP_FROZEN_TREE ?= build/frozen-$(TOP_FROZEN_COMMIT)
TOP_FROZEN_RESULTS = $(TOP_FROZEN_TREE)/build/flow/peu/results/asap7/peu
TOP_FINAL_PLACEMENT = $(TOP_FROZEN_RESULTS)/base/3_place.odb
.PHONY: top-frozen
$(TOP_FROZEN_TREE)/Makefile:
	rm -rf $(TOP_FROZEN_TREE) && mkdir -p $(TOP_FROZEN_TREE)/build/flow $(SLICE_WORK)
	git archive $(TOP_FROZEN_COMMIT) | tar -x -C $(TOP_FROZEN_TREE)
	ln -sfn $(abspath $(SLICE_WORK)) $(TOP_FROZEN_TREE)/build/flow/peu_slice
top-frozen: $(TOP_FROZEN_TREE)/Makefile
	$(MAKE) -C $(TOP_FROZEN_TREE) top-eco3 SIGNOFF=$(SIGNOFF) \
	  TOP2_ECO_ACCESS_PINS=$$(cd $(TOP_FROZEN_TREE) && pwd -P)/flow/top/eco3_access_pins.txt

# The top's fourth round (top-eco4) starts from the third round's result
# (top-23e's layout, in the frozen checkout) and makes two kinds of edit
# (flow/top/eco4_edits.tcl). First the mend of the top RTL, as a
# functional ECO (flow/top/eco_mend.tcl): the decoder's permit clear and
# BIST_CONTROL's two flops on the inverted TCK. Then it puts the flops
# without a scan cell on the chains: the TAP's flops and the reset
# synchronisers (DFFASRHQNx1, 95 at the top), each behind an AO21 scan
# mux, in runs cut into chain links with lockup latches at both ends
# (flow/top/eco_scan.tcl gives the reasons, and mends by sizing the TAP
# flops' D paths that the mux leaves short of setup in the flow's superset
# mode). The rest of its repair is the third round's: hold only, with a
# margin of 5 ps and 10 ps of setup kept clear (its setup repair removed
# buffers inside the incremental route and stopped on GRT-0703), the
# slices' scan_out nets held. Its route's first try frees the net of the
# pin that stopped top-24c's first try (flow/top/eco4_access_pins.txt).
# Its result feeds the fifth round (top-eco5), which judges: its closing
# check lists the misses and goes on (ECO_FINAL_NEXT, as in the first round).
TOP_ECO4_VARIANT ?= eco4
TOP4_ECO_CORES ?= $(TOP_ECO_CORES)
TOP4_ECO_AFTER ?= top-frozen top-synth
TOP4_ECO_FROM_RESULTS ?= $(TOP_FROZEN_RESULTS)/$(TOP_ECO3_VARIANT)
TOP4_ECO_SYNTH ?= $(TOP_RESULTS)/1_2_yosys.v
TOP4_ECO_SDC ?= $(TOP3_ECO_SDC)
TOP4_ECO_FINAL_SDC ?= $(TOP_ECO_FINAL_SDC)
TOP4_ECO_HOLD_MARGIN ?= 5
TOP4_ECO_SLEW_MARGIN ?= $(ECO_SLEW_MARGIN)
TOP4_ECO_KEEP_WIRES ?= 1
TOP4_ECO_ROUTE ?= $(TOP_ECO_ROUTE)
TOP4_ECO_SPEF ?= slow $(abspath $(TOP4_ECO_FROM_RESULTS))/6_final.spef fast $(abspath $(TOP4_ECO_FROM_RESULTS))/6_final.spef
TOP4_ECO_ACCESS_PINS ?= flow/top/eco4_access_pins.txt
TOP4_ECO_SCAN_FLOPS ?= 95
TOP4_ECO_INPUTS = $(TOP_BACKEND) flow/top/route_adjust.tcl flow/top/eco4_edits.tcl flow/top/eco_mend.tcl \
  flow/top/eco_scan.tcl flow/top/eco_keep_scan_out.tcl $(TOP4_ECO_ACCESS_PINS)
TOP4_ECO_ARGS ?= PRE_GLOBAL_ROUTE_TCL=$(abspath flow/top/route_adjust.tcl) $(TOP_CLOSURE) \
  ECO_EDIT_TCL=$(abspath flow/top/eco4_edits.tcl) ECO_SCAN_FLOPS=$(TOP4_ECO_SCAN_FLOPS) ECO_SETUP_MARGIN=10 ECO_SETUP_REPAIR=0 \
  $(TOP_ECO_ROUTE_ARGS) ECO_INCR_SLIVER_NEAR=7 ECO_SDC_AGAIN=1 $(TOP2_ECO_VT) ECO_FINAL_NEXT=1

# The top's fifth round (top-eco5) starts from the fourth round's result
# and swaps cells between flavours alone (flow/common/eco_swap_only.tcl,
# with flow/top/eco5_swaps.tcl, which gives the reason): a swap moves no
# pin, so every wire is kept, no route runs, and the round reads the fourth
# round's extraction. Setup margin 10 ps, hold kept over 5 ps through each
# swapped cell, the flavours' views of the second round.
TOP_ECO5_VARIANT ?= eco5
TOP5_ECO_FROM_RESULTS = $(patsubst %/base,%/$(TOP_ECO4_VARIANT),$(TOP_RESULTS))
TOP5_ECO_RESULTS = $(patsubst %/base,%/$(TOP_ECO5_VARIANT),$(TOP_RESULTS))
TOP5_ECO_REPORTS = $(patsubst %/base,%/$(TOP_ECO5_VARIANT),$(TOP_REPORTS))
TOP5_ECO_LOGS = $(patsubst %/base,%/$(TOP_ECO5_VARIANT),$(TOP_LOGS))
TOP5_ECO_SDC ?= $(TOP4_ECO_SDC)
TOP5_ECO_SPEF = slow $(abspath $(TOP5_ECO_FROM_RESULTS))/6_final.spef fast $(abspath $(TOP5_ECO_FROM_RESULTS))/6_final.spef
TOP5_ECO_INPUTS = $(TOP_BACKEND) flow/common/eco_swap_only.tcl flow/common/eco_vt.tcl flow/common/eco_figures.tcl \
  flow/common/eco_final.tcl flow/common/stage.py flow/top/eco5_swaps.tcl $(TOP5_ECO_SDC) $(TOP_ECO_FINAL_SDC)
TOP5_ECO_ORFS = $(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) FLOW_VARIANT=$(TOP_ECO5_VARIANT) \
  ECO_SOURCE=$(abspath $(TOP5_ECO_FROM_RESULTS))/6_final.odb ECO_SDC='$(abspath $(TOP5_ECO_SDC))' \
  ECO_FINAL_SDC='$(abspath $(TOP_ECO_FINAL_SDC))' ECO_SPEF='$(TOP5_ECO_SPEF)' \
  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_SWAP_TCL=$(abspath flow/top/eco5_swaps.tcl) \
  $(TOP_CLOSURE) $(TOP2_ECO_VT)
.PHONY: top-eco5
top-eco5: top-eco4
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/$(TOP_ECO5_VARIANT) --after $(TOP_STAMPS)/$(TOP_ECO4_VARIANT) \
	  --inputs $(TOP5_ECO_INPUTS) \
	  --outputs $(addprefix $(TOP5_ECO_RESULTS)/,6_final.odb 6_final.gds 6_final.spef 6_final.v 6_final.sdc \
	    1_2_yosys.v scan_chains.json) $(TOP5_ECO_REPORTS)/eco.rpt -- \
	  bash -c "rm -rf $(TOP5_ECO_RESULTS) $(TOP5_ECO_REPORTS) $(TOP5_ECO_LOGS) \
	    && mkdir -p $(TOP5_ECO_RESULTS) \
	    && cp $(TOP5_ECO_FROM_RESULTS)/1_2_yosys.v $(TOP5_ECO_FROM_RESULTS)/scan_chains.json $(TOP5_ECO_RESULTS)/ \
	    && $(TOP5_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco_swap_only.tcl) RUN_LOG_NAME_STEM=6_eco_swap \
	    && cp $(TOP5_ECO_RESULTS)/6_1_fill.sdc $(TOP5_ECO_RESULTS)/6_final.sdc \
	    && $(TOP5_ECO_ORFS) do-6_report do-gds \
	    && $(TOP5_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco_final.tcl) RUN_LOG_NAME_STEM=6_eco_final"

$(eval $(call eco_round,SLICE,slice-eco,SLICE,base,$(ECO_VARIANT)))
$(eval $(call eco_round,TOP,top-eco,TOP,base,$(ECO_VARIANT)))
$(eval $(call eco_round,TOP2,top-eco2,TOP,$(ECO_VARIANT),$(TOP_ECO2_VARIANT)))
$(eval $(call eco_round,TOP3,top-eco3,TOP,$(TOP_ECO2_VARIANT),$(TOP_ECO3_VARIANT)))
$(eval $(call eco_round,TOP4,top-eco4,TOP,$(TOP_ECO3_VARIANT),$(TOP_ECO4_VARIANT)))

# The extra hold that the top's round asks of each scan input whose hold
# flat timing reads under 10 ps (flow/top/scan_hold.py gives the reason and
# the formula). It reads flat timing of the round's source database, from
# that database's sign-off run (TOP_SCAN_HOLD_SIGNOFF: once the hand-off is
# the ECO variant, sign the base off into a folder of its own with
# -D top=... -D top_db=... and name that folder), and the round's own
# session on it, and writes flow/top/scan_hold.sdc, which is committed.
TOP_SCAN_HOLD_WORK ?= build/flow/peu/scan_hold
TOP_SCAN_HOLD_SIGNOFF ?= build/signoff/peu
TOP_SCAN_HOLD_SOURCE ?= top-21
TOP_SCAN_HOLD_DB ?= $(TOP_RESULTS)/$(ECO_FROM).odb
TOP_SCAN_HOLD_SPEF ?= $(TOP_RESULTS)/6_final.spef
TOP_SCAN_HOLD_ROUND_SDC ?= $(filter-out flow/top/scan_hold.sdc,$(TOP_ECO_SDC))
TOP_SCAN_HOLD_REPAIR_MARGIN ?= $(TOP_ECO_HOLD_MARGIN)
TOP_SCAN_HOLD_OUT ?= flow/top/scan_hold.sdc
TOP_SCAN_HOLD_TARGET ?= top-scan-hold
TOP_SCAN_HOLD_SDC_AGAIN ?= 0
TOP_SCAN_HOLD_JOBS ?= 2
TOP_SCAN_HOLD_READER ?= TOP_ECO_SDC
.PHONY: top-scan-hold
top-scan-hold:
	rm -rf $(TOP_SCAN_HOLD_WORK) && mkdir -p $(TOP_SCAN_HOLD_WORK)
	-$(SCRIPTS_PYTHON) scripts/flat_timing.py --top peu --jobs $(TOP_SCAN_HOLD_JOBS) --inputs \
	  --netlist $(TOP_SCAN_HOLD_SIGNOFF)/layout/final.v --netlist $(SCRIPTS_SLICE_NETLIST) \
	  --sdc constraints/peu.sdc --spef '$(TOP_SCAN_HOLD_SIGNOFF)/parasitics/{corner}.spef' \
	  --block-spef 'peu_slice=$(SCRIPTS_SLICE_SIGNOFF)/parasitics/{corner}.spef' \
	  --work $(TOP_SCAN_HOLD_WORK)/flat
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/top/scan_hold_session.tcl) RUN_LOG_NAME_STEM=scan_hold_session \
	  SCAN_HOLD_DB=$(abspath $(TOP_SCAN_HOLD_DB)) SCAN_HOLD_SPEF=$(abspath $(TOP_SCAN_HOLD_SPEF)) \
	  SCAN_HOLD_SDC='$(abspath $(TOP_SCAN_HOLD_ROUND_SDC))' SCAN_HOLD_SDC_AGAIN=$(TOP_SCAN_HOLD_SDC_AGAIN) $(TOP_CLOSURE) \
	  > $(TOP_SCAN_HOLD_WORK)/session.log
	python3 flow/top/scan_hold.py $(foreach mode,func bist shift tap,--flat slow=$(TOP_SCAN_HOLD_WORK)/flat/$(mode)_SS.paths.inputs \
	  --flat fast=$(TOP_SCAN_HOLD_WORK)/flat/$(mode)_FF.paths.inputs) --session $(TOP_SCAN_HOLD_WORK)/session.log \
	  --repair-margin $(TOP_SCAN_HOLD_REPAIR_MARGIN) \
	  --source "flat timing (all modes) and the round's session on $(TOP_SCAN_HOLD_SOURCE), make $(TOP_SCAN_HOLD_TARGET)" \
	  --target $(TOP_SCAN_HOLD_TARGET) --reader $(TOP_SCAN_HOLD_READER) --out $(TOP_SCAN_HOLD_OUT)
# The same for the top's second round (flow/top/scan_hold2.sdc), on the
# first round's result: its sign-off run (an evaluation into a folder of its
# own, -D top=... -D top_db=..., named by TOP_SCAN_HOLD2_SIGNOFF) and the
# second round's session, whose hold margin is its own.
TOP_SCAN_HOLD2_SIGNOFF ?= build/signoff/peu-eco
TOP_SCAN_HOLD2_SOURCE ?= top-22q
.PHONY: top-scan-hold2
top-scan-hold2:
	$(MAKE) --no-print-directory top-scan-hold TOP_SCAN_HOLD_WORK=build/flow/peu/scan_hold2 \
	  TOP_SCAN_HOLD_SIGNOFF=$(TOP_SCAN_HOLD2_SIGNOFF) TOP_SCAN_HOLD_SOURCE=$(TOP_SCAN_HOLD2_SOURCE) \
	  TOP_SCAN_HOLD_DB=$(TOP_ECO_RESULTS)/$(ECO_FROM).odb TOP_SCAN_HOLD_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	  TOP_SCAN_HOLD_ROUND_SDC='$(filter-out flow/top/scan_hold2.sdc,$(TOP2_ECO_SDC))' \
	  TOP_SCAN_HOLD_REPAIR_MARGIN=$(TOP2_ECO_HOLD_MARGIN) TOP_SCAN_HOLD_OUT=flow/top/scan_hold2.sdc \
	  TOP_SCAN_HOLD_TARGET=top-scan-hold2 TOP_SCAN_HOLD_SDC_AGAIN=1 TOP_SCAN_HOLD_READER=TOP2_ECO_SDC
