# The ECO's layouts, from the release's final databases as make signoff builds them
ECO_LAYOUT := $(BUILD)/eco
ECO_TILE := $(ECO_LAYOUT)/vjet_tile
ECO_TOP := $(ECO_LAYOUT)/vjet_top

.PHONY: eco-layout-tile eco-layout-views

eco-layout-tile: final-tile
	@$(STAGE) --name eco-layout-tile --stamp $(ECO_TILE)/eco.hash --log $(ECO_TILE)/logs/eco.log \
		--inputs $(TILE_BUILD)/final.odb $(TILE_BACKEND) flow/common/eco.tcl flow/common/recover.tcl flow/common/apply_swaps.tcl \
			eco/tile.tcl eco/tile_edit.tcl eco/tile_final.tcl eco/edit.tcl eco/run.sh \
		--outputs $(foreach file,final.odb final.def final.v final.spef final.gds,$(ECO_TILE)/$(file)) -- \
		sh -c 'ECO_START=$(TILE_BUILD)/final.odb ECO_BUILD=$(ECO_TILE) eco/run.sh $(TILE_ROUTE_OPENROAD) eco/tile.tcl && \
			SWAP_DB=$(ECO_TILE)/eco_routed.odb SWAP_LIST=$(ECO_TILE)/eco_swaps.txt SWAP_OUT=$(ECO_TILE)/final.odb \
				$(TILE_OPENROAD) flow/common/apply_swaps.tcl && \
			ECO_BUILD=$(ECO_TILE) $(TILE_OPENROAD) eco/tile_final.tcl && \
			python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_PLATFORM)/KLayout/asap7.lyt \
				--output $(ECO_TILE)/klayout.lyt --reference-dir $(ECO_TILE) --lef-files $(TILE_LEFS) && \
			GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=vjet_tile -rd in_def=$(ECO_TILE)/final.def \
				-rd in_files="$(TILE_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(ECO_TILE)/final.gds \
				-rd tech_file=$(ECO_TILE)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py'

# the ECO tile's views for the top, one corner a session
eco-layout-views: eco-layout-tile
	@$(STAGE) --name eco-layout-views --stamp $(ECO_TILE)/views.hash --log $(ECO_TILE)/logs/views.log \
		--inputs $(ECO_TILE)/final.odb $(TILE_BACKEND) flow/tile/views.tcl \
		--outputs $(ECO_TILE)/vjet_tile.lef $(foreach corner,slow typical fast,$(ECO_TILE)/vjet_tile_$(corner).lib $(ECO_TILE)/vjet_tile_$(corner).spef) -- \
		sh -c 'for corner in slow typical fast; do TILE_BUILD=$(ECO_TILE) VIEW_CORNER=$$corner $(TILE_OPENROAD) flow/tile/views.tcl || exit 1; done'

# the patched RTL synthesized for the ECO's equivalence check, with the tile's flow and the ECO tile's views
ECO_SYNTH := $(ECO_LAYOUT)/synth
# the top's makefile exports the tile's view files, so a sub-make is given each of them
ECO_TILE_VIEW_VARS = TOP_TILE_VIEWS=$(1)$(ECO_TILE) TOP_TILE_LEF=$(1)$(ECO_TILE)/vjet_tile.lef \
	$(foreach corner,slow typical fast,TOP_TILE_LIB_$(shell echo $(corner) | tr a-z A-Z)=$(1)$(ECO_TILE)/vjet_tile_$(corner).lib)
.PHONY: eco-synth eco-layout-top eco-signoff
eco-synth: eco-tree eco-layout-views
	ln -sfn ../.. $(ECO_TREE)/build
	$(MAKE) -C $(ECO_TREE) synth-tile TILE_BUILD=$(ROOT)/$(ECO_SYNTH)/vjet_tile
	$(MAKE) -C $(ECO_TREE) synth-top TOP_BUILD=$(ROOT)/$(ECO_SYNTH)/vjet_top TOP_NETLIST=$(ROOT)/$(ECO_SYNTH)/vjet_top/1_synth.v TOP_TILE_VIEWS=$(ROOT)/$(ECO_TILE) TOP_TILE_STAGE=

eco-layout-top: final-top eco-layout-views
	@$(STAGE) --name eco-layout-top --stamp $(ECO_TOP)/eco.hash --log $(ECO_TOP)/logs/eco.log \
		--inputs $(TOP_BUILD)/final.odb $(foreach file,vjet_tile.lef vjet_tile_slow.lib vjet_tile_fast.lib,$(ECO_TILE)/$(file)) \
			$(TOP_COMMON) flow/common/backend.tcl flow/common/checks.tcl eco/top.tcl eco/top_edit.tcl eco/edit.tcl eco/run.sh \
		--outputs $(foreach file,final.odb final.def final.v final_slow.spef,$(ECO_TOP)/$(file)) -- \
		env ECO_START=$(TOP_BUILD)/final.odb ECO_BUILD=$(ECO_TOP) TOP_TILE_LEF=$(ECO_TILE)/vjet_tile.lef \
			TOP_TILE_LIB_SLOW=$(ECO_TILE)/vjet_tile_slow.lib TOP_TILE_LIB_FAST=$(ECO_TILE)/vjet_tile_fast.lib \
			eco/run.sh $(TOP_ROUTE_OPENROAD) eco/top.tcl
	$(MAKE) gds-top TOP_BUILD=$(ECO_TOP) $(ECO_TILE_VIEW_VARS) -o final-top

# Release 1.3 in full, after make signoff: both levels' ECOs, sign-off of both ECO configurations in the
# patched copy, and the project's own checks on the ECO databases. The chains and the top's scan report are
# release 1.2's, since the ECOs touch neither.
ECO_LAYOUT_STATUS := $(ROOT)/$(ECO_LAYOUT)/status
ECO_STEPS := vjet_tile_eco vjet_top_eco eco-checks
ECO_CHECKS := checks check-floorplan-tile check-floorplan-top
ECO_CHECK_VARS := TILE_BUILD=build/eco/vjet_tile TOP_BUILD=build/eco/vjet_top CHECKS_BUILD=build/eco/checks \
	SCAN_TILE_CHAINS=build/vjet_tile/scan_chains.txt SCAN_TOP_REPORT=build/vjet_top/reports/4_scan.rpt
.PHONY: eco eco-signoff-tile eco-signoff-top eco-checks

eco: eco-signoff-tile eco-signoff-top eco-checks
	@failed=0; for step in $(ECO_STEPS); do \
		status=$$(cat $(ECO_LAYOUT_STATUS)/$$step 2>/dev/null || echo missing); \
		echo "$$step: $$status"; [ "$$status" = 0 ] || failed=1; \
	done; [ $$failed = 0 ]

eco-signoff-tile: eco-synth
	@mkdir -p $(ECO_LAYOUT_STATUS)
	cd $(ECO_TREE) && $(SIGNOFF) signoff/vjet_tile_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_OUT)/vjet_tile_eco; \
		echo $$? > $(ECO_LAYOUT_STATUS)/vjet_tile_eco

eco-signoff-top: eco-signoff-tile eco-layout-top
	cd $(ECO_TREE) && $(SIGNOFF) signoff/vjet_top_eco.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_OUT)/vjet_top_eco; \
		echo $$? > $(ECO_LAYOUT_STATUS)/vjet_top_eco

eco-checks: eco-layout-top
	@mkdir -p $(ECO_LAYOUT_STATUS)
	failed=0; for step in $(ECO_CHECKS); do \
		$(MAKE) -C $(ECO_TREE) -k $$step $(ECO_CHECK_VARS) || failed=1; \
	done; echo $$failed > $(ECO_LAYOUT_STATUS)/eco-checks

# Release 1.3's hand-off: the release's targets in the patched copy, on the ECO databases. The flat logs are
# those of eco-checks.
ECO_HANDOFF_VARS = TILE_BUILD=build/eco/vjet_tile TOP_BUILD=build/eco/vjet_top $(call ECO_TILE_VIEW_VARS) \
	HANDOFF=build/eco/handoff CHECKS_BUILD=build/eco/checks HANDOFF_NO_FLOW=1
.PHONY: eco-views-handoff eco-timing-reports eco-manifest

eco-views-handoff: eco-layout-top
	$(MAKE) -C $(ECO_TREE) views-top $(ECO_HANDOFF_VARS) -o final-top
	$(MAKE) -C $(ECO_TREE) views-tile-handoff views-top-handoff $(ECO_HANDOFF_VARS)

eco-timing-reports: eco-layout-top
	$(MAKE) -C $(ECO_TREE) timing-reports $(ECO_HANDOFF_VARS)

eco-manifest:
	$(MAKE) -C $(ECO_TREE) manifest $(ECO_HANDOFF_VARS)

# Release 1.3's bench on release 1.2's netlists, at gate level: the tile's must fail exactly the runs whose
# expected jets the patch renews (a seed at the threshold: the threshold cases at the end of sector_edges, and
# survivors of pt 20 in the others; fabric_reset plays burst's traffic), the top's every run (each reads the
# identifier). The configuration is a generated copy in the patched tree.
ECO_OLD_JOBS ?= 4
ECO_OLD_EXPECT_tile := test=workload test=misaligned test=burst test=overload test=untimed test=sector_edges \
	test=core_reset test=skew_start test=fabric_reset
ECO_OLD_EXPECT_top := test=workload test=latency test=misaligned test=burst test=overload test=untimed \
	test=sector_edges test=config_traffic test=core_reset test=skew_start test=fabric_reset test=ahb_errors
ECO_OLD_VARS_tile :=
ECO_OLD_VARS_top := -D tile_views=build/vjet_tile
define ECO_OLD_RULE
eco-old-netlists-$(1): eco-tree $(2)
	ln -sfn ../.. $(ECO_TREE)/build
	python3 eco/old_netlists.py config $(ECO_TREE)/signoff/vjet_$(1)_eco.toml --level vjet_$(1) \
		> $(ECO_TREE)/signoff/vjet_$(1)_old.toml
	-cd $(ECO_TREE) && $(SIGNOFF) signoff/vjet_$(1)_old.toml --only gatesim -j $(ECO_OLD_JOBS) $(ECO_OLD_VARS_$(1)) \
		--out $(ECO_OUT)/vjet_$(1)_old
	python3 eco/old_netlists.py judge $(ECO_OUT)/vjet_$(1)_old/report.json --expect $(ECO_OLD_EXPECT_$(1))
endef
.PHONY: eco-old-netlists-tile eco-old-netlists-top
$(eval $(call ECO_OLD_RULE,tile,final-tile))
$(eval $(call ECO_OLD_RULE,top,final-top views-tile))
