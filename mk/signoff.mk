.PHONY: signoff signoff-tile signoff-top handoff

# SIGN-OFF
# Every level from RTL to GDS, the tile first because the top reads its views,
# then the sign-off command on each level and the project's own checks.
signoff-tile: ## rebuild mac_tile to GDS, write its views, run sign-off on it
	$(MAKE) tile-synth tile-floorplan tile-place tile-cts tile-route tile-final
	$(MAKE) tile-abstract TILE_VIEW_SOURCE=6_final
	signoff run signoff/mac_tile.toml -j 8 --out build/signoff/mac_tile

signoff-top: ## rebuild neva_mac to GDS with the ECO stage (TOP_ECO=0 leaves it out), and run sign-off on it
	$(MAKE) top-synth top-floorplan top-place top-cts top-route top-final $(if $(filter 1,$(TOP_ECO)),top-eco) top-abstract
	signoff run signoff/neva_mac.toml -j 8 -D top_final=$(TOP_FINAL_RESULTS) --out build/signoff/neva_mac

signoff: ## every level to GDS, sign-off on each, and the project's own checks
	status=0; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) signoff-top || status=1; \
	for check in tile-slice-report tile-check top-check slvt-share reset-xcheck scan-flush flat-timing; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# Every view is built from the final databases and sign-off runs that make signoff leaves; a
# missing one stops the target. HANDOFF_TILE_RUN and HANDOFF_TOP_RUN name other runs of the
# same databases.
HANDOFF ?= build/handoff
HANDOFF_TILE_RUN ?= build/signoff/mac_tile
HANDOFF_TOP_RUN ?= build/signoff/neva_mac
HANDOFF_CORES ?= 4
HANDOFF_DIR = $(abspath $(HANDOFF))
HANDOFF_SOURCES = $(HANDOFF_DIR)/work/sources.tsv
HANDOFF_OPENROAD = openroad -exit -no_splash -no_init -threads $(HANDOFF_CORES)
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_CORNER_ss = SS
HANDOFF_CORNER_ff = FF

# $(call handoff_copy,SOURCE,NAME) copies one view and lists its source for the manifest.
define handoff_copy
	cp $(1) $(HANDOFF_DIR)/$(2)
	printf '%s\t%s\t%s\n' $(2) $(abspath $(1)) copy >> $(HANDOFF_SOURCES)

endef

handoff: ## hand-off views of both levels into build/handoff (HANDOFF=...), checked against sign-off
	test -n "$(HANDOFF)"
	test ! -e $(HANDOFF_DIR) || test -f $(HANDOFF_DIR)/work/sources.tsv \
		|| { echo "$(HANDOFF_DIR) exists and is not a hand-off folder; not emptied"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/work
	: > $(HANDOFF_SOURCES)

# TILE LAYOUT AND NETLIST
	$(call handoff_copy,$(TILE_RESULTS)/6_final.gds,mac_tile.gds)
	$(call handoff_copy,$(TILE_RESULTS)/6_final.v,mac_tile.v)

# TILE ABSTRACT AND LIBERTY
# Written again from the routed tile and its extracted parasitics, one corner a session as
# tile-abstract does, so that the check below proves them equal to the views the top read.
	test -r $(TILE_RESULTS)/6_final.odb && test -r $(TILE_RESULTS)/6_final.spef
	for corner in slow fast; do \
	  VIEWS_DB=$(TILE_RESULTS)/6_final.odb VIEWS_SPEF=$(TILE_RESULTS)/6_final.spef \
	  VIEWS_CORNER=$$corner VIEWS_DIR=$(HANDOFF_DIR) \
	  $(TILE_ORFS) WORK_HOME=$(HANDOFF_DIR)/work NUM_CORES=$(HANDOFF_CORES) \
	    RUN_SCRIPT=$(CURDIR)/flow/tile/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner run > /dev/null \
	    || { echo "tile views at $$corner failed (log in $(HANDOFF_DIR)/work/logs)"; exit 1; }; \
	done
	for view in mac_tile.lef mac_tile_ss.lib mac_tile_ff.lib; do \
	  printf '%s\t%s\t%s\n' $$view $(TILE_RESULTS)/6_final.odb flow/tile/write_views.tcl >> $(HANDOFF_SOURCES); \
	done

# TOP LAYOUT, NETLIST AND ABSTRACT
	$(call handoff_copy,$(TOP_FINAL_RESULTS)/6_final.gds,neva_mac.gds)
	$(call handoff_copy,$(TOP_FINAL_RESULTS)/6_final.v,neva_mac.v)
	test -r $(TOP_FINAL_RESULTS)/6_final.odb
	ABSTRACT_DB=$(TOP_FINAL_RESULTS)/6_final.odb ABSTRACT_LEF=$(HANDOFF_DIR)/neva_mac.lef \
		$(HANDOFF_OPENROAD) flow/top/write_abstract.tcl > $(HANDOFF_DIR)/work/neva_mac_abstract.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/work/neva_mac_abstract.log; exit 1; }
	printf '%s\t%s\t%s\n' neva_mac.lef $(TOP_FINAL_RESULTS)/6_final.odb flow/top/write_abstract.tcl >> $(HANDOFF_SOURCES)

# PARASITICS
# Sign-off's own extraction at each corner, which its timing read. ASAP7 has one rule set, so
# the corners' files hold the same values.
	$(foreach corner,ss ff,$(call handoff_copy,$(HANDOFF_TILE_RUN)/parasitics/$(HANDOFF_CORNER_$(corner)).spef,mac_tile_$(corner).spef))
	$(foreach corner,ss ff,$(call handoff_copy,$(HANDOFF_TOP_RUN)/parasitics/$(HANDOFF_CORNER_$(corner)).spef,neva_mac_$(corner).spef))

# CONSTRAINTS
# The committed SDC of each mode, and the same as sign-off read it at each corner, with the
# port delays' reference pins resolved.
	$(foreach design,mac_tile neva_mac,$(foreach mode,func shift,$(call handoff_copy,constraints/$(design)_$(mode).sdc,$(design)_$(mode).sdc)))
	$(foreach mode,func shift,$(foreach corner,ss ff,$(call handoff_copy,$(HANDOFF_TILE_RUN)/timing/$(mode)/$(HANDOFF_CORNER_$(corner))/effective.sdc,mac_tile_$(mode)_$(corner).sdc)))
	$(foreach mode,func shift,$(foreach corner,ss ff,$(call handoff_copy,$(HANDOFF_TOP_RUN)/timing/$(mode)/$(HANDOFF_CORNER_$(corner))/effective.sdc,neva_mac_$(mode)_$(corner).sdc)))

# SCAN CHAINS
	$(call handoff_copy,$(TILE_RESULTS)/scan_chains.tsv,mac_tile_scan_chains.tsv)
	$(call handoff_copy,$(TOP_RESULTS)/scan_chains.tsv,neva_mac_scan_chains.tsv)

# SLICING
# A slice report under its goal is handed off as it stands; any other failure stops here.
	$(call handoff_copy,$(TILE_RESULTS)/slice_slots.tsv,slice_slots.tsv)
	$(call handoff_copy,flow/tile/slice_registers.tcl,slice_registers.tcl)
	$(call handoff_copy,scripts/slice_report.tcl,slice_report.tcl)
	SLICE_DB=$(TILE_RESULTS)/3_place.odb SLICE_SLOTS=$(TILE_RESULTS)/slice_slots.tsv \
		$(HANDOFF_OPENROAD) scripts/slice_report.tcl > $(HANDOFF_DIR)/slice_report.txt 2>&1 \
		|| grep -q '^SLICE REPORT FAIL: .* under the goal' $(HANDOFF_DIR)/slice_report.txt
	printf '%s\t%s\t%s\n' slice_report.txt $(TILE_RESULTS)/3_place.odb scripts/slice_report.tcl >> $(HANDOFF_SOURCES)

# CHECK AND MANIFEST
	$(HANDOFF_PYTHON) scripts/handoff_check.py $(HANDOFF_DIR) $(HANDOFF_TILE_RUN) $(HANDOFF_TOP_RUN) top_final=$(TOP_FINAL_RESULTS) \
		| tee $(HANDOFF_DIR)/work/check.log; test $${PIPESTATUS[0]} -eq 0
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR)
