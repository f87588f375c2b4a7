CHECKS_BUILD := $(BUILD)/checks
CHECK_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_OPENROAD := TMPDIR=/tmp QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4
CHECK_STA := sta -no_init -no_splash -threads 4 -exit
CHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# the latest database of a level, or its final one when none exists yet, so that the check fails
latest_odb = $(or $(firstword $(wildcard $(1)/final.odb $(1)/5_place.odb $(1)/4_scan.odb)),$(1)/final.odb)

.PHONY: checks check-scan-tile check-scan-top check-xprop check-xprop-netlist check-vt-tile check-vt-top \
	check-flat-timing check-flat-timing-estimate check-cases

checks: check-scan-tile check-scan-top check-xprop check-vt-tile check-vt-top check-flat-timing

# cell models
# Every Vt at TT, from the Liberty functions. The clock gates come from checks/models/asap7_icg.v.
CHECK_CELLS := $(CHECKS_BUILD)/cells/asap7_cells.v
$(CHECK_CELLS):
	mkdir -p $(@D)/lib
	for vt in LVT RVT SLVT; do \
		for group in AO INVBUF OA SIMPLE; do zcat $(CHECK_LIBRARY)/asap7sc7p5t_$${group}_$${vt}_TT_nldm_*.lib.gz > $(@D)/lib/$${group}_$${vt}.lib || exit 1; done; \
		cp $(CHECK_LIBRARY)/asap7sc7p5t_SEQ_$${vt}_TT_nldm_220123.lib $(@D)/lib/SEQ_$${vt}.lib || exit 1; \
	done
	yosys -q -p 'read_liberty -ignore_miss_func $(@D)/lib/*.lib; write_verilog -noattr $@.partial'
	mv $@.partial $@
CHECK_MODELS := $(CHECK_CELLS) checks/models/asap7_icg.v

# scan shift
SCAN_TILE_ODB ?= $(call latest_odb,$(TILE_BUILD))
SCAN_TOP_ODB ?= $(call latest_odb,$(TOP_BUILD))
SCAN_TILE_BUILD ?= $(CHECKS_BUILD)/scan_tile
SCAN_TOP_BUILD ?= $(CHECKS_BUILD)/scan_top
SCAN_TILE_CHAINS ?= $(TILE_BUILD)/scan_chains.txt
SCAN_TOP_REPORT ?= $(TOP_BUILD)/reports/4_scan.rpt

$(SCAN_TILE_BUILD)/vjet_tile.v: $(SCAN_TILE_ODB) checks/scan_shift/write_netlist.tcl
	mkdir -p $(@D)
	@echo "tile netlist from $<"
	CHECK_ODB=$< CHECK_NETLIST=$@ $(CHECK_OPENROAD) checks/scan_shift/write_netlist.tcl > $(@D)/write_netlist.log

$(SCAN_TOP_BUILD)/vjet_top.v: $(SCAN_TOP_ODB) checks/scan_shift/write_netlist.tcl
	mkdir -p $(@D)
	@echo "top netlist from $<"
	CHECK_ODB=$< CHECK_NETLIST=$@ $(CHECK_OPENROAD) checks/scan_shift/write_netlist.tcl > $(@D)/write_netlist.log

check-scan-tile: $(SCAN_TILE_BUILD)/vjet_tile.v $(CHECK_MODELS)
	python3 checks/scan_shift/scan_shift.py --level tile --netlist $< --tile-chains $(SCAN_TILE_CHAINS) \
		--models $(CHECK_MODELS) tb/models/fakeram_256x64.sv --build $(SCAN_TILE_BUILD)

check-scan-top: $(SCAN_TOP_BUILD)/vjet_top.v $(SCAN_TILE_BUILD)/vjet_tile.v $(CHECK_MODELS)
	python3 checks/scan_shift/scan_shift.py --level top --netlist $< \
		--tile-netlist $(SCAN_TILE_BUILD)/vjet_tile.v --tile-chains $(SCAN_TILE_CHAINS) \
		--top-report $(SCAN_TOP_REPORT) --timeout 2400 \
		--models $(CHECK_MODELS) tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv --build $(SCAN_TOP_BUILD)

# four-state simulation
# check-xprop runs the RTL. check-xprop-netlist runs the top's and the tile's netlists with the same bench.
XPROP_CASE ?= tests/cases/smoke
XPROP_BUILD ?= $(CHECKS_BUILD)/xprop
XPROP_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
XPROP_TOP_NETLIST ?= $(SCAN_TOP_BUILD)/vjet_top.v
XPROP_TILE_NETLIST ?= $(SCAN_TILE_BUILD)/vjet_tile.v
XPROP_SIMULATE = mkdir -p $(XPROP_BUILD) && \
	timeout 900 iverilog -g2012 -o $(XPROP_BUILD)/$(1).vvp -s xprop_tb -Pxprop_tb.CASE=\"$(XPROP_CASE)\" \
		checks/xprop/xprop_tb.sv $(2) > $(XPROP_BUILD)/$(1).compile.log 2>&1; \
	status=$$?; grep -v "sorry: constant selects" $(XPROP_BUILD)/$(1).compile.log | head -20; \
	if [ $$status -ne 0 ]; then echo "xprop FAIL: iverilog stopped with status $$status"; exit 1; fi; \
	timeout 1800 vvp -n $(XPROP_BUILD)/$(1).vvp > $(XPROP_BUILD)/$(1).log 2>&1; \
	status=$$?; grep -v "^WARNING: .*readmemh" $(XPROP_BUILD)/$(1).log; \
	[ $$status -eq 0 ] && grep -q "^xprop PASS$$" $(XPROP_BUILD)/$(1).log && ! grep -q "xprop FAIL" $(XPROP_BUILD)/$(1).log

# Icarus 13 cannot parse some of the RTL's SystemVerilog (an array element's part-select), so Yosys's
# SystemVerilog front end elaborates it first, without mapping, and Icarus runs the result.
XPROP_ELABORATE := read_verilog -lib checks/models/asap7_icg.v; \
	read_slang tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv $(XPROP_RTL) --top vjet_top --empty-blackboxes; \
	hierarchy -check -top vjet_top; proc; opt_clean;
$(XPROP_BUILD)/vjet_rtl.v: $(XPROP_RTL) tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv checks/models/asap7_icg.v
	mkdir -p $(@D)
	yosys -q -l $(@D)/elaborate.log -p '$(XPROP_ELABORATE) write_verilog -noattr $@.partial'
	mv $@.partial $@

check-xprop: $(XPROP_BUILD)/vjet_rtl.v checks/models/asap7_icg.v
	@$(call XPROP_SIMULATE,rtl,$(XPROP_BUILD)/vjet_rtl.v checks/models/asap7_icg.v)

check-xprop-netlist: $(XPROP_TOP_NETLIST) $(XPROP_TILE_NETLIST) $(CHECK_MODELS)
	python3 -c "import re, sys; print(''.join(f'module {name}; endmodule\n' for name in sorted(set(re.findall(r'^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s', open(sys.argv[1]).read() + open(sys.argv[2]).read(), re.M)))), end='')" \
		$(XPROP_TOP_NETLIST) $(XPROP_TILE_NETLIST) > $(XPROP_BUILD)/physical_cells.v
	@$(call XPROP_SIMULATE,netlist,$(XPROP_BUILD)/physical_cells.v $(CHECK_MODELS) tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv $(XPROP_TILE_NETLIST) $(XPROP_TOP_NETLIST))

# Vt mix and leakage
VT_TILE_ODB ?= $(call latest_odb,$(TILE_BUILD))
VT_TOP_ODB ?= $(call latest_odb,$(TOP_BUILD))

check-vt-tile: $(VT_TILE_ODB)
	@mkdir -p $(CHECKS_BUILD)/vt
	CHECK_ODB=$< $(CHECK_OPENROAD) checks/vt_mix.tcl > $(CHECKS_BUILD)/vt/tile.log 2>&1; \
	status=$$?; grep -v "^\[WARNING\|^  " $(CHECKS_BUILD)/vt/tile.log | sed -n '/^database/,$$p;/^Error/p'; exit $$status

# the tiles count at the leakage that the tile's own check measured
check-vt-top: $(VT_TOP_ODB) check-vt-tile
	@mkdir -p $(CHECKS_BUILD)/vt
	CHECK_ODB=$< CHECK_VIEWS=$(TILE_BUILD)/vjet_tile_typical.lib \
	CHECK_BLOCK_LEAKAGE="vjet_tile $$(sed -n 's/^TT leakage \([0-9.]*\) mW, macros included$$/\1/p' $(CHECKS_BUILD)/vt/tile.log)" \
	$(CHECK_OPENROAD) checks/vt_mix.tcl > $(CHECKS_BUILD)/vt/top.log 2>&1; \
	status=$$?; grep -v "^\[WARNING\|^  " $(CHECKS_BUILD)/vt/top.log | sed -n '/^database/,$$p;/^Error/p'; exit $$status

# flat timing
# One sta session for each mode and corner. A level's final.v is used where it exists, else its
# netlist is written from final.odb.
FLAT_MODES := func shift
FLAT_CORNERS := slow fast typical
FLAT_BUILD ?= $(CHECKS_BUILD)/flat
FLAT_SDC_DIR ?= constraints
FLAT_IDEAL_CLOCKS ?= 0
FLAT_TOP_NETLIST ?= $(or $(wildcard $(TOP_BUILD)/final.v),$(FLAT_BUILD)/vjet_top.v)
FLAT_TILE_NETLIST ?= $(or $(wildcard $(TILE_BUILD)/final.v),$(FLAT_BUILD)/vjet_tile.v)
FLAT_TOP_SPEF_DIR ?= $(TOP_BUILD)
FLAT_TILE_SPEF_DIR ?= $(TILE_BUILD)
# the port budgets' reference register is found on the top with the tiles' views
FLAT_TILE_VIEW_DIR ?= $(TILE_BUILD)
# the final stages write final_CORNER.spef at the top and vjet_tile_CORNER.spef with the tile's views
FLAT_TOP_SPEF_PREFIX ?= final_
FLAT_TILE_SPEF_PREFIX ?= vjet_tile_

$(FLAT_BUILD)/vjet_top.v: $(TOP_BUILD)/final.odb checks/scan_shift/write_netlist.tcl
	mkdir -p $(@D)
	CHECK_ODB=$< CHECK_NETLIST=$@ $(CHECK_OPENROAD) checks/scan_shift/write_netlist.tcl > $@.log

$(FLAT_BUILD)/vjet_tile.v: $(TILE_BUILD)/final.odb checks/scan_shift/write_netlist.tcl
	mkdir -p $(@D)
	CHECK_ODB=$< CHECK_NETLIST=$@ $(CHECK_OPENROAD) checks/scan_shift/write_netlist.tcl > $@.log

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))
.PHONY: $(FLAT_RUNS)

check-flat-timing:
	@failed=0; for run in $(FLAT_RUNS); do $(CHECK_MAKE) $$run || failed=$$((failed + 1)); done; \
	if [ $$failed -ne 0 ]; then echo "flat timing FAIL: $$failed of $(words $(FLAT_RUNS)) sessions"; exit 1; fi

$(FLAT_RUNS): flat-timing-%: $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST)
	@mkdir -p $(FLAT_BUILD)
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/vjet_top_$$mode.sdc \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/$(FLAT_TOP_SPEF_PREFIX)$$corner.spef \
	FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_DIR)/$(FLAT_TILE_SPEF_PREFIX)$$corner.spef \
	FLAT_TILE_VIEW=$(FLAT_TILE_VIEW_DIR)/vjet_tile_$$corner.lib \
	FLAT_REPORT=$(FLAT_BUILD)/$*/report FLAT_STA="$(CHECK_STA)" \
	FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) TMPDIR=/tmp checks/flat_timing/session.sh > $(FLAT_BUILD)/$*.log 2>&1; \
	status=$$?; grep -E "^(reference|flat timing|drivers|Error)" $(FLAT_BUILD)/$*.log; \
	if [ $$status -ne 0 ]; then grep -q "^flat timing FAIL" $(FLAT_BUILD)/$*.log || echo "flat timing FAIL: $* stopped with status $$status"; exit 1; fi

# Before routing, the same sessions run on the placed databases with placement-estimated
# parasitics, one SPEF for all three corners, and ideal clocks.
FLAT_ESTIMATE_BUILD := $(CHECKS_BUILD)/flat_estimate
FLAT_ESTIMATE_TILE_ODB ?= $(TILE_BUILD)/5_place.odb
FLAT_ESTIMATE_TOP_ODB ?= $(TOP_BUILD)/5_place.odb
FLAT_ESTIMATE = mkdir -p $(FLAT_ESTIMATE_BUILD)/$(1) && \
	CHECK_ODB=$(2) CHECK_VIEWS="$(3)" CHECK_SPEF=$(FLAT_ESTIMATE_BUILD)/$(1)/slow.spef CHECK_NETLIST=$(FLAT_ESTIMATE_BUILD)/$(1)/vjet_$(1).v \
	$(CHECK_OPENROAD) checks/flat_timing/estimate.tcl > $(FLAT_ESTIMATE_BUILD)/$(1)/estimate.log 2>&1 && \
	cp $(FLAT_ESTIMATE_BUILD)/$(1)/slow.spef $(FLAT_ESTIMATE_BUILD)/$(1)/fast.spef && \
	cp $(FLAT_ESTIMATE_BUILD)/$(1)/slow.spef $(FLAT_ESTIMATE_BUILD)/$(1)/typical.spef

check-flat-timing-estimate: $(FLAT_ESTIMATE_TILE_ODB) $(FLAT_ESTIMATE_TOP_ODB)
	$(call FLAT_ESTIMATE,tile,$(FLAT_ESTIMATE_TILE_ODB),)
	$(call FLAT_ESTIMATE,top,$(FLAT_ESTIMATE_TOP_ODB),$(TILE_BUILD)/vjet_tile_typical.lib)
	$(CHECK_MAKE) check-flat-timing FLAT_BUILD=$(FLAT_ESTIMATE_BUILD)/timing FLAT_IDEAL_CLOCKS=1 \
		FLAT_TOP_NETLIST=$(FLAT_ESTIMATE_BUILD)/top/vjet_top.v FLAT_TILE_NETLIST=$(FLAT_ESTIMATE_BUILD)/tile/vjet_tile.v \
		FLAT_TOP_SPEF_DIR=$(FLAT_ESTIMATE_BUILD)/top FLAT_TILE_SPEF_DIR=$(FLAT_ESTIMATE_BUILD)/tile \
		FLAT_TOP_SPEF_PREFIX= FLAT_TILE_SPEF_PREFIX=

# bad inputs
# Each case must make its check fail, so the target fails when a check passes on it.
CASES_BUILD := $(CHECKS_BUILD)/cases
CASE_EXPECT_FAIL = if $(CHECK_MAKE) $(1) > $(CASES_BUILD)/$(2).log 2>&1; then \
		echo "case $(2): the check passed on a bad input"; exit 1; fi; \
	grep -E "FAIL|Error" $(CASES_BUILD)/$(2).log | tail -5; echo "case $(2): failed as it must"

check-cases: $(SCAN_TILE_ODB) $(VT_TILE_ODB)
	mkdir -p $(CASES_BUILD)/scan_bypass $(CASES_BUILD)/vt_low_rvt
	CHECK_ODB=$(SCAN_TILE_ODB) CHECK_CHAINS=$(SCAN_TILE_CHAINS) CHECK_EDITED=$(CASES_BUILD)/scan_bypass/vjet_tile.odb \
		$(CHECK_OPENROAD) tests/cases/scan_bypass/edit.tcl > $(CASES_BUILD)/scan_bypass/edit.log
	@$(call CASE_EXPECT_FAIL,check-scan-tile SCAN_TILE_ODB=$(CASES_BUILD)/scan_bypass/vjet_tile.odb SCAN_TILE_BUILD=$(CASES_BUILD)/scan_bypass,scan_bypass)
	CHECK_ODB=$(VT_TILE_ODB) CHECK_EDITED=$(CASES_BUILD)/vt_low_rvt/vjet_tile.odb \
		$(CHECK_OPENROAD) tests/cases/vt_low_rvt/edit.tcl > $(CASES_BUILD)/vt_low_rvt/edit.log
	@$(call CASE_EXPECT_FAIL,check-vt-tile VT_TILE_ODB=$(CASES_BUILD)/vt_low_rvt/vjet_tile.odb,vt_low_rvt)
	@$(call CASE_EXPECT_FAIL,check-xprop XPROP_CASE=tests/cases/xprop_unknown XPROP_BUILD=$(CASES_BUILD)/xprop_unknown,xprop_unknown)
	@$(call CASE_EXPECT_FAIL,check-flat-timing-estimate FLAT_ESTIMATE_BUILD=$(CASES_BUILD)/flat_tight \
		FLAT_MODES=func FLAT_CORNERS=slow FLAT_SDC_DIR=tests/cases/flat_tight,flat_tight)
	@if python3 checks/view_margin/chip_margin.py --dir tests/cases/chip_margin_mismatch --corners slow \
		--out $(CASES_BUILD)/chip_margin_mismatch.tsv > $(CASES_BUILD)/chip_margin_mismatch.log 2>&1; then \
		echo "case chip_margin_mismatch: the check passed on a bad input"; exit 1; fi; \
	tail -1 $(CASES_BUILD)/chip_margin_mismatch.log; echo "case chip_margin_mismatch: failed as it must"

# the tiles' views against their netlists on the whole chip, port by port: the top with the views and flat
# timing in func, one session a corner each
CHIP_MARGIN_BUILD := $(CHECKS_BUILD)/chip_margin
.PHONY: chip-view-margin
chip-view-margin: $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST)
	@mkdir -p $(CHIP_MARGIN_BUILD)
	@for corner in $(FLAT_CORNERS); do \
		MARGIN_MODE=func MARGIN_CORNER=$$corner PORT_SLACK_OUT=$(CHIP_MARGIN_BUILD)/views_$$corner.txt \
			$(CHECK_OPENROAD) checks/view_margin/chip_views.tcl > $(CHIP_MARGIN_BUILD)/views_$$corner.log 2>&1 || \
			{ echo "chip margin FAIL: views session $$corner, log $(CHIP_MARGIN_BUILD)/views_$$corner.log"; exit 1; }; \
		grep -E "^(views|port slack)" $(CHIP_MARGIN_BUILD)/views_$$corner.log; \
		FLAT_SCRIPT=checks/view_margin/chip_flat.tcl PORT_SLACK_OUT=$(CHIP_MARGIN_BUILD)/flat_$$corner.txt \
			$(CHECK_MAKE) flat-timing-func-$$corner FLAT_BUILD=$(CHIP_MARGIN_BUILD)/flat || exit 1; \
		grep -E "^port slack" $(CHIP_MARGIN_BUILD)/flat/func-$$corner.log; \
	done
	python3 checks/view_margin/chip_margin.py --dir $(CHIP_MARGIN_BUILD) --corners $(FLAT_CORNERS) \
		--out $(CHIP_MARGIN_BUILD)/chip_margin.tsv

# the tile's views against its netlist, by port group and corner
.PHONY: view-margin
view-margin:
	python3 checks/view_margin/view_margin.py --tile-build $(TILE_BUILD) --out $(CHECKS_BUILD)/view_margin
