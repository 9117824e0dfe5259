# ==========================================================================
# Makefile: rdoq flow from RTL through global routing
# ==========================================================================

TOP          := rdoq
BUILD        := build/$(TOP)
MODELS       := $(BUILD)/models
THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3

# RTL in the order of design.json, globs expanded, each file once
RTL_FILES ?= $(shell python3 -c 'import glob, json; \
    files = json.load(open("design.json"))["files"]; \
    print(" ".join(dict.fromkeys(p for g in files for p in sorted(glob.glob(g)) or [g])))')

include tools/tools.mk

# A comma for arguments of call
, := ,

# The sources here are the base design, whose ID revision is 1 and which
# the testbench in tb/ checks. The released design adds CTRL.FREEZE by the
# patches of eco/, which are applied to a copy of the sources, and that copy
# is laid out and signed off (section of the released design below).
ECO         := build/$(TOP)_freeze
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY    := Makefile design.json rtl tb tests model formal constraints flow tools scripts


.PHONY: all synth floorplan global-place place cts global-route detail-route eco final gds views signoff signoff-base loop-slack layout-checks scan-shift-final equivalence-final layout-script early check-floorplan check-views picture ci-flow ci ci-function ci-equivalence ci-early ci-scan ci-eco equivalence xcheck held-checks scan-shift clean FORCE
.PHONY: eco-src eco-check
.DELETE_ON_ERROR:

all: eco-gds eco-views

# ==========================================================================
# Stage inputs
# ==========================================================================

# Every layout stage reads the tool's own settings where they exist.
LAYOUT_SETTINGS     := $(wildcard tools/layout_settings.tcl)

# A stage reruns when the content of its inputs changes. Each stage's hash
# file is rewritten only when the hashes of its inputs differ, so make's
# time stamps follow content rather than dates.
SYNTH_INPUTS        := $(RTL_FILES) constraints/func.sdc tools/synth.tcl flow/cell_counts.py
FLOORPLAN_INPUTS    := $(BUILD)/synth.v flow/setup.tcl flow/config.tcl flow/floorplan.tcl \
                       flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl \
                       flow/spare_cells.tcl $(LAYOUT_SETTINGS)
GLOBAL_PLACE_INPUTS := $(BUILD)/floorplan.def flow/setup.tcl flow/config.tcl flow/global_place.tcl \
                       flow/scan_stitch.tcl constraints/func.sdc $(LAYOUT_SETTINGS)
PLACE_INPUTS        := $(BUILD)/global_place.def flow/setup.tcl flow/config.tcl flow/place.tcl \
                       flow/reports.tcl flow/report_loop.tcl constraints/func.sdc $(LAYOUT_SETTINGS)
CTS_INPUTS          := $(BUILD)/place.def flow/setup.tcl flow/corners.tcl flow/config.tcl flow/cts.tcl \
                       flow/clock_balance.tcl flow/scan_reorder.tcl flow/stage_reports.tcl constraints/func.sdc $(LAYOUT_SETTINGS)
GLOBAL_ROUTE_INPUTS := $(BUILD)/cts.def flow/setup.tcl flow/corners.tcl flow/config.tcl flow/global_route.tcl \
                       flow/stage_reports.tcl constraints/func.sdc $(LAYOUT_SETTINGS)
DETAIL_ROUTE_INPUTS := $(BUILD)/global_route.def flow/setup.tcl flow/corners.tcl flow/config.tcl \
                       flow/detail_route.tcl flow/stage_reports.tcl constraints/func.sdc $(LAYOUT_SETTINGS)
ECO_INPUTS          := $(BUILD)/detail_route.def flow/setup.tcl flow/corners.tcl flow/config.tcl flow/eco.tcl \
                       flow/late_gates.tcl flow/clock_balance.tcl flow/stage_reports.tcl constraints/func.sdc $(LAYOUT_SETTINGS)
FINAL_INPUTS        := $(BUILD)/eco.def flow/setup.tcl flow/config.tcl flow/final.tcl $(LAYOUT_SETTINGS)
GDS_INPUTS          := $(BUILD)/final.def scripts/gds_merge.py

define hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(TOOL_VERSIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.hash: FORCE
	$(call hash,$(SYNTH_INPUTS))

$(BUILD)/floorplan.hash: $(BUILD)/synth.v FORCE
	$(call hash,$(FLOORPLAN_INPUTS))

$(BUILD)/global_place.hash: $(BUILD)/floorplan.def FORCE
	$(call hash,$(GLOBAL_PLACE_INPUTS))

$(BUILD)/place.hash: $(BUILD)/global_place.def FORCE
	$(call hash,$(PLACE_INPUTS))

$(BUILD)/cts.hash: $(BUILD)/place.def FORCE
	$(call hash,$(CTS_INPUTS))

$(BUILD)/global_route.hash: $(BUILD)/cts.def FORCE
	$(call hash,$(GLOBAL_ROUTE_INPUTS))

$(BUILD)/detail_route.hash: $(BUILD)/global_route.def FORCE
	$(call hash,$(DETAIL_ROUTE_INPUTS))

$(BUILD)/eco.hash: $(BUILD)/detail_route.def FORCE
	$(call hash,$(ECO_INPUTS))

$(BUILD)/final.hash: $(BUILD)/eco.def FORCE
	$(call hash,$(FINAL_INPUTS))

$(BUILD)/gds.hash: $(BUILD)/final.def FORCE
	$(call hash,$(GDS_INPUTS))

# ==========================================================================
# Stages
# ==========================================================================

# $(call run,STAGE,COMMAND) logs the command and adds its run time
define run
	@echo "== $(1)"
	@start=$$(date +%s); \
	if $(2) > $(BUILD)/$(1).log 2>&1; then \
	    echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/runtimes.txt; \
	else \
	    tail -40 $(BUILD)/$(1).log; echo "$(1) failed, see $(BUILD)/$(1).log"; exit 1; \
	fi
endef

$(BUILD)/synth.v: $(BUILD)/synth.hash
	@rm -rf $(BUILD)/stages
	$(call run,synth,$(call synthesize,$(TOP),constraints/func.sdc,$(RTL_FILES),$(BUILD)))
	python3 flow/cell_counts.py $@ --top $(TOP) --rtl $(RTL_FILES) -o $(BUILD)/synth_cells.txt
	@tail -3 $(BUILD)/synth_cells.txt

$(BUILD)/floorplan.def: $(BUILD)/floorplan.hash
	$(call run,floorplan,$(call layout,flow/floorplan.tcl))

$(BUILD)/global_place.def: $(BUILD)/global_place.hash
	$(call run,global_place,$(call layout,flow/global_place.tcl))

$(BUILD)/place.def: $(BUILD)/place.hash
	$(call run,place,$(call layout,flow/place.tcl))
	@tail -2 $(BUILD)/place.log

$(BUILD)/cts.def: $(BUILD)/cts.hash
	$(call run,cts,$(call layout,flow/cts.tcl))
	@head -9 $(BUILD)/cts_timing.txt

$(BUILD)/global_route.def: $(BUILD)/global_route.hash
	$(call run,global_route,$(call layout,flow/global_route.tcl))
	@cat $(BUILD)/global_route_congestion.txt
	@head -9 $(BUILD)/global_route_timing.txt

$(BUILD)/detail_route.def: $(BUILD)/detail_route.hash
	$(call run,detail_route,$(call layout,flow/detail_route.tcl))
	@cat $(BUILD)/detail_route_violations.txt
	@head -9 $(BUILD)/detail_route_timing.txt

# Timing repair on extracted parasitics of the routed wires, and routing
# of the nets that it changed
$(BUILD)/eco.def: $(BUILD)/eco.hash
	$(call run,eco,$(call layout,flow/eco.tcl))
	@cat $(BUILD)/eco_violations.txt
	@head -4 $(BUILD)/eco_before_timing.txt
	@head -4 $(BUILD)/eco_timing.txt

$(BUILD)/final.def: $(BUILD)/final.hash
	$(call run,final,$(call layout,flow/final.tcl))

# The GDS: the routed DEF streamed with the kit's cell layouts. The SRAMs
# have no layout in the kit and keep their LEF view.
# $(call gds_merge,FOLDER) streams FOLDER/final.def to FOLDER/final.gds
gds_merge = $(PYTHON_EXE) scripts/gds_merge.py --def $(1)/final.def --platform $(PLATFORM_DIR) \
            --top $(TOP) --out $(1)/final.gds --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
            --lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef --allow-empty 'fakeram*'

$(BUILD)/final.gds: $(BUILD)/gds.hash
	$(call run,gds,$(call gds_merge,$(BUILD)))
	@tail -1 $(BUILD)/gds.log

# Hand-off views: abstract, netlist, parasitics of the minimum and maximum
# RC corners, constraints and a timing model for each corner, each corner
# in a session of its own. The abstract's obstructions are then cut to the
# L outline, and the models get setup and hold guard bands.
#
# A top drives the model's clock pin as a bare capacitance, where the
# block's clock port has a long RC wire to its first buffer, so the model's
# hold read up to 3.2 ps and its input setup on hclk up to 2.2 ps kinder
# than flat timing (record of the views check, sections 4.1 and 4.4).
#
# hrst_n reaches the clk domain only at a synchronizer's first stage, an
# exception that the model writer leaves out, so its clk arcs are removed
# and the models time it against hclk alone, as the block does.
#
# The list of spare cells for later metal-only changes comes last.
# The chip sees no change of the abstract from release to release: the LEF
# of every release since 1.0 has this hash, and the views stop on another.
ABSTRACT_SHA256 := adae0eacc30f1d2a8bb258519e3933c5ea60e62b72d8d2924f1af6ce1bf38c63

VIEW_HOLD_MARGIN  := 5
VIEW_SETUP_MARGIN := 3

$(BUILD)/views/rdoq_ff.lib: $(BUILD)/final.def flow/views.tcl flow/setup.tcl constraints/func.sdc \
                            tools/view_settings.tcl scripts/lef_outline.py scripts/lib_guard_band.py scripts/lib_drop_arcs.py \
                            flow/spare_list.tcl
	@for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner $(call layout,flow/views.tcl) > $(BUILD)/views_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/views_$$corner.log; exit 1; }; \
	    tail -1 $(BUILD)/views_$$corner.log; \
	done
	python3 scripts/lef_outline.py $(BUILD)/views/rdoq.lef --def $(BUILD)/final.def
	python3 scripts/lib_guard_band.py --hold $(VIEW_HOLD_MARGIN) --setup $(VIEW_SETUP_MARGIN) $(BUILD)/views/rdoq_ss.lib \
	    $(BUILD)/views/rdoq_tt.lib $(BUILD)/views/rdoq_ff.lib
	python3 scripts/lib_drop_arcs.py --arc hrst_n:clk $(BUILD)/views/rdoq_ss.lib \
	    $(BUILD)/views/rdoq_tt.lib $(BUILD)/views/rdoq_ff.lib
	$(call layout,flow/spare_list.tcl) > $(BUILD)/spare_list.log 2>&1 || { tail -20 $(BUILD)/spare_list.log; exit 1; }
	@echo "$(ABSTRACT_SHA256)  $(BUILD)/views/rdoq.lef" | sha256sum --check --quiet \
	    || { echo "views: the abstract differs from releases 1.0 to 1.2's"; exit 1; }
	@echo "views: the abstract equals releases 1.0 to 1.2's, sha256 $(shell echo $(ABSTRACT_SHA256) | cut -c1-16)"

synth:        $(BUILD)/synth.v
floorplan:    $(BUILD)/floorplan.def
global-place: $(BUILD)/global_place.def
place:        $(BUILD)/place.def
cts:          $(BUILD)/cts.def
global-route: $(BUILD)/global_route.def
detail-route: $(BUILD)/detail_route.def
eco:          $(BUILD)/eco.def
final:        $(BUILD)/final.def
gds:          $(BUILD)/final.gds
views:        $(BUILD)/views/rdoq_ff.lib

# ==========================================================================
# Checks
# ==========================================================================

# Spare cells that a metal-only change has used, one instance a line
SPARE_USED ?= flow/spare_used.txt

# The CI flow: through global placement, then the checks of the
# constraints, the supply, the macros, the floorplan and the scan chains.
ci-flow: $(BUILD)/global_place.def $(MODELS)/fakeram_256x128.v $(SPARE_USED)
	$(call run,ci_checks,$(call layout,flow/ci_checks.tcl))
	@cat $(BUILD)/ci_checks.txt
	python3 scripts/check_floorplan.py $(BUILD)/global_place.def --lef-dir $(PLATFORM_DIR)/lef \
	    --config flow/config.tcl --record $(BUILD)/floorplan.txt --spare-used $(SPARE_USED)
	@echo "ci step ci-flow passed"

# The whole CI run: the model, the testbench and mutants, the four-state
# check, and the layout through global placement with its checks, the
# equivalence proof and the early sign-off of the constraints.
ci: ci-function ci-flow ci-equivalence ci-early ci-scan ci-eco

ci-function: $(MODELS)/fakeram_256x128.v
	python3 model/rdoq_model.py --selftest
	python3 model/rdoq_model.py --check tests/cases
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 6
	$(MAKE) xcheck
	$(MAKE) held-checks
	$(MAKE) unit-table
	$(MAKE) throughput
	$(MAKE) prove
	@echo "ci step ci-function passed"

ci-equivalence: $(BUILD)/global_place.def
	$(MAKE) equivalence
	@echo "ci step ci-equivalence passed"

# The sub-makes that check the stage hashes run one after the other.
ci-scan: ci-equivalence
	$(MAKE) scan-shift
	@echo "ci step ci-scan passed"

ci-early: $(BUILD)/global_place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/global_place.def --out build/signoff/early -j 4
	@echo "ci step ci-early passed"

# The released design: the patched copy, with the lock, design and bench
# checks of its configuration
ci-eco: $(ECO)/design.json
	signoff run signoff/$(TOP)_freeze.toml --only lock,design,bench --out build/signoff/ci_eco -j 4
	@echo "ci step ci-eco passed"

check-floorplan: $(BUILD)/place.def $(SPARE_USED)
	python3 scripts/check_floorplan.py $< --lef-dir $(PLATFORM_DIR)/lef \
	    --config flow/config.tcl --record $(BUILD)/floorplan.txt --spare-used $(SPARE_USED)

early: $(BUILD)/place.def
	signoff run signoff/$(TOP).toml --early $<

equivalence: $(BUILD)/global_place.def
	$(call run,equivalence,$(call equivalence,$(TOP),$(BUILD)/global_place.v,$(RTL_FILES),$(BUILD)/equivalence))

# Four-state check that no control output is unknown after reset. The
# platform's model of the coefficient SRAM ORs each write into the old word,
# so a corrected copy is made in the build folder.
ICG_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(MODELS)/fakeram_256x128.v: $(PLATFORM_DIR)/verilog/fakeram_256x128.v
	@mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	@! grep -q '| (mem\[addr_in\])' $@

xcheck: $(MODELS)/fakeram_256x128.v
	$(call simulate_four_state,rdoq_xcheck_tb,$(RTL_FILES) tb/models/fakeram7_128x64.sv $(ICG_MODEL) \
	    $(MODELS)/fakeram_256x128.v tests/xcheck/rdoq_xcheck_tb.sv,$(BUILD)/xcheck.log)
	@grep -v warning $(BUILD)/xcheck.log | tail -3
	@grep -q '^XCHECK PASS' $(BUILD)/xcheck.log

# Held data of the two toggle crossings, checked inside the design on every
# run of the design description. The sign-off bench may not reach inside the
# design, so the checks get a build of their own.
HELD := build/held

held-checks: $(MODELS)/fakeram_256x128.v
	@mkdir -p $(HELD)
	$(call verilate,--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    -j $(THREADS) --Mdir $(HELD)/obj --top-module rdoq_tb -o bench $(RTL_FILES) tb/models/icg_asap7.sv \
	    $(MODELS)/fakeram_256x128.v tb/models/fakeram7_128x64.sv tb/rdoq_tb.sv tb/rdoq_held_check.sv) \
	    > $(HELD)/build.log 2>&1 || { tail -20 $(HELD)/build.log; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(HELD)/runs.txt
	@status=0; while read -r args; do \
	    log=$(HELD)/$$(echo $$args | tr -d + | tr ' ' ,).log; \
	    $(HELD)/obj/bench $$args +period_ns=1.25 > $$log 2>&1; \
	    if grep -q -e '%Error' -e 'BENCH FAIL' $$log || [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ]; then \
	        echo "FAIL $$args"; grep -m 3 -e '%Error' -e 'BENCH FAIL' $$log; status=1; \
	    else echo "PASS $$args"; fi; \
	done < $(HELD)/runs.txt; \
	echo "held-checks: $$(grep -c . $(HELD)/runs.txt) runs"; exit $$status

# Sustained throughput over a fixed set of workload sequences, each run as
# the workload test on a case of its own. The sign-off bench takes no more
# runs, so this check runs outside sign-off.
THROUGHPUT      := build/throughput
THROUGHPUT_JOBS ?= 6

.PHONY: throughput
throughput: $(MODELS)/fakeram_256x128.v
	@mkdir -p $(THROUGHPUT)
	$(call verilate,--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    -j $(THREADS) --Mdir $(THROUGHPUT)/obj --top-module rdoq_tb -o bench $(RTL_FILES) tb/models/icg_asap7.sv \
	    $(MODELS)/fakeram_256x128.v tb/models/fakeram7_128x64.sv tb/rdoq_tb.sv) \
	    > $(THROUGHPUT)/build.log 2>&1 || { tail -20 $(THROUGHPUT)/build.log; exit 1; }
	python3 tests/throughput/throughput_set.py --bench $(THROUGHPUT)/obj/bench --out $(THROUGHPUT) \
	    --jobs $(THROUGHPUT_JOBS)

# Small units queued behind 32x32 units that hold the output, on the
# unit_table case: one run at full rate with free outputs and one with
# back-pressure on both outputs. The back-pressure run takes seed 2, with
# which a lane reaches 64 units in six of the eight repeats, against one
# with seed 1.
UNIT_TABLE := build/unit_table

.PHONY: unit-table
unit-table: $(MODELS)/fakeram_256x128.v
	@mkdir -p $(UNIT_TABLE)
	@rm -f $(UNIT_TABLE)/*.log
	$(call verilate,--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    -j $(THREADS) --Mdir $(UNIT_TABLE)/obj --top-module rdoq_tb -o bench $(RTL_FILES) tb/models/icg_asap7.sv \
	    $(MODELS)/fakeram_256x128.v tb/models/fakeram7_128x64.sv tb/rdoq_tb.sv tb/rdoq_held_check.sv) \
	    > $(UNIT_TABLE)/build.log 2>&1 \
	    || { tail -20 $(UNIT_TABLE)/build.log; echo "FAIL rdoq-unit-table build, see $(UNIT_TABLE)/build.log"; exit 1; }
	@printf '%s\n' '+test=workload +case=unit_table' '+test=workload +case=unit_table +bp +seed=2' \
	    > $(UNIT_TABLE)/runs.txt
	@failed=0; units=""; cycles=""; while read -r args; do \
	    log=$(UNIT_TABLE)/$$(echo $$args | tr -d + | tr ' ' ,).log; \
	    $(UNIT_TABLE)/obj/bench $$args +period_ns=1.25 > $$log 2>&1; status=$$?; \
	    units=$$(sed -n 's/^rdoq_tb: .* \([0-9][0-9]*\) cost beats.*/\1/p' $$log 2>/dev/null); \
	    count=$$(sed -n 's/^FIGURE cycles \([0-9][0-9]*\)$$/\1/p' $$log 2>/dev/null); \
	    if [ ! -s $$log ] || [ $$status -ne 0 ] || grep -q -e '%Error' -e 'BENCH FAIL' $$log \
	        || [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] || [ -z "$$units" ] || [ -z "$$count" ]; then \
	        echo "FAIL $$args, exit $$status"; grep -m 3 -e '%Error' -e 'BENCH FAIL' $$log; failed=$$((failed + 1)); \
	    else \
	        cycles="$$cycles $$count"; echo "PASS $$args: $$units units in $$count cycles"; \
	    fi; \
	done < $(UNIT_TABLE)/runs.txt; \
	runs=$$(grep -c . $(UNIT_TABLE)/runs.txt); \
	if [ $$failed -ne 0 ]; then echo "FAIL rdoq-unit-table $$failed of $$runs runs failed"; exit 1; fi; \
	echo "PASS rdoq-unit-table $$runs runs of $$units units, $$(echo $$cycles | sed 's/ / and /g') cycles"

# ==========================================================================
# Lockstep
# ==========================================================================

# The working RTL against release 1.1 on the same inputs, every output
# compared in every cycle of its clock, with CTRL.CLEAR never written.
# LOCKSTEP_RTL may name a changed copy.
LOCKSTEP         ?= build/lockstep
LOCKSTEP_RELEASE ?= ffcf416
LOCKSTEP_RTL     ?= $(RTL_FILES)
LOCKSTEP_SEEDS   ?= 1 2 3 4 5 6 7 8
LOCKSTEP_CASES   ?= $(patsubst %/,%,$(dir $(wildcard tests/cases/*/coef.hex)))
LOCKSTEP_TIMEOUT ?= 1800

# Repairs of faults that every release since 1.0 carries, applied to the
# release copy so that the bench compares the changes that keep every cycle
LOCKSTEP_PATCHES ?= tests/lockstep/repairs_1_1.patch

.PHONY: lockstep
lockstep: $(MODELS)/fakeram_256x128.v
	@mkdir -p $(LOCKSTEP)
	python3 tests/lockstep/prefix_rtl.py --commit $(LOCKSTEP_RELEASE) --prefix ref_ --out $(LOCKSTEP)/release \
	    $(addprefix --patch ,$(LOCKSTEP_PATCHES)) \
	    || { echo "LOCKSTEP FAIL: release RTL"; exit 1; }
	@test -n "$(LOCKSTEP_CASES)" || { echo "LOCKSTEP FAIL: no case in tests/cases"; exit 1; }
	@start=$$(date +%s); \
	$(call verilate,--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    -j $(THREADS) --Mdir $(LOCKSTEP)/obj --top-module rdoq_lockstep_tb -o lockstep $(LOCKSTEP_RTL) \
	    $$(cat $(LOCKSTEP)/release/files.txt) tb/models/icg_asap7.sv $(MODELS)/fakeram_256x128.v \
	    tb/models/fakeram7_128x64.sv tests/lockstep/rdoq_lockstep_tb.sv) \
	    > $(LOCKSTEP)/build.log 2>&1 || { tail -20 $(LOCKSTEP)/build.log; echo "LOCKSTEP FAIL: build"; exit 1; }; \
	echo "lockstep build $$(( $$(date +%s) - start )) s"
	@rm -rf $(LOCKSTEP)/runs; mkdir -p $(LOCKSTEP)/runs; runs=0; failed=0; start=$$(date +%s); \
	for case in $(LOCKSTEP_CASES); do for seed in $(LOCKSTEP_SEEDS); do \
	    log=$(LOCKSTEP)/runs/$$(basename $$case)_$$seed.log; began=$$(date +%s); runs=$$((runs + 1)); \
	    timeout $(LOCKSTEP_TIMEOUT) $(LOCKSTEP)/obj/lockstep +case=$$case +seed=$$seed > $$log 2>&1; rc=$$?; \
	    took=$$(( $$(date +%s) - began )); \
	    if [ $$rc -ne 0 ] || grep -q -e '%Error' -e 'LOCKSTEP FAIL' -e 'LOCKSTEP MISMATCH' $$log \
	        || [ "$$(grep -v '^- ' $$log | tail -1)" != "LOCKSTEP PASS" ]; then \
	        echo "FAIL $$case seed $$seed ($$took s, exit $$rc)"; failed=$$((failed + 1)); \
	        grep -m 6 -e '%Error' -e 'LOCKSTEP FAIL' -e 'LOCKSTEP MISMATCH' $$log; \
	    else echo "PASS $$case seed $$seed ($$took s) $$(grep -m 1 '^LOCKSTEP totals' $$log | cut -d' ' -f3-)"; fi; \
	done; done; \
	grep -h '^LOCKSTEP totals' $(LOCKSTEP)/runs/*.log /dev/null | awk '{ for (i = 3; i <= NF; i++) { \
	    split($$i, f, "="); sum[f[1]] += f[2]; name[i] = f[1] } } END { line = "lockstep totals (" NR " runs)"; \
	    for (i = 3; i in name; i++) line = line " " name[i] "=" sum[name[i]]; print line }'; \
	echo "lockstep $$runs runs, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	status=$$(( runs == 0 || failed > 0 )); \
	if [ $$status -eq 0 ]; then echo "LOCKSTEP PASS"; else echo "LOCKSTEP FAIL"; fi; exit $$status

# Every clock gate added since release 1.0 stuck open and stuck closed, each
# mutant in a copy of the RTL run through the lockstep bench, then through
# the testbench. A mutant that no run catches fails the target, unless
# tests/lockstep/gate_equivalents.txt gives the reason it is equivalent.
GATE_MUTANTS        ?= build/gate_mutants
GATE_MUTANT_JOBS    ?= 6
GATE_MUTANT_RELEASE ?= 2f9bd92
GATE_MUTANT_PATCHES ?= tests/lockstep/repairs_1_0.patch

.PHONY: gate-mutants
gate-mutants: $(MODELS)/fakeram_256x128.v
	python3 tests/lockstep/gate_mutants.py --out $(GATE_MUTANTS) --release $(GATE_MUTANT_RELEASE) \
	    --jobs $(GATE_MUTANT_JOBS) --threads 2 --sram-model $(MODELS)/fakeram_256x128.v \
	    --patches $(GATE_MUTANT_PATCHES) \
	    --build-command '$(call verilate,)'

# Scan shift through every chain of the stitched netlist, in both clock
# domains. SCAN_NETLIST may name a changed copy of the netlist. A spare
# flop (spare_*) counts only when SPARE_USED lists it.
SCAN_NETLIST ?= $(BUILD)/global_place.v
SCAN_CHAINS  ?= $(BUILD)/scan_chains.txt
CELL_MODELS  := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

# The kit models only the R flavour, so the cells are copied for L and SL.
# Every flop output gets 50 ps, because in a run without timing the data
# can otherwise race the clocks behind the clock gates.
$(MODELS)/asap7_cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	        -e 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' $^; \
	done > $@
	@grep -q 'SDFHx1_ASAP7_75t_SL' $@ && ! grep -q 'buf (QN' $@

scan-shift: $(BUILD)/global_place.def $(MODELS)/asap7_cells.v $(MODELS)/fakeram_256x128.v $(SPARE_USED)
	@echo "== scan_shift"
	@start=$$(date +%s); \
	$(call simulate_netlist,rdoq_scan_tb,$(SCAN_NETLIST) $(MODELS)/asap7_cells.v $(MODELS)/fakeram_256x128.v \
	    tb/models/fakeram7_128x64.sv tests/scan/rdoq_scan_tb.sv,$(BUILD)/scan_shift.log, \
	    +chains=$(SCAN_CHAINS) +flops=$$(awk 'FILENAME == ARGV[1] { if (NF && $$1 !~ /^#/) used[$$1] = 1; next } \
	        $$1 ~ /^SDFH/ && ($$2 !~ /^spare_/ || $$2 in used) { count++ } END { print count + 0 }' \
	        $(SPARE_USED) $(SCAN_NETLIST))); \
	status=$$?; \
	grep -E 'FAIL|^SCAN' $(BUILD)/scan_shift.log; \
	echo "scan_shift $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(BUILD)/scan_shift.log

# Index range of the array reads that synthesis flags, proved by induction
# from reset for each module alone. A failed, unknown or timed-out proof
# stops make.
FORMAL := build/formal

.PHONY: prove
prove:
	@mkdir -p $(FORMAL)
	@status=0; \
	sby -f --prefix $(FORMAL)/bounds -j $(THREADS) formal/bounds.sby > $(FORMAL)/bounds.log 2>&1 || status=$$?; \
	grep -E 'DONE|failed assertion|Elapsed clock' $(FORMAL)/bounds.log | sed 's/^SBY [0-9:]* //'; \
	exit $$status

# Views against the routed layout: the abstract against the DEF, the ports
# of every view, both SPEF files read with the netlist, and each corner's
# model in a top against the flat block with its parasitics. Outside CI.
VIEWS_CHECK := $(BUILD)/views_check

check-views: $(BUILD)/views/rdoq_ff.lib
	@mkdir -p $(VIEWS_CHECK)
	python3 scripts/check_views.py top --views $(BUILD)/views --work $(VIEWS_CHECK)
	@status=0; jobs=""; \
	for corner in SS TT FF; do \
	    $(call views_timing,flat,$$corner) & jobs="$$jobs $$!"; \
	done; \
	for corner in SS TT FF; do \
	    $(call views_timing,model,$$corner) || status=1; \
	done; \
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) VIEWS_OUT=$(VIEWS_CHECK)/sram_ports.txt \
	    sta -no_init -exit scripts/views_sram_ports.tcl > $(VIEWS_CHECK)/sram_ports.log 2>&1 || status=1; \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h '^views_' $(VIEWS_CHECK)/*.log; exit $$status
	@python3 scripts/check_views.py check --views $(BUILD)/views --def $(BUILD)/final.def \
	    --work $(VIEWS_CHECK) > $(VIEWS_CHECK)/check_views.txt; \
	status=$$?; cat $(VIEWS_CHECK)/check_views.txt; exit $$status

# $(call views_timing,SIDE,CORNER): port timing of the flat block or its model
views_timing = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) VIEWS_CORNER=$(2) VIEWS_SIDE=$(1) \
               VIEWS_TOP=$(VIEWS_CHECK)/rdoq_top.v VIEWS_OUT=$(VIEWS_CHECK)/$(1)_$(2).txt \
               sta -no_init -exit scripts/views_timing.tcl > $(VIEWS_CHECK)/$(1)_$(2).log 2>&1

# ==========================================================================
# Whole sign-off
# ==========================================================================

# The base design's sign-off: every stage to GDS and the views, the
# project's own checks, then the sign-off command with every check in both
# modes at every corner. The own checks run first and each writes one PASS
# or FAIL line, so that a miss of one still leaves the sign-off run.
# scripts/own_verdict.py then holds their misses to the rows of
# signoff/pending. The release's sign-off, of the design with FREEZE, is in
# the released design's section.
SIGNOFF_JOBS ?= 2
OWN_CHECKS   := loop-slack layout-checks scan-shift-final xcheck held-checks equivalence-final lockstep \
                gate-mutants loop-margin clock-skew hold-cells unit-table throughput

# RELEASE=1 holds the run to the release bars, under which nothing may be
# open and every planted fault marked for releases is run. A release run
# compares its figures with runs/signoff.csv and may not rewrite it, so the
# record is renewed by a plain run.
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release,--record)

signoff-base: $(BUILD)/final.gds $(BUILD)/views/rdoq_ff.lib $(MODELS)/asap7_cells.v $(MODELS)/fakeram_256x128.v
	@rm -f $(BUILD)/own_checks.txt
	@for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(BUILD)/own_$$check.log 2>&1; then result=PASS; else result=FAIL; fi; \
	    echo "$$result $(TOP)-$$check $$(grep -v '^make' $(BUILD)/own_$$check.log | tail -1 \
	        | sed -E "s/^(PASS|FAIL) $(TOP)-$$check //")" | tee -a $(BUILD)/own_checks.txt; \
	done
	@status=0; signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(BUILD)/signoff.log 2>&1 || status=$$?; \
	tail -60 $(BUILD)/signoff.log; \
	python3 scripts/own_verdict.py $(BUILD)/own_checks.txt signoff/pending && exit $$status

# Worst setup slack of the context loop at SS on extracted parasitics
loop-slack: $(BUILD)/final.def
	$(call run,final_reports,$(call layout,flow/final_reports.tcl))
	@head -4 $(BUILD)/final_timing.txt
	@tail -1 $(BUILD)/final_loop.txt

# Targets of release 1.3 on the final reports (specification, section 15):
# the context loop's setup slack at SS, the flip-flops' clock skew at SS
# and the count of hold cells. A missing or unreadable figure fails.
LOOP_MIN         ?= 45.0
CLOCK_SKEW_MAX   ?= 35.0
HOLD_CELLS_MAX   ?= 2500

# A metal-only change adds and removes no cell, so it sets this to its
# start's count of hold cells, and the check then asks for exactly that.
HOLD_CELLS_EXACT ?=
HOLD_CELLS_TEST   = $(if $(HOLD_CELLS_EXACT),figure == $(HOLD_CELLS_EXACT),figure <= $(HOLD_CELLS_MAX))
HOLD_CELLS_BOUND  = $(if $(HOLD_CELLS_EXACT),exactly $(HOLD_CELLS_EXACT),at most $(HOLD_CELLS_MAX))

# $(call bound,NAME,FIGURE,TEST,TEXT) prints one PASS or FAIL line
define bound
	@figure="$(2)"; \
	if [ -n "$$figure" ] && awk -v figure="$$figure" 'BEGIN { exit !($(3)) }'; then \
	    echo "PASS $(TOP)-$(1) $(4)"; \
	else \
	    echo "FAIL $(TOP)-$(1) $(4)"; exit 1; \
	fi
endef

.PHONY: loop-margin clock-skew hold-cells clock-diagnosis layout-pictures

loop-margin:
	$(call bound,loop-margin,$$(sed -n 's/^context loop: .* worst setup slack \(-\{0,1\}[0-9.]*\) ps$$/\1/p' \
	    $(BUILD)/final_loop.txt 2>/dev/null),figure >= $(LOOP_MIN),context loop $$figure ps at SS$(,) at least $(LOOP_MIN))

clock-skew:
	$(call bound,clock-skew,$$(awk '/flip-flops alone/ { alone = 1 } alone && $$1 == "clk" && $$2 == "slow" \
	    { print $$7; exit }' $(BUILD)/final_figures.txt 2>/dev/null),figure <= $(CLOCK_SKEW_MAX),flip-flop clock \
	    skew $$figure ps at SS$(,) at most $(CLOCK_SKEW_MAX))

hold-cells:
	$(call bound,hold-cells,$$(awk '/^hold buffers/ { print $$3 }' $(BUILD)/final_timing.txt 2>/dev/null),$(HOLD_CELLS_TEST),$$figure \
	    hold cells$(,) $(HOLD_CELLS_BOUND))

# Clock tree, skew and hold cells of the routed layout by gate, SRAM and
# endpoint group (record of the clock tree recovery, section 1)
clock-diagnosis: $(BUILD)/final.def
	DIAGNOSIS_OUT=$(BUILD)/clock_diagnosis.txt $(call layout,scripts/clock_diagnosis.tcl) \
	    > $(BUILD)/clock_diagnosis.log 2>&1 || { tail -20 $(BUILD)/clock_diagnosis.log; exit 1; }
	@head -20 $(BUILD)/clock_diagnosis.txt

# Outline, utilization, SLVT share, macros, keep-outs, pins, layers, taps,
# chains and spare cells of the routed layout
layout-checks: $(BUILD)/final.def $(SPARE_USED)
	python3 scripts/check_floorplan.py $(BUILD)/final.def --lef-dir $(PLATFORM_DIR)/lef \
	    --config flow/config.tcl --record $(BUILD)/floorplan.txt --spare-used $(SPARE_USED)

# Scan shift through the chains of the routed netlist, in their order
# after the clock tree
scan-shift-final: $(BUILD)/final.def
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/final.v SCAN_CHAINS=$(BUILD)/scan_chains_cts.txt

# Equivalence of the routed netlist with the RTL
equivalence-final: $(BUILD)/final.def
	$(call run,equivalence_final,$(call equivalence,$(TOP),$(BUILD)/final.v,$(RTL_FILES),$(BUILD)/equivalence_final))

# A layout script of one's own on the build folder (SCRIPT=FILE), such as
# the planting of a fault in a copy of the routed database
layout-script:
	$(call layout,$(SCRIPT))

# Nearest free spare cell of a type to a place, such as SPARE_TYPE=nand2
# SPARE_AT="120 80" (um), in the routed database or the one SPARE_ODB names
SPARE_ODB ?= $(BUILD)/final.odb

.PHONY: find-spare
find-spare:
	@SPARE_ODB=$(SPARE_ODB) SPARE_TYPE=$(SPARE_TYPE) SPARE_AT="$(SPARE_AT)" $(call layout,flow/find_spare.tcl) \
	    > $(BUILD)/find_spare.log 2>&1 || { tail -5 $(BUILD)/find_spare.log; exit 1; }
	@grep '^find spare' $(BUILD)/find_spare.log

# ==========================================================================
# Released design: the base design with CTRL.FREEZE
# ==========================================================================

# $(call in_eco,ARGUMENTS) runs make in the patched copy on the released
# design's build folder, which is the copy's parent
in_eco = GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=.. THREADS=$(THREADS) $(1)

ECO_SOURCES = $(sort $(shell find $(filter-out Makefile design.json,$(ECO_COPY)) -type f \
                  -not -path '*/__pycache__/*')) Makefile design.json

$(ECO)/src.hash: FORCE
	$(call hash,$(ECO_SOURCES) $(ECO_PATCHES))

# Patched copy
# The copy is patched beside the old one and then takes its place, so that
# a failed patch leaves no half copy. Patches in folders below eco/ are not
# applied. The design description of the copy takes its paths from the
# project's root, for sign-off.
$(ECO)/design.json: $(ECO)/src.hash scripts/eco_design.py
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	cp -r $(ECO_COPY) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || exit 1; \
	done
	@rm -rf $(ECO_SRC)
	@mv $(ECO_SRC).new $(ECO_SRC)
	python3 scripts/eco_design.py $(ECO_SRC)/design.json --prefix $(ECO_SRC) -o $@

# Every stage of the flow, from synthesis to the views, runs in the copy,
# whose stage hashes then decide what is built again.
.PHONY: eco-synth eco-final eco-gds eco-views
eco-src:   $(ECO)/design.json
eco-synth: $(ECO)/design.json
	$(call in_eco,synth)
eco-final: $(ECO)/design.json
	$(call in_eco,final)
eco-gds: $(ECO)/design.json
	$(call in_eco,gds)
eco-views: eco-gds
	$(call in_eco,views)

# A check of the patched copy on the released layout (CHECK=TARGET), as the
# own checks and the planted faults run them. -o keeps the copy from building
# a stage again. -o does not reach a nested make, so scan-shift-final is
# called as the scan shift that it runs.
ECO_CHECK = $(if $(filter scan-shift-final,$(CHECK)),scan-shift SCAN_NETLIST=../final.v \
            SCAN_CHAINS=../scan_chains_cts.txt $(filter-out scan-shift-final,$(CHECK)),$(CHECK))

eco-check: $(ECO)/design.json
	$(call in_eco,-o ../final.def -o ../global_place.def $(ECO_CHECK))

# The release's sign-off: the released layout and its views, the own checks
# in the patched copy, each writing one PASS or FAIL line, then the sign-off
# command with the released design's configuration
signoff: eco-views
	@rm -f $(ECO)/own_checks.txt
	@for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory eco-check CHECK=$$check > $(ECO)/own_$$check.log 2>&1; then result=PASS; \
	    else result=FAIL; fi; \
	    echo "$$result $(TOP)_freeze-$$check $$(grep -v '^make' $(ECO)/own_$$check.log | tail -1 \
	        | sed -E "s/^(PASS|FAIL) $(TOP)-$$check //")" | tee -a $(ECO)/own_checks.txt; \
	done
	@status=0; signoff run signoff/$(TOP)_freeze.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(ECO)/signoff.log 2>&1 \
	    || status=$$?; \
	tail -60 $(ECO)/signoff.log; \
	python3 scripts/own_verdict.py $(ECO)/own_checks.txt signoff/pending && exit $$status

# ==========================================================================
# Power
# ==========================================================================

# Workload power of the routed layout at TT, by group, unit and register.
# The activity comes from a run of the routed netlist. The load share of each
# register comes from an RTL run in which a flop beside every load enable
# toggles on each load (scripts/load_share_netlist.py).
POWER       := build/power
POWER_BENCH := tb/rdoq_tb.sv tb/models/fakeram7_128x64.sv scripts/power_trace.sv
POWER_LINT  := -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY

.PHONY: power-report
power-report: $(POWER)/power_groups.txt
	@cat $(POWER)/power_groups.txt

# $(call power_run,NAME,FILES): the workload run of the bench on FILES,
# which writes NAME.saif
define power_run
	@mkdir -p $(POWER)
	$(call verilate,--binary --timing --trace-saif --trace-underscore $(POWER_LINT) -j $(THREADS) \
	    --Mdir $(POWER)/$(1) --top-module rdoq_tb -o bench $(2) $(MODELS)/fakeram_256x128.v $(POWER_BENCH)) \
	    > $(POWER)/$(1)_build.log 2>&1 || { tail -20 $(POWER)/$(1)_build.log; exit 1; }
	@$(POWER)/$(1)/bench +test=workload +period_ns=1.25 +saif=$(POWER)/$(1).saif > $(POWER)/$(1).log 2>&1; \
	status=$$?; grep '^FIGURE' $(POWER)/$(1).log; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(POWER)/$(1).log | tail -1)" != "BENCH PASS" ]; then \
	    tail -5 $(POWER)/$(1).log; rm -f $(POWER)/$(1).saif; echo "$(1) run failed"; exit 1; \
	fi
endef

$(POWER)/workload.saif: $(BUILD)/final.def $(MODELS)/asap7_cells.v $(MODELS)/fakeram_256x128.v $(POWER_BENCH)
	$(call power_run,workload,$(BUILD)/final.v $(MODELS)/asap7_cells.v)

$(POWER)/load_share.v: $(RTL_FILES) tb/models/icg_asap7.sv scripts/load_share_netlist.py
	@mkdir -p $(POWER)
	@echo "== load share netlist"
	@THREADS=$(THREADS) LOAD_SHARE_FILES="$(RTL_FILES)" LOAD_SHARE_MAP=$(POWER)/load_share_map.txt LOAD_SHARE_NETLIST=$@ \
	LOAD_SHARE_MODELS="$(PLATFORM_DIR)/verilog/fakeram_256x128.v tb/models/fakeram7_128x64.sv tb/models/icg_asap7.sv" \
	    yosys -q -l $(POWER)/load_share_yosys.log -y scripts/load_share_netlist.py > /dev/null \
	    || { tail -5 $(POWER)/load_share_yosys.log; exit 1; }

$(POWER)/load_share.saif: $(POWER)/load_share.v $(MODELS)/fakeram_256x128.v $(POWER_BENCH)
	$(call power_run,load_share,$(POWER)/load_share.v tb/models/icg_asap7.sv)

$(POWER)/power_summary.txt: $(POWER)/workload.saif flow/power_report.tcl flow/setup.tcl constraints/func.sdc
	POWER_DIR=$(POWER) POWER_SAIF=$(POWER)/workload.saif $(call layout,flow/power_report.tcl) \
	    > $(POWER)/power_report.log 2>&1 || { tail -20 $(POWER)/power_report.log; exit 1; }

$(POWER)/power_groups.txt: $(POWER)/power_summary.txt $(POWER)/load_share.saif scripts/power_groups.py
	python3 scripts/power_groups.py --def $(BUILD)/final.def --netlist $(BUILD)/final.v --out $(POWER) \
	    --summary $(POWER)/power_summary.txt --instances $(POWER)/power_instances.txt \
	    --annotation $(POWER)/power_annotation.txt --clock-tree $(POWER)/power_clock_tree.txt \
	    --saif $(POWER)/workload.saif --load-map $(POWER)/load_share_map.txt --load-saif $(POWER)/load_share.saif

# ==========================================================================
# Pictures
# ==========================================================================

picture:
	@for stage in floorplan global_place place cts global_route detail_route eco final; do \
	    if [ -f $(BUILD)/$$stage.def ]; then \
	        QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/$$stage.def \
	        PNG=$(BUILD)/$$stage.png openroad -no_init -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1 \
	        && convert $(BUILD)/$$stage.png -resize 480x480 -colors 64 $(BUILD)/$$stage-small.png \
	        && echo "$(BUILD)/$$stage.png $(BUILD)/$$stage-small.png"; \
	    fi; \
	done
	@if [ -f $(BUILD)/global_route_map.txt ]; then \
	    python3 scripts/congestion_picture.py $(BUILD)/global_route_map.txt $(BUILD)/global_route_congestion.png; \
	fi

# The clock tree and the spare groups marked on the routed layout: clock
# buffers, clock gates and the SRAMs' own clock buffers, and one mark for
# each spare group
layout-pictures: $(BUILD)/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/final.def PNG=$(BUILD)/final.png \
	    AREA="$$(python3 scripts/mark_cells.py --die-box $(BUILD)/final.def)" \
	    openroad -no_init -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1
	python3 scripts/mark_cells.py $(BUILD)/final.png --def $(BUILD)/final.def -o $(BUILD)/clock_tree.png \
	    --mark name 'clkbuf_*' red 3 --mark master 'ICG*' blue 4 --mark name 'sram_clock*' green 9
	python3 scripts/mark_cells.py $(BUILD)/final.png --def $(BUILD)/final.def -o $(BUILD)/spare_groups.png \
	    --groups --mark name 'spare_g*' magenta 6

clean:
	rm -rf $(BUILD) $(ECO)

FORCE:
