TOP_RTL_BUILD := build/top_rtl
TOP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_RTL_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TOP_RTL_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv
TOP_RTL_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: top-lint top-smoke top-cells

top-lint: ## Lint the top-level RTL with Verilator and Yosys (slang frontend)
	mkdir -p $(TOP_RTL_BUILD)
	verilator --lint-only -Wall --top-module neva_mac $(TOP_RTL_FILES) $(TOP_RTL_MODELS)
	yosys -q -l $(TOP_RTL_BUILD)/lint_yosys.log \
	  -p 'read_slang $(TOP_RTL_FILES) $(TOP_RTL_MODELS) --top neva_mac' \
	  -p 'hierarchy -check -top neva_mac' \
	  -p 'proc'

top-smoke: ## Run the smoke test of the top-level testbench on the RTL
	mkdir -p $(TOP_RTL_BUILD)
	verilator --binary --timing --assert -Wno-fatal -j 3 --top-module neva_mac_tb \
	  -Mdir $(TOP_RTL_BUILD)/smoke_obj -o smoke \
	  $(TOP_RTL_BENCH) $(TOP_RTL_FILES) $(TOP_RTL_MODELS)
	$(TOP_RTL_BUILD)/smoke_obj/smoke +test=smoke +period_ns=0.943 +verilator+quiet | tee $(TOP_RTL_BUILD)/smoke.log
	grep -v '^- ' $(TOP_RTL_BUILD)/smoke.log | tail -n 1 | grep -qx 'BENCH PASS'

top-cells: ## Count the top-level cells after a generic synthesis, with mac_tile as a black box
	mkdir -p $(TOP_RTL_BUILD)
	yosys -q -l $(TOP_RTL_BUILD)/cells.log \
	  -p 'read_liberty -lib $(TOP_RTL_LIBS)/fakeram7_256x32.lib $(TOP_RTL_LIBS)/fakeram_256x128.lib $(TOP_RTL_LIBS)/fakeregfile_128x64.lib $(TOP_RTL_LIBS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib' \
	  -p 'read_slang $(TOP_RTL_FILES) --top neva_mac --blackboxed-module mac_tile' \
	  -p 'synth -top neva_mac -flatten' \
	  -p 'tee -o $(TOP_RTL_BUILD)/cells.txt stat'
	grep -E '^ +[0-9]+ +cells$$' $(TOP_RTL_BUILD)/cells.txt | tail -n 1
