# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

# Place and route, and simulation, for the rules of the physical flow and the scripts
# A level's hook in FLOW_HOOKS holds the router's own settings.
PNR = $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS)
FLOW_HOOKS = tools/hooks
SIM = $(POPPY) sim

# Slow-corner libraries, as synthesis reads them
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,LVT RVT SLVT, \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
            $(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
          $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeram_256x128.lib

# Synthesis of a level
build/%/synth/synth.v: tools/synth.tcl constraints/%.sdc $(RTL_COMMON) $(RTL_TILE)
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $* THREADS=$(THREADS) $(SYNTH_SETTINGS) 2>&1 | tee $(@D)/synth.log

# Synthesis of the tile for the lane count study, as build/lanes/zrop_tile-LANES/
build/lanes/%/summary.txt: tools/synth.tcl constraints/zrop_tile.sdc $(RTL_COMMON) $(RTL_TILE)
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $(firstword $(subst -, ,$*)) LANES=$(lastword $(subst -, ,$*)) \
	    OUT=$(@D) THREADS=$(THREADS) 2>&1 | tee $(@D)/synth.log

# Equivalence of a level's netlist against its RTL
# Arguments: top, netlist, RTL files, black boxes, clocks, and the level's build folder where
# it is not build/TOP. Scan is held off and scan_out is taken off both sides. With two clocks the glitch rule is off, and crossings stay unchecked here.
comma := ,
empty :=
space := $(empty) $(empty)
define equivalence
	rm -rf $(or $(6),build/$(1))/eqcheck
	mkdir -p $(or $(6),build/$(1))/eqcheck/in
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SS_LIBS)) $(addprefix --blackbox ,$(4)) \
	    --remove-port scan_out --findings $(or $(6),build/$(1))/eqcheck/in/ref.findings -o $(or $(6),build/$(1))/eqcheck/in/ref.v $(3)
	tclsh tools/drop_port.tcl $(2) $(or $(6),build/$(1))/eqcheck/in/net.v scan_out
	cp -r $(or $(6),build/$(1))/synth/stages $(or $(6),build/$(1))/eqcheck/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma) ,$(strip $(5)))]" \
	    $(if $(word 2,$(5)),"control_rule: off") \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(or $(6),build/$(1))/eqcheck/job.yaml
	cd $$(realpath $(or $(6),build/$(1))/eqcheck) && $(EQCHECK) --config job.yaml
endef
