# Layout flow

# The router's command line is PNR, from the tools include. OpenROAD itself
# only draws pictures and runs the floorplan check, since it can't read the
# router's databases. Each stage writes build/LEVEL/STAGE.odb and reruns only
# when the hash of its inputs (scripts, settings section, netlist,
# constraints and the previous stage's database) changes.

OPENROAD ?= openroad -no_init -exit

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

zrop_tile_BUILD ?= build/zrop_tile
zrop_tile_NETLIST ?= build/zrop_tile/synth/synth.v
zrop_tile_SDC ?= constraints/zrop_tile.sdc
zrop_tile_EXTRA :=

zrop_BUILD ?= build/zrop
zrop_NETLIST ?= build/zrop/synth/synth.v
zrop_SDC ?= constraints/zrop.sdc constraints/zrop_flow.sdc

# The top reads the tile's abstract and timing view, written from this stage
zrop_tile_VIEW_STAGE ?= route
zrop_tile_VIEWS = $(zrop_tile_BUILD)/views
zrop_EXTRA = $(zrop_tile_VIEWS)/zrop_tile.lef $(zrop_tile_VIEWS)/zrop_tile_ss.lib \
  $(zrop_tile_VIEWS)/zrop_tile_ff.lib $(zrop_tile_VIEWS)/zrop_tile_clock.txt

# Scripts that every stage sources; each stage adds its own from flow/common
FLOW_COMMON := flow/common/setup.tcl flow/common/stage.tcl flow/common/scan.tcl flow/common/pins.tcl

.PHONY: FORCE
FORCE:

# flow_stage LEVEL STAGE PREVIOUS
define flow_stage
$$($(1)_BUILD)/$(2).stamp: FORCE $(if $(3),$$($(1)_BUILD)/$(3).odb,$$($(1)_NETLIST) $$($(1)_EXTRA))
	@tclsh flow/common/stamp.tcl $$@ flow/$(1)/settings.tcl $(2) "$$(PNR)" \
	  $$(FLOW_COMMON) $(wildcard flow/common/$(2).tcl) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $$($(1)_SDC) \
	  $$(wildcard $$(FLOW_HOOKS)/$(1).tcl) $(if $(3),$$($(1)_BUILD)/$(3).odb,$$($(1)_NETLIST) $$($(1)_EXTRA))

$$($(1)_BUILD)/$(2).odb: $$($(1)_BUILD)/$(2).stamp
	@mkdir -p $$($(1)_BUILD)/logs
	@echo "flow: $(1) $(2)"
	@BUILD_DIR=$$($(1)_BUILD) FLOW_NETLIST=$$($(1)_NETLIST) FLOW_SDC="$$($(1)_SDC)" \
	  TILE_VIEWS=$$(zrop_tile_VIEWS) FLOW_HOOKS=$$(FLOW_HOOKS) \
	  $$(PNR) flow/$(1)/$(2).tcl > $$($(1)_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/logs/$(2).log; rm -f $$@; exit 1; }
	@grep -E "^(utilization|cells|worst_setup_slack_ps) " $$($(1)_BUILD)/reports/$(2).figures || true

$$($(1)_BUILD)/$(2).def $$($(1)_BUILD)/$(2).v: $$($(1)_BUILD)/$(2).odb ;

.PHONY: $(1)-$(2)
$(1)-$(2): $$($(1)_BUILD)/$(2).odb
endef

$(eval $(call flow_stage,zrop_tile,floorplan,))
$(eval $(call flow_stage,zrop_tile,place,floorplan))
$(eval $(call flow_stage,zrop_tile,clock,place))
$(eval $(call flow_stage,zrop_tile,route,clock))
$(eval $(call flow_stage,zrop_tile,eco,route))
$(eval $(call flow_stage,zrop,floorplan,))
$(eval $(call flow_stage,zrop,place,floorplan))
$(eval $(call flow_stage,zrop,clock,place))
$(eval $(call flow_stage,zrop,route,clock))
$(eval $(call flow_stage,zrop,eco,route))
$(eval $(call flow_stage,zrop,mend,eco))

# Tile views for the top
# The top's flow and sign-off read views of the routed tile. CI places the
# tile only, so its top synthesis and early sign-off read views of the placed
# tile, which have estimated wires and ideal clocks and no clock arrival file.
zrop_tile_PLACE_VIEWS = $(zrop_tile_BUILD)/views_place

# tile_views STAGE FOLDER LOG_PREFIX EXTRA_FILES
define tile_views
$(2)/views.stamp: FORCE $$(zrop_tile_BUILD)/$(1).odb
	@tclsh flow/common/stamp.tcl $$@ flow/zrop_tile/settings.tcl abstract "$$(PNR)" \
	  $$(FLOW_COMMON) flow/zrop_tile/setup.tcl flow/zrop_tile/abstract.tcl \
	  $$(zrop_tile_SDC) $$(zrop_tile_BUILD)/$(1).odb

$(addprefix $(2)/,zrop_tile.lef zrop_tile_ss.lib zrop_tile_tt.lib zrop_tile_ff.lib $(4)) &: $(2)/views.stamp
	@mkdir -p $$(zrop_tile_BUILD)/logs
	@echo "flow: zrop_tile views from $(1) in $(2)"
	@for corner in slow typical fast; do \
	  BUILD_DIR=$$(zrop_tile_BUILD) FLOW_SDC="$$(zrop_tile_SDC)" TILE_VIEWS=$(2) \
	  VIEW_STAGE=$(1) VIEW_CORNER=$$$$corner \
	  $$(PNR) flow/zrop_tile/abstract.tcl > $$(zrop_tile_BUILD)/logs/$(3)_$$$$corner.log 2>&1 \
	  || { tail -20 $$(zrop_tile_BUILD)/logs/$(3)_$$$$corner.log; rm -f $$@; exit 1; }; \
	done
endef

$(eval $(call tile_views,$(zrop_tile_VIEW_STAGE),$(zrop_tile_VIEWS),abstract,zrop_tile_clock.txt))
$(eval $(call tile_views,place,$(zrop_tile_PLACE_VIEWS),abstract_place,))

.PHONY: zrop_tile-views zrop_tile-place-views
zrop_tile-views: $(zrop_tile_VIEWS)/zrop_tile.lef

zrop_tile-place-views: $(zrop_tile_PLACE_VIEWS)/zrop_tile.lef

# Hand-off of the routed tile: DEF, netlist and GDS
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The hand-off takes each level's last stage: the routed tile, and the top
# after its timing ECO on the routed database and the mend stage
zrop_tile_FINAL_STAGE ?= route
zrop_FINAL_STAGE ?= mend

$(zrop_tile_BUILD)/final/zrop_tile.gds: $(zrop_tile_BUILD)/$(zrop_tile_FINAL_STAGE).odb scripts/def_to_gds.py
	@mkdir -p $(@D)
	cp $(zrop_tile_BUILD)/$(zrop_tile_FINAL_STAGE).def $(@D)/zrop_tile.def
	cp $(zrop_tile_BUILD)/$(zrop_tile_FINAL_STAGE).v $(@D)/zrop_tile.v
	python3 scripts/def_to_gds.py zrop_tile $(@D)/zrop_tile.def $@ \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEFS) --gds $(KIT_GDS)

# Hand-off of the routed top, with the tile's own GDS in each tile and the
# SRAMs left empty, since the kit has no layout for them
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

$(zrop_BUILD)/final/zrop.gds: $(zrop_BUILD)/$(zrop_FINAL_STAGE).odb $(zrop_tile_BUILD)/final/zrop_tile.gds \
  $(zrop_tile_VIEWS)/zrop_tile.lef scripts/def_to_gds.py
	@mkdir -p $(@D)
	cp $(zrop_BUILD)/$(zrop_FINAL_STAGE).def $(@D)/zrop.def
	cp $(zrop_BUILD)/$(zrop_FINAL_STAGE).v $(@D)/zrop.v
	python3 scripts/def_to_gds.py zrop $(@D)/zrop.def $@ \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEFS) $(SRAM_LEFS) $(zrop_tile_VIEWS)/zrop_tile.lef \
	  --gds $(KIT_GDS) --block $(zrop_tile_BUILD)/final/zrop_tile.gds --allow-empty 'fakeram*'

.PHONY: zrop_tile-final zrop-final
zrop_tile-final: $(zrop_tile_BUILD)/final/zrop_tile.gds

zrop-final: $(zrop_BUILD)/final/zrop.gds

# Pictures and floorplan checks
PICTURE_WIDTH = 1600
%.png: %.def
	@PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_picture.tcl > $(@:.png=.picture.log) 2>&1 \
	  || { tail -20 $(@:.png=.picture.log); exit 1; }
	@echo "flow: picture $@"

# Cells of the top are drawn only at a finer scale
$(zrop_BUILD)/%.png: PICTURE_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(zrop_tile_VIEWS)/zrop_tile.lef
$(zrop_BUILD)/%.png: PICTURE_WIDTH = 3000

.PHONY: place-pictures place-checks zrop_tile-check zrop-check
place-pictures: $(zrop_tile_BUILD)/place.png $(zrop_BUILD)/place.png

place-checks: zrop_tile-check zrop-check

zrop_tile-check: $(zrop_tile_BUILD)/place.def
	CHECK_LEVEL=zrop_tile CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl

zrop-check: $(zrop_BUILD)/place.def $(zrop_tile_VIEWS)/zrop_tile.lef
	CHECK_LEVEL=zrop CHECK_DEF=$< TILE_VIEWS=$(zrop_tile_VIEWS) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a tile whose ram_rdata[0] pin is moved to the north edge
.PHONY: place-check-fails
place-check-fails: $(zrop_tile_BUILD)/place.def
	awk '/^DIEAREA/{top = $$8 - 42} /^    - ram_rdata\[0\] /{moved=1} moved && /PLACED/{sub(/\( [0-9]+ [0-9]+ \) N/, "( 40000 " top " ) S"); moved=0} {print}' \
	  $< > $(zrop_tile_BUILD)/place_moved_pin.def
	! CHECK_LEVEL=zrop_tile CHECK_DEF=$(zrop_tile_BUILD)/place_moved_pin.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(zrop_tile_BUILD)/place_moved_pin.log 2>&1
	grep "^FAIL pins: 1 misplaced (ram_rdata\[0\] on top" $(zrop_tile_BUILD)/place_moved_pin.log

# Sign-off of both levels
# Builds the tile to GDS with its views, then runs the tile's sign-off beside
# the top's flow to GDS. The top's sign-off reads the tile's run for its levels
# check, so it starts once that run has ended. The project's own checks from
# scripts/checks.mk start once the top is built and run beside the sign-off
# runs, since their few GB fit beside the top's peak of about 30 GB. The
# assertion bench and the survivor proofs need only the RTL, so they start
# at once and run beside the tile's flow, which leaves most cores idle. Every
# step runs, and the target prints each step's log at the end and fails if any
# step failed, or if scripts/checks.mk is missing.
SIGNOFF_TILE_OUT = build/signoff-tile
SIGNOFF_TOP_OUT = build/signoff-top
OWN_CHECKS_MAKE = $(if $(filter scripts/checks.mk,$(MAKEFILE_LIST)),,MAKEFILES=scripts/checks.mk) $(MAKE)

# A sign-off run leaves THREADS cores to the top's flow or the own checks
# beside it, and takes every core once it runs alone. SIGNOFF_FLAGS=--record
# writes the runs' figures to runs/signoff.csv, which the record check of
# later runs compares with.
SIGNOFF_FLAGS =
SIGNOFF_CORES = 15
SIGNOFF_SHARED_CORES = $(shell expr $(SIGNOFF_CORES) - $(THREADS))

.PHONY: signoff
signoff:
	@mkdir -p $(zrop_BUILD)
	$(OWN_CHECKS_MAKE) bench-assertions > build/bench-assertions.log 2>&1 & bench=$$!; \
	$(OWN_CHECKS_MAKE) survivor-proofs > build/survivor-proofs.log 2>&1 & proofs=$$!; \
	$(MAKE) zrop_tile-final zrop_tile-views || { \
	  wait $$bench || true; wait $$proofs || true; \
	  for log in build/bench-assertions.log build/survivor-proofs.log; do echo "signoff: $$log"; cat $$log; done; \
	  exit 1; \
	}; \
	status=0; built=1; \
	signoff run signoff/zrop_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_SHARED_CORES) --out $(SIGNOFF_TILE_OUT) \
	  > $(SIGNOFF_TILE_OUT).log 2>&1 & tile=$$!; \
	$(MAKE) zrop-final > $(zrop_BUILD)/flow.log 2>&1 || { built=0; status=1; }; \
	if [ $$built = 1 ]; then \
	  $(OWN_CHECKS_MAKE) own-checks CHECK_TILE_NETLIST=build/zrop_tile/final/zrop_tile.v CHECK_TOP_NETLIST=build/zrop/final/zrop.v > build/own-checks.log 2>&1 & own=$$!; \
	else \
	  echo "own-checks: not run, since the top's flow failed" > build/own-checks.log; \
	fi; \
	wait $$tile || status=1; \
	if [ $$built = 1 ]; then \
	  cores=$(SIGNOFF_CORES); kill -0 $$own $$bench $$proofs 2>/dev/null && cores=$(SIGNOFF_SHARED_CORES); \
	  signoff run signoff/zrop.toml $(SIGNOFF_FLAGS) -j $$cores --out $(SIGNOFF_TOP_OUT) > $(SIGNOFF_TOP_OUT).log 2>&1 || status=1; \
	  wait $$own || status=1; \
	else \
	  echo "signoff: zrop not run, since the top's flow failed" > $(SIGNOFF_TOP_OUT).log; \
	fi; \
	wait $$bench || status=1; \
	wait $$proofs || status=1; \
	for log in $(zrop_BUILD)/flow.log $(SIGNOFF_TILE_OUT).log $(SIGNOFF_TOP_OUT).log build/own-checks.log \
	  build/bench-assertions.log build/survivor-proofs.log; do \
	  echo "signoff: $$log"; cat $$log; \
	done; \
	exit $$status

# README picture of the routed top, scaled down from the full picture
.PHONY: readme-picture
readme-picture: $(zrop_BUILD)/final/zrop.png
	convert $< -resize 800x -colors 256 doc/images/zrop_routed.png
