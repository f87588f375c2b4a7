TOP_BUILD ?= $(BUILD)/vjet_top
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/lib/*.sv))
TOP_SDC ?= constraints/vjet_top_flow.sdc
TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v
# Every stage reads the routed tile's views, since the tile's master in the top's database is the one that
# the floorplan read, and its blockages must be the routed tile's. CI, which routes no tile, runs synthesis and
# placement on the placed tile's early views (TOP_TILE_VIEWS=$(BUILD)/vjet_tile/placed TOP_TILE_STAGE=abstract-tile).
TOP_TILE_VIEWS ?= $(BUILD)/vjet_tile
TOP_TILE_EARLY ?= $(TOP_TILE_VIEWS)
TOP_TILE_STAGE ?= views-tile
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/vjet_tile.lef
TOP_TILE_LIB_SLOW ?= $(TOP_TILE_VIEWS)/vjet_tile_slow.lib
TOP_TILE_LIB_FAST ?= $(TOP_TILE_VIEWS)/vjet_tile_fast.lib
TOP_TILE_LIB_TYPICAL ?= $(TOP_TILE_VIEWS)/vjet_tile_typical.lib
TOP_TILE_VIEW_FILES = $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)
TOP_EARLY_FILES = $(foreach file,vjet_tile.lef vjet_tile_slow.lib vjet_tile_fast.lib,$(TOP_TILE_EARLY)/$(file))
TOP_EARLY_ENV = env TOP_TILE_LEF=$(TOP_TILE_EARLY)/vjet_tile.lef TOP_TILE_LIB_SLOW=$(TOP_TILE_EARLY)/vjet_tile_slow.lib \
	TOP_TILE_LIB_FAST=$(TOP_TILE_EARLY)/vjet_tile_fast.lib
# The router's result depends on its thread count, so every stage's count is fixed here and the release is
# built with these values. The top's route, ECO and final stages run after the tile's layout is done, so
# twelve leave three cores for the function checks beside them.
TOP_ROUTE_OPENROAD = openroad -exit -no_init -threads 12
TOP_COMMON := flow/common/stage.py flow/common/setup.tcl flow/top/settings.tcl flow/top/load.tcl $(TOP_SDC)
export TOP_BUILD TOP_SDC TOP_NETLIST TOP_TILE_LEF TOP_TILE_LIB_SLOW TOP_TILE_LIB_FAST TOP_TILE_LIB_TYPICAL

# the platform sets DONT_USE_CELLS itself, so the addition goes on make's command line; the platform's
# makefile runs at one job, as the tile's does (flow/tile/tile.mk)
TOP_SYNTH = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/top/config.mk ROOT=$(ROOT) \
	WORK_HOME=$(abspath $(TOP_BUILD))/orfs NUM_CORES=4 \
	VERILOG_FILES="$(abspath $(TOP_RTL))" SDC_FILE=$(abspath $(TOP_SDC)) \
	TOP_TILE_LEF=$(abspath $(TOP_TILE_EARLY)/vjet_tile.lef) TOP_TILE_LIB_SLOW=$(abspath $(TOP_TILE_EARLY)/vjet_tile_slow.lib) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/vjet_top/base

.PHONY: top synth-top floorplan-top pdn-top power-sources-top scan-top place-top cts-top groute-top route-top eco-top final-top gds-top \
	views-top timing-top check-top early-top clean-top

top: gds-top views-top

# The top starts from the placed tile's early views, and its tree waits for the routed tile's views. The
# netlist leaves out the source attributes, which name the checkout's path.
synth-top: $(TOP_TILE_STAGE)
	$(STAGE) --name synth-top --stamp $(TOP_BUILD)/1_synth.hash --log $(TOP_BUILD)/logs/1_synth.log \
		--inputs $(TOP_RTL) $(TOP_TILE_EARLY)/vjet_tile.lef $(TOP_TILE_EARLY)/vjet_tile_slow.lib flow/top/config.mk flow/top/top.mk $(TOP_SDC) \
		--outputs $(TOP_NETLIST) -- \
		sh -c '$(TOP_SYNTH) clean_synth synth && grep -v -F "(* src = " $(TOP_RESULTS)/1_2_yosys.v > $(TOP_NETLIST) && \
			cp $(TOP_BUILD)/orfs/reports/asap7/vjet_top/base/synth_stat.txt $(TOP_BUILD)/1_synth.stat'

floorplan-top: synth-top
	$(STAGE) --name floorplan-top --stamp $(TOP_BUILD)/2_floorplan.hash --log $(TOP_BUILD)/logs/2_floorplan.log \
		--inputs $(TOP_NETLIST) $(TOP_EARLY_FILES) $(TOP_COMMON) flow/top/floorplan.tcl \
		--outputs $(TOP_BUILD)/2_floorplan.odb -- \
		$(TOP_EARLY_ENV) $(OPENROAD) flow/top/floorplan.tcl

pdn-top: floorplan-top
	$(STAGE) --name pdn-top --stamp $(TOP_BUILD)/3_pdn.hash --log $(TOP_BUILD)/logs/3_pdn.log \
		--inputs $(TOP_BUILD)/2_floorplan.odb $(TOP_EARLY_FILES) $(TOP_COMMON) flow/top/pdn.tcl \
		--outputs $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/bumps.csv -- \
		$(TOP_EARLY_ENV) $(OPENROAD) flow/top/pdn.tcl

# sign-off's feed points, one a bump, from the grid stage's bump list; signoff/vjet_top_power.toml is the committed copy
power-sources-top: pdn-top
	$(STAGE) --name power-sources-top --stamp $(TOP_BUILD)/3_power_sources.hash --log $(TOP_BUILD)/logs/3_power_sources.log \
		--inputs $(TOP_BUILD)/bumps.csv flow/top/power_sources.py \
		--outputs $(TOP_BUILD)/power_sources.toml -- \
		python3 flow/top/power_sources.py $(TOP_BUILD)/bumps.csv $(TOP_BUILD)/power_sources.toml

scan-top: pdn-top
	$(STAGE) --name scan-top --stamp $(TOP_BUILD)/4_scan.hash --log $(TOP_BUILD)/logs/4_scan.log \
		--inputs $(TOP_BUILD)/3_pdn.odb $(TOP_EARLY_FILES) $(TOP_COMMON) flow/top/scan.tcl flow/top/ports.tcl flow/top/pins.tcl flow/common/scan.tcl \
		--outputs $(TOP_BUILD)/4_scan.odb -- \
		$(TOP_EARLY_ENV) $(OPENROAD) flow/top/scan.tcl

place-top: scan-top
	$(STAGE) --name place-top --stamp $(TOP_BUILD)/5_place.hash --log $(TOP_BUILD)/logs/5_place.log \
		--inputs $(TOP_BUILD)/4_scan.odb $(TOP_EARLY_FILES) $(TOP_COMMON) flow/top/place.tcl flow/common/checks.tcl \
		--outputs $(TOP_BUILD)/5_place.odb -- \
		$(TOP_EARLY_ENV) $(OPENROAD) flow/top/place.tcl

cts-top: place-top views-tile
	$(STAGE) --name cts-top --stamp $(TOP_BUILD)/6_cts.hash --log $(TOP_BUILD)/logs/6_cts.log \
		--inputs $(TOP_BUILD)/5_place.odb $(TOP_TILE_VIEW_FILES) $(TOP_TILE_LIB_TYPICAL) $(TOP_COMMON) flow/top/cts.tcl \
			flow/top/cts_repair.tcl flow/top/clock_slew.tcl flow/common/backend.tcl flow/common/checks.tcl flow/common/scan.tcl \
		--outputs $(TOP_BUILD)/6_cts.odb -- \
		sh -c '$(OPENROAD) flow/top/cts.tcl && $(OPENROAD) flow/top/cts_repair.tcl && \
			CLOCK_SLEW_DB=$(TOP_BUILD)/6_cts.odb CLOCK_SLEW_NAME=6_cts $(OPENROAD) flow/top/clock_slew.tcl'

groute-top: cts-top
	$(STAGE) --name groute-top --stamp $(TOP_BUILD)/7_groute.hash --log $(TOP_BUILD)/logs/7_groute.log \
		--inputs $(TOP_BUILD)/6_cts.odb $(TOP_TILE_VIEW_FILES) $(TOP_COMMON) flow/top/global_route.tcl flow/top/routing.tcl flow/common/backend.tcl flow/common/checks.tcl \
		--outputs $(TOP_BUILD)/7_groute.odb -- \
		$(OPENROAD) flow/top/global_route.tcl

route-top: groute-top
	$(STAGE) --name route-top --stamp $(TOP_BUILD)/8_route.hash --log $(TOP_BUILD)/logs/8_route.log \
		--inputs $(TOP_BUILD)/7_groute.odb $(TOP_TILE_VIEW_FILES) $(TOP_COMMON) flow/top/route.tcl flow/top/routing.tcl flow/common/backend.tcl \
		--outputs $(TOP_BUILD)/8_route.odb -- \
		$(TOP_ROUTE_OPENROAD) flow/top/route.tcl

# leakage recovery and one repair round on the extracted timing, with the route's markers rerouted
eco-top: route-top
	$(STAGE) --name eco-top --stamp $(TOP_BUILD)/8_eco.hash --log $(TOP_BUILD)/logs/8_eco.log \
		--inputs $(TOP_BUILD)/8_route.odb $(TOP_TILE_VIEW_FILES) $(TOP_TILE_LIB_TYPICAL) $(TOP_COMMON) flow/top/eco.tcl flow/common/eco.tcl \
			flow/common/recover.tcl flow/common/apply_swaps.tcl flow/common/backend.tcl flow/common/checks.tcl \
		--outputs $(TOP_BUILD)/8_eco.odb -- \
		sh -c '$(TOP_ROUTE_OPENROAD) flow/top/eco.tcl && SWAP_DB=$(TOP_BUILD)/8_route.odb \
			SWAP_LIST=$(TOP_BUILD)/8_eco_swaps.txt SWAP_OUT=$(TOP_BUILD)/8_eco.odb $(OPENROAD) flow/common/apply_swaps.tcl'

# Hold closure reads flat timing of the whole chip with the routed tile's netlist and parasitics, in the
# sessions of the project's own check, three at a time.
TOP_HOLD_STA = sta -no_init -no_splash -threads 2 -exit
TOP_FLAT_INPUTS = $(TILE_BUILD)/final.v $(foreach corner,slow typical fast,$(TILE_BUILD)/vjet_tile_$(corner).spef \
	$(TILE_BUILD)/vjet_tile_$(corner).lib) constraints/vjet_top_func.sdc constraints/vjet_top_shift.sdc \
	checks/flat_timing/session.sh checks/flat_timing/reference.tcl checks/flat_timing/flat_timing.tcl

final-top: eco-top views-tile
	$(STAGE) --name final-top --stamp $(TOP_BUILD)/9_final.hash --log $(TOP_BUILD)/logs/9_final.log \
		--inputs $(TOP_BUILD)/8_eco.odb $(TOP_BUILD)/reports/8_route.drc.rpt $(TOP_TILE_VIEW_FILES) $(TOP_COMMON) $(TOP_FLAT_INPUTS) flow/top/final.tcl \
			flow/top/hold_closure.sh flow/top/hold_extract.tcl flow/top/hold_patch.tcl flow/top/hold_reroute.tcl flow/top/routing.tcl flow/common/backend.tcl flow/common/checks.tcl \
		--outputs $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final_slow.spef -- \
		sh -c 'HOLD_OPENROAD="$(TOP_ROUTE_OPENROAD)" HOLD_STA="$(TOP_HOLD_STA)" flow/top/hold_closure.sh && \
			FINAL_START_DB=$$(cat $(TOP_BUILD)/9_hold/final_start) $(TOP_ROUTE_OPENROAD) flow/top/final.tcl'

# The tiles' layout is merged once their flow has streamed it. The kit ships
# no layout for fakeram7_128x64, nor for the tiles' fakeram_256x64, which
# stay empty cells, as in the tile's own GDS.
TOP_TILE_GDS ?= $(TOP_TILE_VIEWS)/final.gds
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_GDS_FILES = $(foreach vt,L R,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(wildcard $(TOP_TILE_GDS))
TOP_LAYOUT_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_PLATFORM)/lef/fakeram7_128x64.lef $(TOP_TILE_LEF)

gds-top: final-top
	$(STAGE) --name gds-top --stamp $(TOP_BUILD)/10_gds.hash --log $(TOP_BUILD)/logs/10_gds.log \
		--inputs $(TOP_BUILD)/final.def $(TOP_GDS_FILES) $(TOP_LAYOUT_LEFS) flow/top/top.mk \
		--outputs $(TOP_BUILD)/final.gds -- \
		sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
			--output $(abspath $(TOP_BUILD))/klayout.lyt --lef-files $(abspath $(TOP_LAYOUT_LEFS)) \
			--reference-dir $(abspath $(TOP_BUILD)) && \
			GDS_ALLOW_EMPTY="fakeram7_128x64|fakeram_256x64$(if $(wildcard $(TOP_TILE_GDS)),,|vjet_tile)" klayout -zz -rd design_name=vjet_top -rd in_def=$(abspath $(TOP_BUILD))/final.def \
			-rd in_files="$(abspath $(TOP_GDS_FILES))" -rd seal_file= -rd out_file=$(abspath $(TOP_BUILD))/final.gds \
			-rd tech_file=$(abspath $(TOP_BUILD))/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py'

# hand-off views, one corner per session
TOP_CORNERS = slow typical fast
views-top: $(foreach corner,$(TOP_CORNERS),views-top-$(corner))

views-top-%: final-top
	$(STAGE) --name views-top-$* --stamp $(TOP_BUILD)/11_views_$*.hash --log $(TOP_BUILD)/logs/11_views_$*.log \
		--inputs $(TOP_BUILD)/final.odb $(TOP_BUILD)/final_$*.spef $(TOP_TILE_VIEW_FILES) $(TOP_TILE_LIB_TYPICAL) \
			constraints/vjet_top_func.sdc flow/common/setup.tcl flow/top/settings.tcl flow/top/views.tcl \
		--outputs $(TOP_BUILD)/vjet_top_$*.lib -- \
		env VIEW_CORNER=$* $(OPENROAD) flow/top/views.tcl

timing-top: gds-top
	$(SIGNOFF) signoff/vjet_top.toml --only timing -j 4 --out $(BUILD)/signoff/top_backend

check-top: place-top
	python3 flow/check_floorplan.py --level top --odb $(TOP_BUILD)/5_place.odb

early-top: place-top
	$(SIGNOFF) signoff/vjet_top.toml --early $(TOP_BUILD)/5_place.odb --out $(BUILD)/signoff/vjet_top.early

clean-top:
	rm -rf $(TOP_BUILD)
