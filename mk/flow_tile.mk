TILE_WORK := $(CURDIR)/build/tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/mac_tile/base
TILE_CI_WORK := $(TILE_WORK)/ci
TILE_CI_RESULTS := $(TILE_CI_WORK)/results/asap7/mac_tile/base
TILE_VIEWS ?= $(TILE_WORK)/views
TILE_VIEW_SOURCE ?= 6_final
TILE_VIEW_DB ?= $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb

# The platform's own list also bars ICG* and SDF*, which the tile instantiates or swaps in.
# DFFHQx4 has no scan twin, so synthesis must not map flops to it.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(TILE_DONT_USE)'

TILE_OPENROAD = openroad -exit -no_splash -no_init

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-slice-report tile-check tile-picture tile-routed-picture tile-abstract ci-tile

# FLOW
tile-synth: ## mac_tile: synthesis
	$(TILE_ORFS) WORK_HOME=$(TILE_WORK) synth

tile-floorplan: ## mac_tile: floorplan, scan swap, taps and power grid
	$(TILE_ORFS) WORK_HOME=$(TILE_WORK) floorplan

tile-place: ## mac_tile: placement through detailed placement
	$(TILE_ORFS) WORK_HOME=$(TILE_WORK) place

tile-cts: ## mac_tile: clock tree and timing repair
	$(TILE_ORFS) WORK_HOME=$(TILE_WORK) cts

tile-route: ## mac_tile: global route with repair, detailed route and fill
	$(TILE_ORFS) WORK_HOME=$(TILE_WORK) route

tile-final: ## mac_tile: final database, DEF, SPEF and GDS
	$(TILE_ORFS) WORK_HOME=$(TILE_WORK) finish

# REPORTS AND CHECKS
tile-slice-report: ## mac_tile: sliced registers against their slots after detailed placement
	SLICE_DB=$(TILE_RESULTS)/3_place.odb SLICE_SLOTS=$(TILE_RESULTS)/slice_slots.tsv \
		$(TILE_OPENROAD) scripts/slice_report.tcl

tile-check: ## mac_tile: placed tile against the floorplan and scan targets
	TILE_DB=$(TILE_RESULTS)/3_place.odb TILE_CONFIG=flow/tile/config.mk \
		$(TILE_OPENROAD) scripts/check_floorplan_tile.tcl

tile-picture: ## mac_tile: picture of the placed tile in build/tile
	PICTURE_DB=$(TILE_RESULTS)/3_place.odb PICTURE_BOXES=$(TILE_WORK)/placed_boxes.tsv \
		$(TILE_OPENROAD) flow/tile/save_picture.tcl
	$(PYTHON_EXE) flow/tile/save_picture.py $(TILE_WORK)/placed_boxes.tsv $(TILE_WORK)/mac_tile_placed.png

tile-routed-picture: ## mac_tile: picture of the routed tile in build/tile
	$(PYTHON_EXE) flow/common/save_routed_picture.py $(TILE_RESULTS)/6_final.gds $(TILE_WORK)/mac_tile_routed.png

# VIEWS
# Each corner is written in a session of its own.
tile-abstract: ## mac_tile: abstract LEF and SS and FF Liberty for the top
	for corner in slow typical fast; do \
		VIEWS_DB=$(TILE_VIEW_DB) VIEWS_CORNER=$$corner VIEWS_DIR=$(TILE_VIEWS) \
		VIEWS_SPEF=$(if $(filter 6_final,$(TILE_VIEW_SOURCE)),$(TILE_RESULTS)/6_final.spef) \
		$(TILE_ORFS) WORK_HOME=$(TILE_WORK) RUN_SCRIPT=$(CURDIR)/flow/tile/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

# CI
# A fresh run from RTL to global placement, then the constraint, macro and supply checks with
# every SDC, and the floorplan check. The endpoint check is skipped for the shift SDC (see
# ci_checks.tcl) and for the views SDC, which carries no port delays because the views are arcs.
ci-tile: ## mac_tile: CI flow from RTL through global placement, with its checks
	rm -rf $(TILE_CI_WORK)
	$(TILE_ORFS) WORK_HOME=$(TILE_CI_WORK) 3_3_place_gp
	cp $(TILE_CI_RESULTS)/3_3_place_gp.odb $(TILE_CI_WORK)/placed.odb
	for sdc in mac_tile mac_tile_func mac_tile_shift mac_tile_views; do \
		CI_DB=$(TILE_CI_WORK)/placed.odb CI_SDC=$(CURDIR)/constraints/$$sdc.sdc \
		CI_ENDPOINTS=$$(case $$sdc in mac_tile_shift|mac_tile_views) echo 0;; *) echo 1;; esac) \
		$(TILE_ORFS) WORK_HOME=$(TILE_CI_WORK) RUN_SCRIPT=$(CURDIR)/flow/tile/ci_checks.tcl \
			RUN_LOG_NAME_STEM=ci_$$sdc run || exit 1; \
	done
	TILE_DB=$(TILE_CI_WORK)/placed.odb TILE_CONFIG=flow/tile/config.mk \
		$(TILE_OPENROAD) scripts/check_floorplan_tile.tcl
