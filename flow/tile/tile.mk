TILE_BUILD ?= $(BUILD)/vjet_tile
TILE_RTL ?= $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/lib/*.sv))
TILE_COMMON := flow/common/stage.py flow/common/setup.tcl flow/tile/settings.tcl constraints/vjet_tile_flow.sdc
export TILE_BUILD

# the platform sets DONT_USE_CELLS itself, so the addition goes on make's command line. The platform's
# makefile runs at one job: one of its rules makes the netlist and the SDC together without grouping them,
# so under make -j it can run that rule twice at once, and one synthesis then reads the other's half-written
# memory list (mem_dump.py's JSONDecodeError); clean_synth and synth must also run in that order.
TILE_SYNTH := $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/tile/config.mk ROOT=$(ROOT) \
	WORK_HOME=$(abspath $(TILE_BUILD))/orfs NUM_CORES=4 \
	VERILOG_FILES="$(abspath $(TILE_RTL))" \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
TILE_RESULTS := $(TILE_BUILD)/orfs/results/asap7/vjet_tile/base
TILE_OPENROAD := openroad -exit -no_init -threads 6
# detailed routing takes most of the machine
TILE_ROUTE_OPENROAD := openroad -exit -no_init -threads 12
TILE_BACKEND := $(TILE_COMMON) flow/common/checks.tcl flow/common/floorplan.tcl flow/common/backend.tcl

.PHONY: tile synth-tile floorplan-tile pdn-tile scan-tile place-tile cts-tile global-route-tile route-tile eco-tile slew-tile final-tile views-tile early-tile clean-tile

tile: views-tile

# The netlist leaves out the source attributes, which name the checkout's path, so that later stages' stamps
# don't depend on where the tree lies.
synth-tile:
	@$(STAGE) --name synth-tile --stamp $(TILE_BUILD)/1_synth.hash --log $(TILE_BUILD)/logs/1_synth.log \
		--inputs $(TILE_RTL) flow/tile/config.mk constraints/vjet_tile_flow.sdc \
		--outputs $(TILE_BUILD)/1_synth.v -- \
		sh -c '$(TILE_SYNTH) clean_synth synth && grep -v -F "(* src = " $(TILE_RESULTS)/1_2_yosys.v > $(TILE_BUILD)/1_synth.v && \
			cp $(TILE_BUILD)/orfs/reports/asap7/vjet_tile/base/synth_stat.txt $(TILE_BUILD)/1_synth.stat'

floorplan-tile: synth-tile
	@$(STAGE) --name floorplan-tile --stamp $(TILE_BUILD)/2_floorplan.hash --log $(TILE_BUILD)/logs/2_floorplan.log \
		--inputs $(TILE_BUILD)/1_synth.v $(TILE_COMMON) flow/tile/floorplan.tcl flow/common/floorplan.tcl \
		--outputs $(TILE_BUILD)/2_floorplan.odb -- \
		$(OPENROAD) flow/tile/floorplan.tcl

pdn-tile: floorplan-tile
	@$(STAGE) --name pdn-tile --stamp $(TILE_BUILD)/3_pdn.hash --log $(TILE_BUILD)/logs/3_pdn.log \
		--inputs $(TILE_BUILD)/2_floorplan.odb $(TILE_COMMON) flow/tile/pdn.tcl \
		--outputs $(TILE_BUILD)/3_pdn.odb -- \
		$(OPENROAD) flow/tile/pdn.tcl

scan-tile: pdn-tile
	@$(STAGE) --name scan-tile --stamp $(TILE_BUILD)/4_scan.hash --log $(TILE_BUILD)/logs/4_scan.log \
		--inputs $(TILE_BUILD)/3_pdn.odb $(TILE_COMMON) flow/tile/scan.tcl flow/common/scan.tcl \
		--outputs $(TILE_BUILD)/4_scan.odb -- \
		$(OPENROAD) flow/tile/scan.tcl

place-tile: scan-tile
	@$(STAGE) --name place-tile --stamp $(TILE_BUILD)/5_place.hash --log $(TILE_BUILD)/logs/5_place.log \
		--inputs $(TILE_BUILD)/4_scan.odb $(TILE_COMMON) flow/tile/place.tcl flow/common/checks.tcl \
		--outputs $(TILE_BUILD)/5_place.odb -- \
		$(OPENROAD) flow/tile/place.tcl

cts-tile: place-tile
	@$(STAGE) --name cts-tile --stamp $(TILE_BUILD)/6_cts.hash --log $(TILE_BUILD)/logs/6_cts.log \
		--inputs $(TILE_BUILD)/5_place.odb $(TILE_BACKEND) flow/common/scan.tcl flow/tile/cts.tcl flow/tile/cts_repair.tcl \
		--outputs $(TILE_BUILD)/6_cts.odb -- \
		sh -c '$(TILE_OPENROAD) flow/tile/cts.tcl && $(TILE_OPENROAD) flow/tile/cts_repair.tcl'

global-route-tile: cts-tile
	@$(STAGE) --name global-route-tile --stamp $(TILE_BUILD)/7_global_route.hash --log $(TILE_BUILD)/logs/7_global_route.log \
		--inputs $(TILE_BUILD)/6_cts.odb $(TILE_BACKEND) flow/tile/global_route.tcl \
		--outputs $(TILE_BUILD)/7_global_route.odb -- \
		$(TILE_OPENROAD) flow/tile/global_route.tcl

route-tile: global-route-tile
	@$(STAGE) --name route-tile --stamp $(TILE_BUILD)/8_route.hash --log $(TILE_BUILD)/logs/8_route.log \
		--inputs $(TILE_BUILD)/7_global_route.odb $(TILE_BACKEND) flow/tile/route.tcl \
		--outputs $(TILE_BUILD)/8_route.odb -- \
		$(TILE_ROUTE_OPENROAD) flow/tile/route.tcl

# leakage recovery and one repair round on the extracted timing, with the route's markers rerouted
eco-tile: route-tile
	@$(STAGE) --name eco-tile --stamp $(TILE_BUILD)/8_eco.hash --log $(TILE_BUILD)/logs/8_eco.log \
		--inputs $(TILE_BUILD)/8_route.odb $(TILE_BACKEND) flow/common/eco.tcl flow/common/recover.tcl flow/common/apply_swaps.tcl \
			flow/tile/eco.tcl \
		--outputs $(TILE_BUILD)/8_eco.odb -- \
		sh -c '$(TILE_ROUTE_OPENROAD) flow/tile/eco.tcl && SWAP_DB=$(TILE_BUILD)/8_route.odb \
			SWAP_LIST=$(TILE_BUILD)/8_eco_swaps.txt SWAP_OUT=$(TILE_BUILD)/8_eco.odb $(TILE_OPENROAD) flow/common/apply_swaps.tcl'

# the kit has no layout of the bank, so it streams as an empty cell and sign-off takes it as a black box
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TILE_PLATFORM)/lef/fakeram_256x64.lef
TILE_GDS := $(foreach vt,L R,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# slew repair on the extracted route, after the ECO stage's swaps: buffers on the nets within 20 ps of the limit
slew-tile: eco-tile
	@$(STAGE) --name slew-tile --stamp $(TILE_BUILD)/8_slew.hash --log $(TILE_BUILD)/logs/8_slew.log \
		--inputs $(TILE_BUILD)/8_eco.odb $(TILE_BUILD)/reports/8_route_drc.rpt $(TILE_BACKEND) flow/common/eco.tcl \
			flow/tile/slew.sh flow/tile/slew_patch.tcl \
		--outputs $(TILE_BUILD)/8_slew.odb $(TILE_BUILD)/reports/8_slew_drc.rpt -- \
		env TILE_OPENROAD="$(TILE_OPENROAD)" TILE_ROUTE_OPENROAD="$(TILE_ROUTE_OPENROAD)" flow/tile/slew.sh

final-tile: slew-tile
	@$(STAGE) --name final-tile --stamp $(TILE_BUILD)/9_final.hash --log $(TILE_BUILD)/logs/9_final.log \
		--inputs $(TILE_BUILD)/8_slew.odb $(TILE_BUILD)/reports/8_slew_drc.rpt $(TILE_BACKEND) flow/common/eco.tcl flow/tile/final.tcl \
		--outputs $(foreach file,final.odb final.def final.v final.sdc final.spef final.gds,$(TILE_BUILD)/$(file)) -- \
		sh -c '$(TILE_OPENROAD) flow/tile/final.tcl && \
			python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_PLATFORM)/KLayout/asap7.lyt \
				--output $(TILE_BUILD)/klayout.lyt --reference-dir $(TILE_BUILD) --lef-files $(TILE_LEFS) && \
			GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=vjet_tile -rd in_def=$(TILE_BUILD)/final.def \
				-rd in_files="$(TILE_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(TILE_BUILD)/final.gds \
				-rd tech_file=$(TILE_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py'

# views for the top, from the routed block, one corner a session
views-tile: final-tile
	@$(STAGE) --name views-tile --stamp $(TILE_BUILD)/10_views.hash --log $(TILE_BUILD)/logs/10_views.log \
		--inputs $(TILE_BUILD)/final.odb $(TILE_BACKEND) flow/tile/views.tcl \
		--outputs $(TILE_BUILD)/vjet_tile.lef $(foreach corner,slow typical fast,$(TILE_BUILD)/vjet_tile_$(corner).lib $(TILE_BUILD)/vjet_tile_$(corner).spef) -- \
		sh -c 'for corner in slow typical fast; do VIEW_CORNER=$$corner $(TILE_OPENROAD) flow/tile/views.tcl || exit 1; done'

early-tile: place-tile
	$(SIGNOFF) signoff/vjet_tile.toml --early $(TILE_BUILD)/5_place.odb --out $(BUILD)/signoff/vjet_tile.early

clean-tile:
	rm -rf $(TILE_BUILD)

# early views from the placed block, for the top's synthesis and placement in CI
abstract-tile: place-tile
	@$(STAGE) --name abstract-tile --stamp $(TILE_BUILD)/6_abstract.hash --log $(TILE_BUILD)/logs/6_abstract.log \
		--inputs $(TILE_BUILD)/5_place.odb $(TILE_COMMON) flow/tile/abstract.tcl \
		--outputs $(TILE_BUILD)/placed/vjet_tile.lef $(foreach corner,slow typical fast,$(TILE_BUILD)/placed/vjet_tile_$(corner).lib) -- \
		sh -c 'for corner in slow typical fast; do VIEW_CORNER=$$corner $(OPENROAD) flow/tile/abstract.tcl || exit 1; done'
