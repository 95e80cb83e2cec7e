# PEU: RTL to signed-off GDS for both levels, and the checks that CI runs
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_OUT := build/ci

include flow/slice.mk
include flow/top.mk
include flow/eco.mk
include scripts/scripts.mk
include model/model.mk

.PHONY: help lock bench mutants ci ci-function ci-mutants ci-flow ci-top ci-selftest \
  signoff signoff-slice signoff-top views

help:
	@echo "make ci        the checks of every landing (about 30 minutes)"
	@echo "make signoff   both levels from RTL to GDS, sign-off of each, and the project's scripts"
	@echo "make views     hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make model     Murphi models of the scheduler protocol and the basis refill"

lock:
	$(SIGNOFF) lock

# function of both levels on the RTL
bench:
	$(SIGNOFF) run signoff/peu.toml --only lock,design,bench --out build/signoff/bench-peu
	$(SIGNOFF) run signoff/peu_slice.toml --only lock,design,bench --out build/signoff/bench-peu_slice

mutants:
	$(SIGNOFF) run signoff/peu.toml --only mutants -j 4 --out build/signoff/mutants-peu

# Sign-off of both levels from a clean checkout: the slice to GDS and its
# views, its sign-off, the top to GDS on those views and its sign-off, then
# the project's own scripts. Every step runs even when one before it fails,
# and the target fails if any did.
SIGNOFF_STEPS = signoff-slice signoff-top scan-shift xprop flat-timing slice-targets-final top-targets-final

signoff:
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; exit $$status

signoff-slice: slice-views-top slice-views
	$(SIGNOFF) run signoff/peu_slice.toml -j $(SIGNOFF_CORES)

signoff-top: top-eco5
	$(SIGNOFF) run signoff/peu.toml -j $(SIGNOFF_CORES)

# Hand-off views of both levels, gathered under build/handoff
HANDOFF = build/handoff

views: slice-views-top top-views slice-sdc top-sdc
	@mkdir -p $(HANDOFF)/peu_slice $(HANDOFF)/peu
	cp $(SLICE_HANDOFF)/6_final.gds $(HANDOFF)/peu_slice/peu_slice.gds
	cp $(SLICE_HANDOFF)/6_final.v $(HANDOFF)/peu_slice/peu_slice.v
	cp $(SLICE_HANDOFF)/6_final.spef $(HANDOFF)/peu_slice/peu_slice.spef
	cp $(SLICE_TOP_VIEWS) $(HANDOFF)/peu_slice/
	cp $(SLICE_MODE_SDCS) $(SLICE_HANDOFF)/scan_chains.json $(HANDOFF)/peu_slice/
	cp $(TOP_HANDOFF)/6_final.gds $(HANDOFF)/peu/peu.gds
	cp $(TOP_HANDOFF)/6_final.v $(HANDOFF)/peu/peu.v
	cp $(TOP_HANDOFF)/6_final.spef $(HANDOFF)/peu/peu.spef
	cp $(TOP_VIEWS) $(HANDOFF)/peu/
	cp $(TOP_MODE_SDCS) $(TOP_HANDOFF)/scan_chains.json $(HANDOFF)/peu/
	@ls -l $(HANDOFF)/peu_slice $(HANDOFF)/peu

# CI: three groups side by side, then a closing count
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.pass
	$(SIGNOFF) lock
	$(MAKE) -k -j 4 --output-sync=target ci-function ci-mutants ci-flow ci-selftest; \
	  status=$$?; python3 scripts/ci_summary.py $(CI_OUT); exit $$status

ci-function:
	$(SIGNOFF) run signoff/peu.toml --only lock,design,bench --out $(CI_OUT)/peu-function \
	  && touch $(CI_OUT)/peu-function.pass
	$(SIGNOFF) run signoff/peu_slice.toml --only lock,design,bench --out $(CI_OUT)/peu_slice-function \
	  && touch $(CI_OUT)/peu_slice-function.pass

ci-mutants:
	$(SIGNOFF) run signoff/peu.toml --only mutants -j 4 --out $(CI_OUT)/peu-mutants \
	  && touch $(CI_OUT)/peu-mutants.pass

# the partition through placement, its early sign-off and the floorplan and scan targets;
# the top's early sign-off on its synthesised netlist
ci-flow:
	$(MAKE) slice-ci SLICE_CORES=6 && touch $(CI_OUT)/slice-flow.pass
	$(MAKE) ci-top && touch $(CI_OUT)/top-early.pass

ci-selftest:
	$(MAKE) scripts-selftest && touch $(CI_OUT)/scripts-selftest.pass

# The top in CI: views of the placed partition (never signed off), the top's
# synthesis against them, and its early sign-off on the synthesised netlist.
CI_SLICE_VIEWS = $(CI_OUT)/slice-placed-views
CI_TOP_WORK = $(CI_OUT)/top

ci-top:
	@mkdir -p $(CI_SLICE_VIEWS)
	$(SLICE_VIEW_RUN) VIEW_STAGE=3_place VIEW_OUT=$(abspath $(CI_SLICE_VIEWS)) CORNERS=slow VIEW_LEF=1 \
	  RUN_LOG_NAME_STEM=ci_views_slow
	$(SLICE_VIEW_RUN) VIEW_STAGE=3_place VIEW_OUT=$(abspath $(CI_SLICE_VIEWS)) CORNERS=fast \
	  RUN_LOG_NAME_STEM=ci_views_fast
	$(SLICE_VIEW_RUN) VIEW_STAGE=3_place VIEW_OUT=$(abspath $(CI_SLICE_VIEWS)) CORNERS=typical \
	  RUN_LOG_NAME_STEM=ci_views_typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
	cp $(SLICE_RESULTS)/scan_chains.json $(CI_SLICE_VIEWS)/
	$(MAKE) top-synth TOP_SLICE_VIEWS=$(CI_SLICE_VIEWS) TOP_WORK=$(CI_TOP_WORK)
	$(SIGNOFF) run signoff/peu.toml --early $(CI_TOP_WORK)/results/asap7/peu/base/1_2_yosys.v \
	  -D slice=$(CI_SLICE_VIEWS) -D top=$(CI_TOP_WORK)/results/asap7/peu/base --out $(CI_OUT)/top-early
