# Samples-passed ECO on release 1.1's routed top

ECO_BUILD = build/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_PATCH = eco/samples_passed.patch
ECO_START_MD5 = 707bf5ed4467
ECO_FINAL = $(ECO_BUILD)/final
ECO_STAGES = logic route repair

ECO_LEFS = $(KIT_LEFS) $(SRAM_LEFS) $(zrop_tile_VIEWS)/zrop_tile.lef
ECO_LIBS = $(filter %.lib %.lib.gz,$(SS_LIBS))
ECO_SCAN_MAP = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3

# Patched copy of the frozen sources
# The copy holds what the patch changes and links to the rest, so that the
# project's scripts run in it on the patched RTL and testbench.
ECO_SOURCES = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.f model/*.sv sim/*.v constraints/*.sdc))

$(ECO_BUILD)/tree.stamp: FORCE
	@mkdir -p $(ECO_BUILD)
	@tclsh flow/common/stamp.tcl $@ flow/zrop/settings.tcl tree "patch -p1" $(ECO_PATCH) $(ECO_SOURCES)

$(ECO_TREE)/patched.txt: $(ECO_BUILD)/tree.stamp
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb model sim constraints designs $(ECO_TREE)/
	for item in Makefile eco flow scripts tests tools doc signoff; do ln -s $(CURDIR)/$$item $(ECO_TREE)/$$item; done
	cd $(ECO_TREE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	cd $(ECO_TREE) && find rtl tb model -type f | sort | xargs sha256sum > patched.txt
	@echo "eco: patched copy in $(ECO_TREE)"

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/patched.txt

# Start database
# The ECO runs on release 1.1's routed top only, checked by its final netlist.
$(ECO_BUILD)/start.odb: $(zrop_BUILD)/final/zrop.gds
	@sum=$$(md5sum $(zrop_BUILD)/final/zrop.v | cut -c1-12); \
	if [ "$$sum" != "$(ECO_START_MD5)" ]; then \
	  echo "eco: the start's final netlist has MD5 $$sum, not release 1.1's $(ECO_START_MD5)"; exit 1; \
	fi
	@echo "eco: start netlist is release 1.1's ($(ECO_START_MD5))"
	cp $(zrop_BUILD)/$(zrop_FINAL_STAGE).odb $@

# Plan of the edits, from the patched and the released synthesis
$(ECO_BUILD)/plan.tcl: $(ECO_BUILD)/synth/synth.v $(zrop_BUILD)/synth/synth.v $(ECO_BUILD)/start.odb \
  eco/eco_plan.py eco/netlist.py $(PROOF_VENV)/packages.txt
	$(PROOF_PYTHON) eco/eco_plan.py --new $(ECO_BUILD)/synth/synth.v --old $(zrop_BUILD)/synth/synth.v \
	  --start $(zrop_BUILD)/$(zrop_FINAL_STAGE).v --lef $(ECO_LEFS) --lib $(ECO_LIBS) \
	  --scan-map $(ECO_SCAN_MAP) --tcl $@ --report $(ECO_BUILD)/plan.txt

# Stages: logic, placement, clock and scan; routing; timing repair
ECO_COMMON = eco/stage.tcl $(FLOW_COMMON) flow/zrop/setup.tcl $(zrop_SDC) $(wildcard $(FLOW_HOOKS)/zrop.tcl)
ECO_INPUTS_logic = $(ECO_BUILD)/start.odb $(ECO_BUILD)/plan.tcl
ECO_INPUTS_route = $(ECO_BUILD)/eco_logic.odb
ECO_INPUTS_repair = $(ECO_BUILD)/eco_route.odb

define eco_stage
$$(ECO_BUILD)/eco_$(1).stamp: FORCE $$(ECO_INPUTS_$(1))
	@tclsh flow/common/stamp.tcl $$@ flow/zrop/settings.tcl eco "$$(PNR)" eco/$(1).tcl $$(ECO_COMMON) $$(ECO_INPUTS_$(1))

$$(ECO_BUILD)/eco_$(1).odb: $$(ECO_BUILD)/eco_$(1).stamp
	@mkdir -p $$(ECO_BUILD)/logs
	@echo "eco: $(1)"
	@BUILD_DIR=$$(ECO_BUILD) ECO_DIR=$$(ECO_BUILD) FLOW_SDC="$$(zrop_SDC)" TILE_VIEWS=$$(zrop_tile_VIEWS) \
	  FLOW_HOOKS=$$(FLOW_HOOKS) $$(PNR) eco/$(1).tcl > $$(ECO_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $$(ECO_BUILD)/logs/$(1).log; rm -f $$@; exit 1; }
	@grep -E "^(eco:|cells |worst_setup_slack_ps |worst_hold_slack_ps )" $$(ECO_BUILD)/logs/$(1).log || true
endef

$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

# Hand-off of the ECO'd top, with the list of frozen exceptions for sign-off
$(ECO_FINAL)/zrop.gds: $(ECO_BUILD)/eco_repair.odb $(zrop_tile_BUILD)/final/zrop_tile.gds \
  $(zrop_tile_VIEWS)/zrop_tile.lef scripts/def_to_gds.py eco/scan_links.py eco/frozen_except.py eco/spef_opens.py
	@mkdir -p $(@D)
	$(PROOF_PYTHON) eco/scan_links.py $(ECO_BUILD)/eco_repair.v --lef $(ECO_LEFS)
	python3 eco/spef_opens.py $(ECO_BUILD)/eco_repair.spef
	python3 eco/frozen_except.py $(ECO_BUILD) > $(@D)/frozen_except.toml
	cp $(ECO_BUILD)/eco_repair.def $(@D)/zrop.def
	cp $(ECO_BUILD)/eco_repair.v $(@D)/zrop.v
	python3 scripts/def_to_gds.py zrop $(@D)/zrop.def $@ \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEFS) $(SRAM_LEFS) $(zrop_tile_VIEWS)/zrop_tile.lef \
	  --gds $(KIT_GDS) --block $(zrop_tile_BUILD)/final/zrop_tile.gds --allow-empty 'fakeram*'

.PHONY: eco eco-link-check-fails
eco: $(ECO_FINAL)/zrop.gds

# The link check must fail on a netlist with one link from a pclk flop into a clk flop
eco-link-check-fails: $(ECO_FINAL)/zrop.gds
	$(PROOF_PYTHON) eco/scan_links.py $(ECO_FINAL)/zrop.v --lef $(ECO_LEFS) --break $(ECO_BUILD)/mixed_link.v
	! $(PROOF_PYTHON) eco/scan_links.py $(ECO_BUILD)/mixed_link.v --lef $(ECO_LEFS) > $(ECO_BUILD)/mixed_link.log 2>&1
	grep "^scan_links: FAIL 1 of [0-9]* links join flops of different clocks" $(ECO_BUILD)/mixed_link.log
	grep "(pclk) -> .* (clk)" $(ECO_BUILD)/mixed_link.log


# Testbench, coverage and mutants of the patched design, as for the base top
.PHONY: bench-eco
bench-eco: $(ECO_TREE)/patched.txt
	@mkdir -p build
	status=0; \
	signoff run signoff/zrop_eco.toml -j $(TOP_BENCH_CORES) --only $(BENCH_CHECKS) --out build/signoff-eco-bench \
	  > build/signoff-eco-bench.log 2>&1 || status=1; \
	cat build/signoff-eco-bench.log; \
	exit $$status

# Synthesis of the patched top in its copy, with the routed tile's slow view as for release 1.1
$(ECO_BUILD)/synth/synth.v: tools/synth.tcl $(ECO_TREE)/patched.txt $(TILE_SYNTH_VIEW)
	$(call synthesis_in,$(ECO_TREE),zrop,$(@D),TILE_LIB=$(CURDIR)/$(TILE_SYNTH_VIEW))

# Proof that the ECO's final netlist equals the patched RTL
.PHONY: equiv-eco
equiv-eco: $(ECO_FINAL)/zrop.gds $(ECO_BUILD)/synth/synth.v
	$(call equivalence,zrop,$(ECO_FINAL)/zrop.v,$(sort $(wildcard $(ECO_TREE)/rtl/*/*.sv)),zrop_tile,clk pclk,$(ECO_BUILD))

# Own checks in the patched copy, on the tile and the ECO'd top
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_TREE) PROOF_VENV=$(CURDIR)/$(PROOF_VENV) \
  CHECK_TILE_NETLIST=$(CURDIR)/$(zrop_tile_BUILD)/final/zrop_tile.v CHECK_TOP_NETLIST=$(CURDIR)/$(ECO_FINAL)/zrop.v \
  FINAL_TILE_NETLIST=$(CURDIR)/$(zrop_tile_BUILD)/final/zrop_tile.v FINAL_TOP_NETLIST=$(CURDIR)/$(ECO_FINAL)/zrop.v \
  FINAL_TILE_DEF=$(CURDIR)/$(zrop_tile_BUILD)/final/zrop_tile.def FINAL_TOP_DEF=$(CURDIR)/$(ECO_FINAL)/zrop.def \
  TILE_LEF=$(CURDIR)/$(zrop_tile_VIEWS)/zrop_tile.lef

.PHONY: eco-own-checks
eco-own-checks: $(ECO_FINAL)/zrop.gds $(zrop_tile_BUILD)/final/zrop_tile.gds
	$(ECO_MAKE) own-checks

# Sign-off of release 1.2: the tile and the ECO'd top
# This recipe replaces the one of the frozen flow, which signs off release
# 1.1's top; `signoff run signoff/zrop.toml` still does that by hand. The
# tile's sign-off runs beside the ECO, which builds release 1.1's top first.
# The own checks, the assertion bench and the survivor proofs run in the
# patched copy, and the ECO's equivalence proof and link check beside
# sign-off of the top.
SIGNOFF_ECO_OUT = build/signoff-eco

signoff:
	@mkdir -p $(zrop_BUILD) $(ECO_BUILD)
	$(MAKE) eco-tree $(PROOF_VENV)/packages.txt
	$(ECO_MAKE) bench-assertions > build/bench-assertions.log 2>&1 & bench=$$!; \
	$(ECO_MAKE) survivor-proofs > build/survivor-proofs.log 2>&1 & proofs=$$!; \
	$(MAKE) zrop_tile-final zrop_tile-views || { \
	  wait $$bench || true; wait $$proofs || true; \
	  for log in build/bench-assertions.log build/survivor-proofs.log; do echo "signoff: $$log"; cat $$log; done; \
	  exit 1; \
	}; \
	status=0; built=1; \
	signoff run signoff/zrop_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_SHARED_CORES) --out $(SIGNOFF_TILE_OUT) \
	  > $(SIGNOFF_TILE_OUT).log 2>&1 & tile=$$!; \
	$(MAKE) eco > $(ECO_BUILD)/flow.log 2>&1 || { built=0; status=1; }; \
	if [ $$built = 1 ]; then \
	  $(ECO_MAKE) own-checks > build/own-checks.log 2>&1 & own=$$!; \
	  { $(MAKE) equiv-eco eco-link-check-fails; } > $(ECO_BUILD)/proofs.log 2>&1 & proofs_eco=$$!; \
	else \
	  echo "own-checks: not run, since the ECO failed" > build/own-checks.log; \
	  echo "equiv-eco: not run, since the ECO failed" > $(ECO_BUILD)/proofs.log; \
	fi; \
	wait $$tile || status=1; \
	if [ $$built = 1 ]; then \
	  cores=$(SIGNOFF_SHARED_CORES); \
	  signoff run signoff/zrop_eco.toml $(SIGNOFF_FLAGS) -j $$cores --out $(SIGNOFF_ECO_OUT) > $(SIGNOFF_ECO_OUT).log 2>&1 || status=1; \
	  wait $$own || status=1; \
	  wait $$proofs_eco || status=1; \
	else \
	  echo "signoff: zrop_eco not run, since the ECO failed" > $(SIGNOFF_ECO_OUT).log; \
	fi; \
	wait $$bench || status=1; \
	wait $$proofs || status=1; \
	for log in $(ECO_BUILD)/flow.log $(SIGNOFF_TILE_OUT).log $(SIGNOFF_ECO_OUT).log build/own-checks.log \
	  $(ECO_BUILD)/proofs.log build/bench-assertions.log build/survivor-proofs.log; do \
	  echo "signoff: $$log"; cat $$log; \
	done; \
	exit $$status

# Pictures of the ECO'd top and of each unit's ECO area, the ECO's cells in red
.PHONY: eco-pictures
eco-pictures: $(ECO_FINAL)/zrop.gds eco/eco_picture.py
	cat $(ECO_BUILD)/added.tsv $(ECO_BUILD)/repaired.tsv > $(ECO_BUILD)/eco_cells.tsv
	python3 eco/eco_picture.py $(ECO_FINAL)/zrop.def $(ECO_BUILD)/eco_cells.tsv $(ECO_FINAL)/eco $(ECO_LEFS)

# Picture of the whole ECO'd top, drawn as the release flow draws its top
$(ECO_FINAL)/zrop.png: PICTURE_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(zrop_tile_VIEWS)/zrop_tile.lef
$(ECO_FINAL)/zrop.png: PICTURE_WIDTH = 3000

# README picture of the routed ECO'd top, scaled down from the full picture
.PHONY: readme-picture-eco
readme-picture-eco: $(ECO_FINAL)/zrop.png
	convert $< -resize 800x -colors 256 doc/images/zrop_eco_routed.png
