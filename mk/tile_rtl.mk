TILE_RTL_BUILD := build/tile_rtl
TILE_RTL_FILES := rtl/clock_gate.sv rtl/mac_unit.sv rtl/mod63_checker.sv rtl/mac_tile.sv
TILE_RTL_MODELS := tb/models/ICGx1_ASAP7_75t_L.v
TILE_RTL_BENCH := tb/mac_tile_tb.sv
TILE_RTL_PERIOD_NS ?= 0.943

# SS LVT libraries for trial synthesis, unpacked under the build tree
TILE_RTL_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TILE_RTL_SEQ_LIB := $(TILE_RTL_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TILE_RTL_COMB_LIBS := $(addprefix $(TILE_RTL_BUILD)/lib/asap7sc7p5t_, \
  AO_LVT_SS_nldm_211120.lib INVBUF_LVT_SS_nldm_220122.lib \
  OA_LVT_SS_nldm_211120.lib SIMPLE_LVT_SS_nldm_211120.lib)
TILE_RTL_DONT_USE := -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7_75t_*
TILE_RTL_ADDER_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

.PHONY: tile-lint tile-sim tile-trial-synth

tile-lint: ## lint the tile RTL with Verilator and read it with yosys read_slang
	@mkdir -p $(TILE_RTL_BUILD)
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module mac_tile $(TILE_RTL_FILES) $(TILE_RTL_MODELS)
	yosys -q -l $(TILE_RTL_BUILD)/read_slang.log -p "read_liberty -lib $(TILE_RTL_SEQ_LIB); \
	  read_slang --keep-hierarchy --top mac_tile $(TILE_RTL_FILES); hierarchy -check -top mac_tile"

$(TILE_RTL_BUILD)/sim/Vmac_tile_tb: $(TILE_RTL_FILES) $(TILE_RTL_MODELS) $(TILE_RTL_BENCH)
	@mkdir -p $(TILE_RTL_BUILD)/sim
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-WIDTHTRUNC \
	  --top-module mac_tile_tb --Mdir $(TILE_RTL_BUILD)/sim -o Vmac_tile_tb \
	  $(TILE_RTL_MODELS) $(TILE_RTL_FILES) $(TILE_RTL_BENCH) > $(TILE_RTL_BUILD)/sim/build.log 2>&1 \
	  || { tail -40 $(TILE_RTL_BUILD)/sim/build.log; exit 1; }

tile-sim: $(TILE_RTL_BUILD)/sim/Vmac_tile_tb ## run the tile testbench
	$(TILE_RTL_BUILD)/sim/Vmac_tile_tb +verilator+quiet +period_ns=$(TILE_RTL_PERIOD_NS) | tee $(TILE_RTL_BUILD)/sim/run.log
	@grep -v '^- ' $(TILE_RTL_BUILD)/sim/run.log | tail -1 | grep -qx 'BENCH PASS'

$(TILE_RTL_BUILD)/lib/%.lib: $(TILE_RTL_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# Trial synthesis only: generic synth, flip-flop mapping and abc against the SS LVT libraries
$(TILE_RTL_BUILD)/synth_rows%.log: $(TILE_RTL_FILES) $(TILE_RTL_COMB_LIBS)
	yosys -q -l $@ -p "read_liberty -lib $(TILE_RTL_SEQ_LIB); \
	  read_slang --keep-hierarchy --top mac_tile -G ROWS=$* $(TILE_RTL_FILES); \
	  hierarchy -check -top mac_tile; synth -top mac_tile -booth -extra-map $(TILE_RTL_ADDER_MAP); \
	  rename -wire; opt -purge; \
	  dfflibmap -liberty $(TILE_RTL_SEQ_LIB) $(TILE_RTL_DONT_USE); opt; \
	  abc -D 943 $(addprefix -liberty ,$(TILE_RTL_COMB_LIBS) $(TILE_RTL_SEQ_LIB)) $(TILE_RTL_DONT_USE); \
	  opt_clean -purge; tee -o $(TILE_RTL_BUILD)/synth_rows$*.stat stat -top mac_tile; \
	  write_verilog -noattr $(TILE_RTL_BUILD)/synth_rows$*.v"

tile-trial-synth: $(TILE_RTL_BUILD)/synth_rows4.log $(TILE_RTL_BUILD)/synth_rows3.log ## trial synthesis cell counts at ROWS 4 and 3
	@for rows in 4 3; do \
	  printf 'ROWS=%s ' $$rows; \
	  awk '/design hierarchy/ {h = 1} h && $$2 == "mac_tile" {print $$1, "cells"; exit}' $(TILE_RTL_BUILD)/synth_rows$$rows.stat; \
	done
