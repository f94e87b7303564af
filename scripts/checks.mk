# Project checks beyond sign-off

STA ?= sta
STA_RUN = $(STA) -no_init -exit
CHECK_LOGS = build/own-checks/logs

include tools/checks_tools.mk

# Netlists under check
# TILE_NETLIST and TOP_NETLIST follow the flow as its stages land. Scan needs
# stitched netlists, so it takes the final ones, as flat timing does.
CHECK_TILE_NETLIST ?= $(TILE_NETLIST)
CHECK_TOP_NETLIST ?= $(TOP_NETLIST)
FINAL_TILE_NETLIST ?= build/zrop_tile/final/zrop_tile.v
FINAL_TOP_NETLIST ?= build/zrop/final/zrop.v
SCAN_TILE_NETLIST ?= $(FINAL_TILE_NETLIST)
SCAN_TOP_NETLIST ?= $(FINAL_TOP_NETLIST)

# Final layouts
FINAL_TILE_DEF ?= build/zrop_tile/final/zrop_tile.def
FINAL_TOP_DEF ?= build/zrop/final/zrop.def
TILE_LEF ?= build/zrop_tile/views/zrop_tile.lef
FINAL_SPEF_DIR = build/own-checks/spef

.PHONY: own-checks check-vt-gating check-power check-xcheck check-scan check-flat-timing bench-assertions \
  survivor-proofs

# Run every check, and fail if any fails
own-checks:
	status=0; \
	for check in check-vt-gating check-xcheck check-scan check-flat-timing check-power; do \
	    $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Threshold mix and clock gating, on the tile and on the whole block
check-vt-gating:
	@mkdir -p $(CHECK_LOGS)
	CHECK_TOP=zrop_tile CHECK_NETLISTS="$(CHECK_TILE_NETLIST)" \
	  $(STA_RUN) scripts/check_vt_gating.tcl > $(CHECK_LOGS)/vt_gating_tile.log 2>&1 \
	  || { tail -20 $(CHECK_LOGS)/vt_gating_tile.log; exit 1; }
	@grep -E '^(check_vt_gating|slvt_pct|gated_flops_pct)' $(CHECK_LOGS)/vt_gating_tile.log
	CHECK_TOP=zrop CHECK_NETLISTS="$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)" \
	  $(STA_RUN) scripts/check_vt_gating.tcl > $(CHECK_LOGS)/vt_gating.log 2>&1 \
	  || { tail -20 $(CHECK_LOGS)/vt_gating.log; exit 1; }
	@grep -E '^(check_vt_gating|slvt_pct|gated_flops_pct)' $(CHECK_LOGS)/vt_gating.log

# Standard-cell power at idle and quarter rate against full load
# It reads the final netlists with the parasitics extracted from their layouts, so that the
# clock tree's wires count.
check-power: $(FINAL_SPEF_DIR)/zrop_tile.spef $(FINAL_SPEF_DIR)/zrop.spef
	@mkdir -p $(CHECK_LOGS)
	$(POWER_ACTIVITY_RUN) $(FINAL_TILE_NETLIST) $(FINAL_TOP_NETLIST)
	POWER_SPEF_TILE=$(FINAL_SPEF_DIR)/zrop_tile.spef POWER_SPEF_TOP=$(FINAL_SPEF_DIR)/zrop.spef \
	  $(STA_RUN) scripts/power_ratios.tcl > $(CHECK_LOGS)/power_ratios.log 2>&1 \
	  || { grep -E '^power' $(CHECK_LOGS)/power_ratios.log; tail -5 $(CHECK_LOGS)/power_ratios.log; exit 1; }
	@grep -E '^power' $(CHECK_LOGS)/power_ratios.log

# Control outputs known after reset, on the RTL and on the netlists
check-xcheck:
	$(XCHECK_RUN) rtl
	$(XCHECK_RUN) netlist $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)

# Scan shift through every chain of the tile and of the top
check-scan:
	$(SCAN_SHIFT_RUN) tile $(SCAN_TILE_NETLIST)
	$(SCAN_SHIFT_RUN) top $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)

# Parasitics of the final layouts
# They are extracted afresh from each final DEF, so that they always match it.
$(FINAL_SPEF_DIR)/zrop_tile.spef: $(FINAL_TILE_DEF)
	@mkdir -p $(CHECK_LOGS) $(FINAL_SPEF_DIR)
	EXTRACT_DEF=$(FINAL_TILE_DEF) EXTRACT_SPEF=$@ THREADS=$(THREADS) \
	  $(OPENROAD) scripts/extract_spef.tcl > $(CHECK_LOGS)/extract_tile.log 2>&1 \
	  || { tail -5 $(CHECK_LOGS)/extract_tile.log; rm -f $@; exit 1; }

$(FINAL_SPEF_DIR)/zrop.spef: $(FINAL_TOP_DEF) $(TILE_LEF)
	@mkdir -p $(CHECK_LOGS) $(FINAL_SPEF_DIR)
	EXTRACT_DEF=$(FINAL_TOP_DEF) EXTRACT_SPEF=$@ EXTRACT_LEFS=$(TILE_LEF) THREADS=$(THREADS) \
	  $(OPENROAD) scripts/extract_spef.tcl > $(CHECK_LOGS)/extract_top.log 2>&1 \
	  || { tail -5 $(CHECK_LOGS)/extract_top.log; rm -f $@; exit 1; }

# Clock-gate arcs that pass the clock in shift mode
FLAT_LIBERTY = build/own-checks/liberty

$(FLAT_LIBERTY)/copies.txt: scripts/views_liberty.tcl scripts/cell_libraries.tcl
	@mkdir -p $(@D)
	tclsh scripts/views_liberty.tcl $(@D) > $@.tmp && mv $@.tmp $@

# Flat timing of both levels in both modes
check-flat-timing: $(FINAL_SPEF_DIR)/zrop_tile.spef $(FINAL_SPEF_DIR)/zrop.spef $(FLAT_LIBERTY)/copies.txt
	@mkdir -p $(CHECK_LOGS)
	status=0; \
	for mode in func shift; do \
	    FLAT_MODE=$$mode FLAT_LIBERTY=$(FLAT_LIBERTY) FLAT_TILE_NETLIST=$(FINAL_TILE_NETLIST) FLAT_TOP_NETLIST=$(FINAL_TOP_NETLIST) \
	      FLAT_TILE_SPEF=$(FINAL_SPEF_DIR)/zrop_tile.spef FLAT_TOP_SPEF=$(FINAL_SPEF_DIR)/zrop.spef \
	      $(STA_RUN) scripts/flat_timing.tcl > $(CHECK_LOGS)/flat_timing_$$mode.log 2>&1 || status=1; \
	    grep -E '^flat_timing' $(CHECK_LOGS)/flat_timing_$$mode.log || tail -5 $(CHECK_LOGS)/flat_timing_$$mode.log; \
	done; \
	exit $$status

# Testbench with the tile's assertions bound in
# The assertions stay out of the RTL because gate-level simulation starts the tile from random states,
# in which they would fire before the synchronized reset arrives.
BENCH_ASSERTIONS_DIR ?= build/bench-assertions
BENCH_ASSERTIONS_FILES ?= tests/assertions/zrop_tile_checks.sv
BENCH_ASSERTIONS_TESTS ?= workload quarter idle misses functions planes apb core_reset apb_reset backpressure random latency

bench-assertions:
	@mkdir -p $(BENCH_ASSERTIONS_DIR)
	@echo "bench-assertions: building with Verilator"
	verilator --binary --timing -j 4 --threads 1 --top-module zrop_tb -f tb/zrop_tb.f $(BENCH_ASSERTIONS_FILES) \
	  --Mdir $(BENCH_ASSERTIONS_DIR)/verilator -o zrop_tb > $(BENCH_ASSERTIONS_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_ASSERTIONS_DIR)/build.log; exit 1; }
	@status=0; \
	for test in $(BENCH_ASSERTIONS_TESTS); do \
	    case $$test in random) args="+test=random +seed=1" ;; *) args="+test=$$test" ;; esac; \
	    log=$(BENCH_ASSERTIONS_DIR)/$$test.log; \
	    timeout 600 $(BENCH_ASSERTIONS_DIR)/verilator/zrop_tb $$args +period_ns=0.889 > $$log 2>&1 || true; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	    [ -n "$$verdict" ] || verdict="BENCH FAIL (no verdict)"; \
	    failed=$$(grep -c 'Assertion failed in ' $$log || true); \
	    if [ "$$(grep -v -e '^- ' -e '^top gate checks: ' $$log | tail -1 || true)" != "BENCH PASS" ] || [ "$$failed" != 0 ]; then status=1; fi; \
	    printf "bench-assertions: %-13s %-26s %s assertion failures\n" "$$test" "$$verdict" "$$failed"; \
	done; \
	exit $$status

# Python for the proofs, with the packages of tests/proofs/requirements.txt
# The environment is made on first use and again whenever that file changes.
PROOF_VENV ?= build/proof-venv
PROOF_PYTHON = $(PROOF_VENV)/bin/python

$(PROOF_VENV)/packages.txt: tests/proofs/requirements.txt
	@echo "survivor-proofs: making $(PROOF_VENV) from $<"
	rm -rf $(PROOF_VENV)
	python3 -m venv $(PROOF_VENV)
	$(PROOF_PYTHON) -m pip install --quiet --disable-pip-version-check -r $<
	$(PROOF_PYTHON) -m pip freeze --disable-pip-version-check > $@

# Mutant survivor proofs, the samples-passed proofs and the APB exchange proof
# Each proof fails unless it first refutes its planted control changes. Yosys, sby, ABC and Yices
# come from the machine, and a proof that can't find one fails.
SURVIVOR_PROOFS ?= tests/proofs/survivor_bit42.py tests/proofs/survivor_queue_pointer.py tests/proofs/survivor_lzc_count.py \
  tests/proofs/survivor_eval_step.py tests/proofs/survivor_fraction_count.py tests/proofs/survivor_floor_mark.py \
  tests/proofs/survivor_evict_word.py tests/proofs/survivor_read_data.py tests/proofs/survivor_passed_enable.py \
  tests/proofs/survivor_apb_slverr.py tests/proofs/survivor_root_enable.py tests/proofs/survivor_evict_grant.py \
  tests/proofs/samples_passed_count.py tests/proofs/samples_passed_idle.py tests/proofs/apb_exchange.py

survivor-proofs: $(PROOF_VENV)/packages.txt
	@status=0; \
	for proof in $(SURVIVOR_PROOFS); do \
	    echo "survivor-proofs: running $$proof"; \
	    start=$$(date +%s); \
	    $(PROOF_PYTHON) $$proof || { echo "survivor-proofs: $$proof failed"; status=1; }; \
	    echo "survivor-proofs: $$proof took $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# Testbench builds with and without the data-flow root clock gates, in lockstep
# ZROP_ROOT_GATE_OPEN holds every such gate open. Both builds run the same tests, and the trace of
# every output port, cycle by cycle, must be the same in both. Either build can be taken from
# another folder, which the build step then only brings up to date.
LOCKSTEP_DIR ?= build/bench-lockstep
LOCKSTEP_TESTS ?= workload idle quarter misses core_reset backpressure wake random
LOCKSTEP_DEFINES ?= +define+ZROP_ROOT_GATE_OPEN
LOCKSTEP_AS_IS ?= $(LOCKSTEP_DIR)/as_is
LOCKSTEP_GATES_OPEN ?= $(LOCKSTEP_DIR)/gates_open
LOCKSTEP_JOBS ?= 2
LOCKSTEP_OPEN_JOBS ?= $(LOCKSTEP_JOBS)

.PHONY: bench-lockstep

bench-lockstep:
	@mkdir -p $(LOCKSTEP_DIR)
	@for variant in as_is gates_open; do \
	    case $$variant in \
	        as_is) defines=""; jobs=$(LOCKSTEP_JOBS); dir=$(LOCKSTEP_AS_IS) ;; \
	        *) defines="$(LOCKSTEP_DEFINES)"; jobs=$(LOCKSTEP_OPEN_JOBS); dir=$(LOCKSTEP_GATES_OPEN) ;; \
	    esac; \
	    echo "bench-lockstep: building $$variant in $$dir $$defines"; \
	    verilator --binary --timing -j $$jobs --threads 1 --top-module zrop_tb -f tb/zrop_tb.f tb/zrop_port_trace.sv $$defines \
	      --Mdir $$dir -o zrop_tb > $(LOCKSTEP_DIR)/$$variant.build.log 2>&1 \
	      || { tail -40 $(LOCKSTEP_DIR)/$$variant.build.log; exit 1; }; \
	done
	@status=0; \
	for test in $(LOCKSTEP_TESTS); do \
	    case $$test in random) args="+test=random +seed=1" ;; *) args="+test=$$test" ;; esac; \
	    for variant in as_is gates_open; do \
	        case $$variant in as_is) dir=$(LOCKSTEP_AS_IS) ;; *) dir=$(LOCKSTEP_GATES_OPEN) ;; esac; \
	        log=$(LOCKSTEP_DIR)/$$test.$$variant.log; \
	        timeout 600 $$dir/zrop_tb $$args +period_ns=0.889 +trace=$(LOCKSTEP_DIR)/$$test.$$variant.trace > $$log 2>&1 || true; \
	        if [ "$$(grep -v '^- ' $$log | tail -1 || true)" != "BENCH PASS" ]; then \
	            echo "bench-lockstep: $$test failed in the $$variant build, see $$log"; status=1; \
	        fi; \
	    done; \
	    result=$$(python3 tests/lockstep/compare_traces.py $(LOCKSTEP_DIR)/$$test.as_is.trace \
	      $(LOCKSTEP_DIR)/$$test.gates_open.trace 2>&1) || status=1; \
	    printf "bench-lockstep: %-13s %s\n" "$$test" "$${result#compare_traces: }"; \
	done; \
	exit $$status
