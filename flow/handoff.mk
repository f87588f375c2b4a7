HANDOFF := $(BUILD)/handoff
HANDOFF_TIMING := $(HANDOFF)/timing
HANDOFF_VIEWS := $(HANDOFF)/views
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_OPENROAD := openroad -exit -no_init -threads 2
HANDOFF_STA := sta -no_init -no_splash -threads 2 -exit
HANDOFF_SCRIPT := python3 flow/handoff/handoff.py

# A stage's stamp hashes the paths of its inputs beside their content, so a build folder copied from another
# place reads as stale from synthesis on. HANDOFF_NO_FLOW=1 leaves the flow's stages out and takes the
# folders as they are.
HANDOFF_TILE_FLOW := $(if $(HANDOFF_NO_FLOW),,final-tile)
HANDOFF_TOP_FLOW := $(if $(HANDOFF_NO_FLOW),,final-top views-tile)
HANDOFF_TILE_VIEW_FLOW := $(if $(HANDOFF_NO_FLOW),,views-tile)
HANDOFF_TOP_VIEW_FLOW := $(if $(HANDOFF_NO_FLOW),,views-top gds-top)

.PHONY: handoff timing-reports views-tile-handoff views-top-handoff manifest

handoff: timing-reports views-tile-handoff views-top-handoff
	$(CHECK_MAKE) manifest

# timing sessions
# One session for each level, mode and corner, on the level's sign-off SDC and extracted parasitics.
HANDOFF_TILE_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-timing-tile-$(mode)-$(corner)))
HANDOFF_TOP_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-timing-top-$(mode)-$(corner)))
HANDOFF_REPORTS := setup.rpt hold.rpt ports.rpt electrical.rpt constraints.sdc session.txt
.PHONY: $(HANDOFF_TILE_RUNS) $(HANDOFF_TOP_RUNS)

handoff_mode = $(word 1,$(subst -, ,$(1)))
handoff_corner = $(word 2,$(subst -, ,$(1)))
handoff_tile_lib_slow = $(TOP_TILE_LIB_SLOW)
handoff_tile_lib_typical = $(TOP_TILE_LIB_TYPICAL)
handoff_tile_lib_fast = $(TOP_TILE_LIB_FAST)

HANDOFF_SESSION = $(STAGE) --name handoff-timing-$(1)-$(2) --stamp $(HANDOFF_TIMING)/$(1)/$(2)/session.hash \
	--log $(HANDOFF_TIMING)/$(1)/$(2)/session.log \
	--inputs $(3) flow/common/stage.py flow/common/setup.tcl flow/$(1)/settings.tcl flow/handoff/timing_$(1).tcl \
		flow/handoff/timing_reports.tcl \
	--outputs $(addprefix $(HANDOFF_TIMING)/$(1)/$(2)/,$(HANDOFF_REPORTS)) -- \
	env HANDOFF_MODE=$(call handoff_mode,$(2)) HANDOFF_CORNER=$(call handoff_corner,$(2)) \
		HANDOFF_REPORTS=$(HANDOFF_TIMING)/$(1)/$(2) $(HANDOFF_OPENROAD) flow/handoff/timing_$(1).tcl

$(HANDOFF_TILE_RUNS): handoff-timing-tile-%: $(HANDOFF_TILE_FLOW)
	@$(call HANDOFF_SESSION,tile,$*,$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef \
		constraints/vjet_tile_$(call handoff_mode,$*).sdc)

$(HANDOFF_TOP_RUNS): handoff-timing-top-%: $(HANDOFF_TOP_FLOW)
	@$(call HANDOFF_SESSION,top,$*,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final_$(call handoff_corner,$*).spef \
		constraints/vjet_top_$(call handoff_mode,$*).sdc $(handoff_tile_lib_$(call handoff_corner,$*)))

# The flat check runs again where its log is missing or older than what it timed. A log with negative slack
# stays for the summary, and one without figures is removed, so that the target fails and the session reruns.
HANDOFF_FLAT_LOGS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)-$(corner).log))
HANDOFF_FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) checks/flat_timing/flat_timing.tcl \
	checks/flat_timing/reference.tcl checks/flat_timing/session.sh $(foreach corner,$(FLAT_CORNERS),$(FLAT_TILE_VIEW_DIR)/vjet_tile_$(corner).lib) \
	$(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SPEF_DIR)/$(FLAT_TOP_SPEF_PREFIX)$(corner).spef \
		$(FLAT_TILE_SPEF_DIR)/$(FLAT_TILE_SPEF_PREFIX)$(corner).spef) \
	$(foreach mode,$(FLAT_MODES),$(FLAT_SDC_DIR)/vjet_top_$(mode).sdc)

$(HANDOFF_FLAT_LOGS): $(FLAT_BUILD)/%.log: $(HANDOFF_FLAT_INPUTS)
	rm -f $@
	$(CHECK_MAKE) flat-timing-$* CHECK_STA="$(HANDOFF_STA)" || grep -q "^flat timing .*: setup" $@ || { rm -f $@; exit 1; }

# The flat check runs in a second make once the levels' sessions, and so the flow's stages, are done, since its
# netlists are chosen by what exists when make reads the makefiles.
timing-reports: $(HANDOFF_TILE_RUNS) $(HANDOFF_TOP_RUNS)
	$(CHECK_MAKE) $(HANDOFF_FLAT_LOGS)
	$(HANDOFF_SCRIPT) summary --timing $(HANDOFF_TIMING) --flat $(FLAT_BUILD) --levels tile top \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --output $(HANDOFF_TIMING)/summary.txt

# views
# Copies of what the flow wrote, renamed for the receiving team. The tile's one SPEF serves every corner.
HANDOFF_TILE_FILES = vjet_tile.lef=$(TILE_BUILD)/vjet_tile.lef \
	$(foreach corner,$(HANDOFF_CORNERS),vjet_tile_$(corner).lib=$(TILE_BUILD)/vjet_tile_$(corner).lib) \
	vjet_tile.v=$(TILE_BUILD)/final.v vjet_tile.spef=$(TILE_BUILD)/final.spef \
	$(foreach mode,$(HANDOFF_MODES),vjet_tile_$(mode).sdc=constraints/vjet_tile_$(mode).sdc) \
	vjet_tile.gds=$(TILE_BUILD)/final.gds
HANDOFF_TOP_FILES = vjet_top.lef=$(TOP_BUILD)/vjet_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),vjet_top_$(corner).lib=$(TOP_BUILD)/vjet_top_$(corner).lib) \
	vjet_top.v=$(TOP_BUILD)/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),vjet_top_$(corner).spef=$(TOP_BUILD)/final_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),vjet_top_$(mode).sdc=constraints/vjet_top_$(mode).sdc) \
	vjet_top.gds=$(TOP_BUILD)/final.gds

views-tile-handoff: $(HANDOFF_TILE_VIEW_FLOW)
	$(HANDOFF_SCRIPT) collect $(HANDOFF_VIEWS)/tile $(HANDOFF_TILE_FILES)

views-top-handoff: $(HANDOFF_TOP_VIEW_FLOW)
	$(HANDOFF_SCRIPT) collect $(HANDOFF_VIEWS)/top $(HANDOFF_TOP_FILES)

# manifest
handoff_names = $(foreach pair,$(1),$(firstword $(subst =, ,$(pair))))
HANDOFF_FILES = $(addprefix $(HANDOFF_VIEWS)/tile/,$(call handoff_names,$(HANDOFF_TILE_FILES))) \
	$(addprefix $(HANDOFF_VIEWS)/top/,$(call handoff_names,$(HANDOFF_TOP_FILES))) \
	$(HANDOFF_TIMING)/summary.txt \
	$(foreach level,tile top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		$(addprefix $(HANDOFF_TIMING)/$(level)/$(mode)-$(corner)/,$(filter-out session.txt,$(HANDOFF_REPORTS))))))

manifest:
	@$(HANDOFF_SCRIPT) manifest --root $(HANDOFF) --output $(HANDOFF)/MANIFEST.txt $(HANDOFF_FILES)
