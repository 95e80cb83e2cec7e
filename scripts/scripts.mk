# The project's own sign-off scripts: scan shift, four-state reset check, flat timing
#
# Each level's final netlist and parasitics are those that its signoff run
# writes (build/signoff/NAME/layout/final.v, parasitics/SS.spef and FF.spef),
# and its scan chain file is the flow's. A kept run can stand in, for example
# SCRIPTS_SLICE_SIGNOFF=build/views/signoff-slice-12. A netlist variable may
# also name a database (3_place.odb while a level is only placed), whose
# netlist OpenROAD then writes.

SCRIPTS_PYTHON ?= python3
SCRIPTS_JOBS ?= 3
SCRIPTS_SLICE_RESULTS ?= build/flow/peu_slice/results/asap7/peu_slice/base
SCRIPTS_TOP_RESULTS ?= build/flow/peu/results/asap7/peu/base
SCRIPTS_SIGNOFF ?= build/signoff
SCRIPTS_SLICE_SIGNOFF ?= $(SCRIPTS_SIGNOFF)/peu_slice
SCRIPTS_TOP_SIGNOFF ?= $(SCRIPTS_SIGNOFF)/peu
SCRIPTS_SLICE_NETLIST ?= $(SCRIPTS_SLICE_SIGNOFF)/layout/final.v
SCRIPTS_TOP_NETLIST ?= $(SCRIPTS_TOP_SIGNOFF)/layout/final.v
# The top's fourth ECO round adds flops to the chains, so its chain file is
# the hand-off's (flow/top.mk).
SCRIPTS_TOP_CHAINS ?= $(TOP_HANDOFF)/scan_chains.json

scripts_netlist = $(if $(filter %.odb,$(1)),--odb,--netlist) $(1)

.PHONY: scan-shift scan-shift-slice scan-shift-top xprop xprop-rtl xprop-netlist \
  flat-timing flat-timing-slice flat-timing-top flat-timing-placed scripts-selftest \
  atpg atpg-slice atpg-top atpg-engine chain-faults-slice

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	$(SCRIPTS_PYTHON) scripts/scan_shift.py --chains $(SCRIPTS_SLICE_RESULTS)/scan_chains.json \
	  $(call scripts_netlist,$(SCRIPTS_SLICE_NETLIST))

# The top's chains 4 to 67 run through the slice copies, so both netlists are simulated.
scan-shift-top:
	$(SCRIPTS_PYTHON) scripts/scan_shift.py --chains $(SCRIPTS_TOP_CHAINS) \
	  $(call scripts_netlist,$(SCRIPTS_TOP_NETLIST)) $(call scripts_netlist,$(SCRIPTS_SLICE_NETLIST))

xprop: xprop-rtl xprop-netlist

xprop-rtl:
	$(SCRIPTS_PYTHON) scripts/xprop_sim.py --design design.json
	$(SCRIPTS_PYTHON) scripts/xprop_sim.py --design designs/peu_slice.json

xprop-netlist:
	$(SCRIPTS_PYTHON) scripts/xprop_sim.py --design designs/peu_slice.json \
	  $(call scripts_netlist,$(SCRIPTS_SLICE_NETLIST))
	$(SCRIPTS_PYTHON) scripts/xprop_sim.py --design design.json \
	  $(call scripts_netlist,$(SCRIPTS_TOP_NETLIST)) $(call scripts_netlist,$(SCRIPTS_SLICE_NETLIST))

# The slice alone must agree with its own signoff run; the top is timed
# through every slice copy, each with the slice's parasitics.
flat-timing: flat-timing-slice flat-timing-top

flat-timing-slice:
	$(SCRIPTS_PYTHON) scripts/flat_timing.py --top peu_slice --jobs $(SCRIPTS_JOBS) \
	  --netlist $(SCRIPTS_SLICE_NETLIST) --sdc constraints/peu_slice.sdc \
	  --spef '$(SCRIPTS_SLICE_SIGNOFF)/parasitics/{corner}.spef'

flat-timing-top:
	$(SCRIPTS_PYTHON) scripts/flat_timing.py --top peu --jobs $(SCRIPTS_JOBS) \
	  --netlist $(SCRIPTS_TOP_NETLIST) --netlist $(SCRIPTS_SLICE_NETLIST) --sdc constraints/peu.sdc \
	  --spef '$(SCRIPTS_TOP_SIGNOFF)/parasitics/{corner}.spef' \
	  --block-spef 'peu_slice=$(SCRIPTS_SLICE_SIGNOFF)/parasitics/{corner}.spef'

# before routing: the placed databases with pin loads only, which is no sign-off result
flat-timing-placed:
	$(SCRIPTS_PYTHON) scripts/flat_timing.py --top peu --jobs $(SCRIPTS_JOBS) --no-parasitics \
	  --odb $(SCRIPTS_TOP_RESULTS)/3_place.odb --odb $(SCRIPTS_SLICE_RESULTS)/3_place.odb \
	  --sdc constraints/peu.sdc --work build/scripts/flat_timing/peu_placed

# Stuck-at ATPG of both levels, reports under build/atpg. The top is judged with the slice's netlist
# flattened into each copy, on the hand-off's netlist and chain file. The engine runs on one thread and
# the Verilator check of the patterns builds with two; the top's build takes about ten minutes.
ATPG_ENGINE ?= build/atpg/bin/atpg_engine
ATPG_SEED ?= 1
ATPG_TOP_NETLIST ?= $(TOP_HANDOFF)/6_final.v
ATPG_ARGS ?= --seed $(ATPG_SEED) --engine $(ATPG_ENGINE)

atpg: atpg-slice atpg-top

atpg-engine: $(ATPG_ENGINE)

$(ATPG_ENGINE): scripts/atpg/engine.cpp
	mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -Wall -o $@ $<

atpg-slice: $(ATPG_ENGINE)
	$(SCRIPTS_PYTHON) scripts/atpg.py $(ATPG_ARGS) --chains $(SCRIPTS_SLICE_RESULTS)/scan_chains.json \
	  --netlist $(SCRIPTS_SLICE_NETLIST) --validate 32 --work build/atpg/peu_slice

atpg-top: $(ATPG_ENGINE)
	$(SCRIPTS_PYTHON) scripts/atpg.py $(ATPG_ARGS) --chains $(SCRIPTS_TOP_CHAINS) \
	  --netlist $(ATPG_TOP_NETLIST) --netlist $(SCRIPTS_SLICE_NETLIST) \
	  --block-chains peu_slice=$(SCRIPTS_SLICE_RESULTS)/scan_chains.json --validate 8 --work build/atpg/peu

# A sample of the faults that the partition's ATPG counts as detected by the chain test, each simulated in the
# scan shift of the final netlist. The fault list is atpg-slice's, which runs first when the list is missing.
CHAIN_FAULTS_SLICE_LIST ?= build/atpg/peu_slice/faults.txt.gz
CHAIN_FAULTS_SAMPLE ?= 100
CHAIN_FAULTS_SEED ?= 1
CHAIN_FAULTS_JOBS ?= 4

$(CHAIN_FAULTS_SLICE_LIST):
	$(MAKE) --no-print-directory atpg-slice

chain-faults-slice: | $(CHAIN_FAULTS_SLICE_LIST)
	$(SCRIPTS_PYTHON) scripts/chain_faults.py --chains $(SCRIPTS_SLICE_RESULTS)/scan_chains.json \
	  $(call scripts_netlist,$(SCRIPTS_SLICE_NETLIST)) --faults $(CHAIN_FAULTS_SLICE_LIST) \
	  --sample $(CHAIN_FAULTS_SAMPLE) --seed $(CHAIN_FAULTS_SEED) --jobs $(CHAIN_FAULTS_JOBS) --timeout 600 \
	  --work build/chain-faults/peu_slice

# each script is seen to fail on bad inputs and settings
scripts-selftest: $(ATPG_ENGINE)
	$(SCRIPTS_PYTHON) tests/scan_shift/test_scan_shift.py
	$(SCRIPTS_PYTHON) tests/xprop/test_xprop.py
	$(SCRIPTS_PYTHON) tests/flat_timing/test_flat_timing.py
	$(SCRIPTS_PYTHON) tests/scan_hold/test_scan_hold.py
	$(SCRIPTS_PYTHON) tests/eco_route_held/test_eco_route_held.py
	$(SCRIPTS_PYTHON) tests/eco_vt/test_eco_vt.py
	$(SCRIPTS_PYTHON) tests/eco_swap_only/test_eco_swap_only.py
	$(SCRIPTS_PYTHON) tests/atpg/test_atpg.py --engine $(ATPG_ENGINE)
	$(SCRIPTS_PYTHON) tests/chain_faults/test_chain_faults.py
