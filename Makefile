ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
# pictures are drawn without a display
export QT_QPA_PLATFORM ?= offscreen

# a constraint that names nothing is an error, though the timer only warns
STAGE := python3 flow/common/stage.py --fail-on "STA-[0-9]+\] .*'.*' not found"
OPENROAD := openroad -exit -no_init -threads 4
SIGNOFF := signoff run

.PHONY: all ci
all: tile

ci:
	.ci/run

include flow/tile/tile.mk
-include flow/top/top.mk
TOP_NETLIST ?= $(BUILD)/vjet_top/1_synth.v

# The whole sign-off, outside CI: both levels from a clean checkout to GDS, the command in full at the tile
# and then at the top, and the project's own checks with their bad cases. A level's command stops the
# target unless every miss is listed in signoff/pending.
SIGNOFF_JOBS ?= 4
.PHONY: signoff signoff-tile signoff-top own-checks
signoff: signoff-tile signoff-top own-checks

signoff-tile: views-tile
	$(SIGNOFF) signoff/vjet_tile.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/vjet_tile

signoff-top: signoff-tile gds-top power-sources-top
	$(SIGNOFF) signoff/vjet_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/vjet_top

own-checks: gds-top
	$(MAKE) checks check-cases
	python3 flow/check_floorplan.py --level tile --odb $(TILE_BUILD)/final.odb
	python3 flow/check_floorplan.py --level top --odb $(TOP_BUILD)/final.odb

print-%:
	@echo $($*)
-include checks/checks.mk
