# Hand-off views

# Include this after flow/flow.mk, since the rules below read its level
# variables when they are defined.
VIEWS_DIR = build/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_SCRIPTS = scripts/views_setup.tcl scripts/cell_libraries.tcl
STA ?= sta
VIEWS_STA = $(STA) -no_init -exit
VIEWS_LIBERTY = $(VIEWS_DIR)/liberty

# Constraints of each level: the flow's for the timing views, sign-off's for the SDC
zrop_tile_SIGNOFF_SDC = constraints/zrop_tile.sdc
zrop_SIGNOFF_SDC = constraints/zrop.sdc
zrop_tile_SIGNOFF_OUT ?= $(SIGNOFF_TILE_OUT)
zrop_SIGNOFF_OUT ?= $(SIGNOFF_TOP_OUT)

# Blocks inside each level, read by their own views
zrop_tile_BLOCKS =
zrop_BLOCKS = zrop_tile

views_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .v .spef .lef \
  $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_MODES:%=_%.sdc))
views_blocks = $(foreach block,$($(1)_BLOCKS),$(VIEWS_DIR)/$(block))
views_block_files = $(foreach block,$($(1)_BLOCKS),$(addprefix $(VIEWS_DIR)/$(block)/$(block),.lef $(VIEWS_CORNERS:%=_%.lib)))

# Sequential cells whose clock gates pass the clock in shift mode too
$(VIEWS_LIBERTY)/copies.txt: scripts/views_liberty.tcl scripts/cell_libraries.tcl
	@mkdir -p $(@D)
	tclsh scripts/views_liberty.tcl $(@D) > $@.tmp && mv $@.tmp $@

# views_level LEVEL
define views_level
$(VIEWS_DIR)/$(1)/$(1).gds: $$($(1)_BUILD)/final/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1).v: $$($(1)_BUILD)/final/$(1).gds
	@mkdir -p $$(@D)
	cp $$($(1)_BUILD)/final/$(1).v $$@

$(VIEWS_DIR)/$(1)/$(1).spef: $$($(1)_BUILD)/final/$(1).gds scripts/views_spef.tcl $(VIEWS_SCRIPTS) \
  $(call views_block_files,$(1))
	@mkdir -p $$(@D) $(VIEWS_LOGS)
	@echo "views: $(1) parasitics"
	@VIEWS_DEF=$$($(1)_BUILD)/final/$(1).def VIEWS_SPEF=$$@ VIEWS_BLOCKS="$$(call views_blocks,$(1))" \
	  THREADS=$(THREADS) $(OPENROAD) scripts/views_spef.tcl > $(VIEWS_LOGS)/$(1)_spef.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/$(1)_spef.log; rm -f $$@; exit 1; }

# Each corner's view is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output.
$(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/$(1)_%.lib) &: \
  $$($(1)_BUILD)/$$($(1)_FINAL_STAGE).odb $(VIEWS_DIR)/$(1)/$(1).spef $$($(1)_SDC) \
  scripts/views_timing.tcl $(VIEWS_SCRIPTS) $(call views_block_files,$(1))
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views: $(1) timing view $$$$corner"; \
	  VIEWS_DESIGN=$(1) VIEWS_CORNER=$$$${corner^^} VIEWS_DIR=$(VIEWS_DIR)/$(1) \
	    VIEWS_DB=$$($(1)_BUILD)/$$($(1)_FINAL_STAGE).odb VIEWS_SPEF=$(VIEWS_DIR)/$(1)/$(1).spef \
	    VIEWS_SDC="$$($(1)_SDC)" VIEWS_BLOCKS="$$(call views_blocks,$(1))" THREADS=$(THREADS) \
	    $(PNR) scripts/views_timing.tcl > $(VIEWS_LOGS)/$(1)_timing_$$$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/$(1)_timing_$$$$corner.log; rm -f $$@; exit 1; }; \
	done

$(VIEWS_DIR)/$(1)/$(1)_%.sdc: $(VIEWS_DIR)/$(1)/$(1).spef $$($(1)_SIGNOFF_SDC) scripts/views_sdc.tcl $(VIEWS_SCRIPTS) \
  $(VIEWS_LIBERTY)/copies.txt $(call views_block_files,$(1))
	@echo "views: $(1) constraints of mode $$*"
	@VIEWS_MODE=$$* VIEWS_OUT=$$@ VIEWS_LIBERTY=$(VIEWS_LIBERTY) VIEWS_DEF=$$($(1)_BUILD)/final/$(1).def VIEWS_SPEF=$(VIEWS_DIR)/$(1)/$(1).spef \
	  VIEWS_SDC="$$($(1)_SIGNOFF_SDC)" VIEWS_BLOCKS="$$(call views_blocks,$(1))" THREADS=$(THREADS) \
	  $(OPENROAD) scripts/views_sdc.tcl > $(VIEWS_LOGS)/$(1)_sdc_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/$(1)_sdc_$$*.log; rm -f $$@; exit 1; }
endef

$(eval $(call views_level,zrop_tile))
$(eval $(call views_level,zrop))

.PHONY: views views-check views-check-fails
views: $(call views_files,zrop_tile) $(call views_files,zrop)
	@for file in $^; do printf "views: %-36s %10d kB\n" $$file $$(( $$(stat -c %s $$file) / 1024 )); done

# views_check LEVEL MODE SDC CORNER CHECK LOG
# Times the delivered netlist and parasitics under an SDC at one corner, and
# compares the worst slack with sign-off's.
views_check = VIEWS_LIBERTY=$(VIEWS_LIBERTY) VIEWS_DESIGN=$(1) VIEWS_MODE=$(2) VIEWS_SDC=$(3) VIEWS_CORNER=$(4) VIEWS_CHECK=$(5) \
  VIEWS_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v VIEWS_SPEF=$(VIEWS_DIR)/$(1)/$(1).spef \
  VIEWS_BLOCKS="$(call views_blocks,$(1))" VIEWS_REPORT=$($(1)_SIGNOFF_OUT)/timing/$(2)/$(4)/$(5).rpt \
  $(VIEWS_STA) scripts/views_check.tcl > $(6) 2>&1

# views_check_step LEVEL MODE CORNER CHECK
views_check_step = $(call views_check,$(1),$(2),$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc,$(3),$(4),$(VIEWS_LOGS)/check_$(1)_$(2)_$(4).log) \
    || status=1; \
  grep '^views_check' $(VIEWS_LOGS)/check_$(1)_$(2)_$(4).log || echo "views_check: FAIL: $(1) $(2) $(4) gave no figures";

# Check each mode's SDC for setup at SS and hold at FF
views-check: views
	@mkdir -p $(VIEWS_LOGS)
	@status=0; \
	$(foreach level,zrop_tile zrop,$(foreach mode,$(VIEWS_MODES), \
	  $(call views_check_step,$(level),$(mode),SS,setup) $(call views_check_step,$(level),$(mode),FF,hold))) \
	exit $$status

# The check must fail on a tile SDC whose clock period is 10 ps longer
views-check-fails: $(call views_files,zrop_tile)
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_DIR)/bad
	sed -E 's/^(create_clock .*-period )889(\.0+)? /\1899 /' $(VIEWS_DIR)/zrop_tile/zrop_tile_func.sdc \
	  > $(VIEWS_DIR)/bad/zrop_tile_func.sdc
	! grep -q -- '-period 889' $(VIEWS_DIR)/bad/zrop_tile_func.sdc
	! $(call views_check,zrop_tile,func,$(VIEWS_DIR)/bad/zrop_tile_func.sdc,SS,setup,$(VIEWS_LOGS)/check_bad_period.log)
	grep '^views_check: FAIL: zrop_tile func SS setup: ' $(VIEWS_LOGS)/check_bad_period.log
