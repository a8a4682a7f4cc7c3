TOP_WORK := $(CURDIR)/build/top
TOP_RESULTS := $(TOP_WORK)/results/asap7/neva_mac/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/neva_mac/base
TOP_TILE_VIEWS ?= $(CURDIR)/build/tile/views

# DFFHQx4 has no scan twin, so synthesis must not map flops to it. The platform's list
# also bars ICG* and SDF*, which the RTL instantiates or the scan swap brings in.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# Runs repeat exactly only at one thread count; the records in runs/ name the count they used.
TOP_CORES ?= 6

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	TILE_VIEWS=$(TOP_TILE_VIEWS) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_OPENROAD = openroad -exit -no_splash -no_init -threads $(TOP_CORES)

TOP_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_256x32.lef fakeram_256x128.lef fakeregfile_128x64.lef) $(TOP_TILE_VIEWS)/mac_tile.lef

TOP_CI_WORK := $(TOP_WORK)/ci
TOP_CI_RESULTS := $(TOP_CI_WORK)/results/asap7/neva_mac/base

.PHONY: ci-top ci-top-synth top-synth top-floorplan top-place top-cts top-route top-final top-abstract top-power-sources top-timing top-check top-picture top-routed-picture top-eco top-eco-reroute top-port-skew

# FLOW
ci-top-synth: ## neva_mac: synthesis alone, mac_tile a black box, for signoff --early
	$(TOP_ORFS) WORK_HOME=$(TOP_CI_WORK) do-yosys-canonicalize do-yosys
	@echo "neva_mac netlist: $(TOP_CI_RESULTS)/1_2_yosys.v"

top-synth: ## neva_mac: synthesis and the netlist database
	$(TOP_ORFS) synth

top-floorplan: ## neva_mac: die, tiles, SRAMs, pins, keep-outs, taps and power grid
	$(TOP_ORFS) floorplan

top-place: ## neva_mac: placement through detailed placement
	$(TOP_ORFS) place

top-cts: ## neva_mac: clock tree, SRAMs on the register tree, timing repair
	$(TOP_ORFS) cts

top-route: ## neva_mac: global route with repair and antennas, detailed route and fill
	$(TOP_ORFS) route

top-final: ## neva_mac: final database, SPEF and GDS with the tile's layout merged
	$(TOP_ORFS) finish

# ECO
# The routed base database is mended in a variant of its own, whose fill, reports and GDS come
# from the flow's final stage. top-eco runs two ECOs in turn: the repair ECO with an incremental
# route (eco_route.tcl) adds and resizes cells for slew, load, hold and setup and routes only the
# nets it touched; its database is extracted in a session of its own (eco_extract.tcl); the
# threshold-voltage ECO (eco_vt.tcl) then swaps cells between the kit's flavours, which share
# footprint and pins, so that no wire changes. With TOP_ECO_ROUTE=0 the flavour ECO runs alone
# on the base variant's routed database; its trial on the seventeenth routed run (e5c) left
# setup -22.7 ps and 366 slew pins, the repair ECO's (e9) -0.065 ps and 168 pins but two router
# violations (record "neva_mac ECO on the routed top"). The older repair ECO (top-eco-reroute)
# routes the whole design again; it is kept for trials, since its runs made setup worse.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/neva_mac/eco
# The signed-off database, GDS and views come from the ECO variant, or from the base variant
# with TOP_ECO=0.
TOP_ECO ?= 1
TOP_FINAL_RESULTS := $(if $(filter 1,$(TOP_ECO)),$(TOP_ECO_RESULTS),$(TOP_RESULTS))
TOP_ECO_ROUTE ?= 1
# With TOP_ECO_PASSES=2 the repair ECO runs again on its own routed database and its
# extraction, to mend what its route changed (design review R8). Its trial (e20, the second
# pass on trial e19's first) lost: setup -4.4 -> -10.3 ps and 12 -> 50 slew pins at SS by the
# flavour ECO's count, 37 of them on a select net whose driver it had sized (record "neva_mac
# ECO on the routed top"), so one pass is the default. TOP_ECO_FIRST_PASS > 1
# starts from the routed database of the pass before it, left in the same work folder.
TOP_ECO_PASSES ?= 1
TOP_ECO_FIRST_PASS ?= 1
# The repair ECO's routes repeat exactly only at one thread count; its trials ran at eight.
TOP_ECO_CORES ?= 8
TOP_ECO_VARS = NUM_CORES=$(TOP_ECO_CORES) FLOW_VARIANT=eco ECO_HOLD_MARGIN_PS=5 ECO_SETUP_MARGIN_PS=3 ECO_HOLD_GUARD_PS=10 \
	ECO_SETUP_GUARD_PS=30 ECO_VT_ROUNDS=6 ECO_SLVT_MAX_PERCENT=25 ECO_CLOCK_LATE_PS=40 ECO_CLOCK_EARLY_PS=40 ECO_CLOCK_RESERVE_PS=15 \
	ECO_SLEW_LIMIT_PS=320 ECO_SLEW_MARGIN=10 ECO_NEW_SLEW_MARGIN=40 ECO_MAX_BUFFER_PERCENT=2 ECO_MAX_MOVE_UM=5 ECO_ROUTE_HOLD_MARGIN_PS=10 ECO_SIZE_REGISTERS=0 ECO_WIRE_CAP_SCALE=$(TOP_ECO_WIRE_CAP_SCALE) \
	ECO_SPLIT_FANOUT=16 ECO_SPLIT_CELL=BUFx2_ASAP7_75t_L ECO_ROOM_MAX_PUSH=10 ECO_REGISTER_REACH_UM=40 ECO_NEW_REACH_UM=15 ECO_NEW_STEP_UM=1 \
	ECO_GUIDE_GROWTH=25 ECO_GUIDE_SLACK_UM=10 ECO_GUIDE_PIN_UM=6 \
	ECO_REGISTER_BUFFER_CELL=BUFx6f_ASAP7_75t_L ECO_HOLD_PIN_CELL=HB1xp67_ASAP7_75t_R ECO_HOLD_PIN_CELLS=3 \
	ECO_ENABLE_SLACK_PS=5 ECO_ENABLE_REACH_UM=40 ECO_ENABLE_CELL=BUFx4f_ASAP7_75t_SL ECO_SLEW_REPEATER_CELL=BUFx4f_ASAP7_75t_L \
	ECO_VT_INPUT=$(if $(filter 1,$(TOP_ECO_ROUTE)),5_$(TOP_ECO_PASSES)_eco_route,5_0_routed)
# Routed wire capacitance of this design against the platform's estimate for the same length
# (record "neva_mac ECO on the routed top", wire capacitance).
TOP_ECO_WIRE_CAP_SCALE ?= 1.15
TOP_ECO_REROUTE_VARS = FLOW_VARIANT=eco ECO_HOLD_MARGIN_PS=10 ECO_SETUP_MARGIN_PS=5 ECO_MAX_BUFFER_PERCENT=20 \
	ECO_CLOCK_SLEW_PS=70

top-eco: ## neva_mac: repair and reroute touched nets, swap cell flavours, on the routed top; then fill, reports and GDS
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_0_routed.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_0_routed.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/5_0_routed.spef
ifeq ($(TOP_ECO_ROUTE),1)
	@# Pass n reads 5_<n-1>_eco_route (5_0_routed for the first) with its SPEF and writes
	@# 5_<n>_eco_route and its SPEF; the first pass's logs keep their names.
	@# A stop on a pin without access (DRT-1231) lists the pin; the route starts again, at most four times.
	set -e; for pass in $$(seq $(TOP_ECO_FIRST_PASS) $(TOP_ECO_PASSES)); do \
	  input=5_$$((pass - 1))_eco_route; [ $$pass -gt 1 ] || input=5_0_routed; \
	  output=5_$${pass}_eco_route; \
	  stem=5_4_eco_route; [ $$pass -eq 1 ] || stem=5_4_eco_route_pass$$pass; \
	  vars="ECO_ROUTE_INPUT=$$input ECO_ROUTE_OUTPUT=$$output"; \
	  $(TOP_ORFS) $(TOP_ECO_VARS) $$vars run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=$$stem; \
	  rm -f $(TOP_ECO_RESULTS)/$${output}_free.txt; \
	  for try in 1 2 3 4; do \
	    if $(TOP_ORFS) $(TOP_ECO_VARS) $$vars run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route_drt.tcl \
	        RUN_LOG_NAME_STEM=$${stem}_drt_$$try; then break; fi; \
	    grep -q 'FLW-0900' $(TOP_WORK)/logs/asap7/neva_mac/eco/$${stem}_drt_$$try.log || exit 1; \
	    [ $$try -lt 4 ] || exit 1; \
	  done; \
	  extract=5_4_eco_extract; [ $$pass -eq 1 ] || extract=5_4_eco_extract_pass$$pass; \
	  $(TOP_ORFS) $(TOP_ECO_VARS) ECO_EXTRACT_INPUT=$$output run RUN_SCRIPT=$(CURDIR)/flow/top/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=$$extract; \
	done
endif
	$(TOP_ORFS) $(TOP_ECO_VARS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt
	$(TOP_ORFS) $(TOP_ECO_VARS) do-finish do-gds

top-eco-reroute: ## neva_mac: repair slew, load, hold and setup on the routed top, reroute, then fill, reports and GDS
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_0_routed.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_0_routed.sdc
	$(TOP_ORFS) $(TOP_ECO_REROUTE_VARS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(TOP_ORFS) $(TOP_ECO_REROUTE_VARS) do-finish do-gds

top-abstract: ## neva_mac: abstract LEF of the routed top in build/top/views
	mkdir -p $(TOP_WORK)/views
	ABSTRACT_DB=$(TOP_FINAL_RESULTS)/6_final.odb ABSTRACT_LEF=$(TOP_WORK)/views/neva_mac.lef \
		$(TOP_OPENROAD) flow/top/write_abstract.tcl

# The feed points follow the M9 straps of the routed top, so the file is written again
# whenever the grid or the die changes.
top-power-sources: ## neva_mac: regenerate signoff/neva_mac.sources.toml (bump feed points) from the routed top
	POWER_DB=$(TOP_FINAL_RESULTS)/6_final.odb POWER_OUT=signoff/neva_mac.sources.toml \
		$(TOP_OPENROAD) scripts/power_sources.tcl

# REPORTS AND CHECKS
top-timing: ## neva_mac: placed timing in func mode at SS and FF, worst paths and SLVT share
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/top/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing run

top-port-skew: ## neva_mac: port registers' clock arrivals at SS against their mean, after the tree (PORT_SKEW_DB=...)
	PORT_SKEW_DB=$(abspath $(or $(PORT_SKEW_DB),$(TOP_RESULTS)/4_cts.odb)) \
		$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/top/port_skew.tcl RUN_LOG_NAME_STEM=port_skew run

top-check: ## neva_mac: placed top against the floorplan targets
	TOP_CHECK_ODB=$(TOP_RESULTS)/3_place.odb TOP_CHECK_CONFIG=$(CURDIR)/flow/top/config.mk \
		$(TOP_OPENROAD) scripts/check_floorplan_top.tcl

top-picture: ## neva_mac: picture of the placed top in runs/
	TOP_PICTURE_ODB=$(TOP_RESULTS)/3_place.odb TOP_PICTURE_DEF=$(TOP_WORK)/3_place.def \
		$(TOP_OPENROAD) flow/top/write_def.tcl
	$(PYTHON_EXE) flow/top/picture.py $(TOP_WORK)/3_place.def runs/neva_mac_placed.png $(TOP_LEFS)

top-routed-picture: ## neva_mac: picture of the routed top in runs/
	$(PYTHON_EXE) flow/common/save_routed_picture.py $(TOP_FINAL_RESULTS)/6_final.gds runs/neva_mac_routed.png

# CI
# A fresh run through detailed placement on the tile's current views, then the floorplan
# check. Global placement alone leaves cells in the keep-outs until legalization.
ci-top: ## neva_mac: CI flow from RTL through detailed placement, with the floorplan check
	rm -rf $(TOP_CI_WORK)
	$(TOP_ORFS) WORK_HOME=$(TOP_CI_WORK) place
	TOP_CHECK_ODB=$(TOP_CI_RESULTS)/3_place.odb TOP_CHECK_CONFIG=$(CURDIR)/flow/top/config.mk \
		$(TOP_OPENROAD) scripts/check_floorplan_top.tcl
