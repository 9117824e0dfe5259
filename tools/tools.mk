# ==========================================================================
# tools.mk: commands of synthesis, layout, simulation and equivalence
# ==========================================================================

# ==========================================================================
# Versions
# ==========================================================================

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1; \
                         laypnr -version 2>/dev/null | head -1; \
                         eqcheck --version 2>/dev/null | head -1)

# ==========================================================================
# Synthesis
# ==========================================================================

# $(call synthesize,TOP,SDC,FILES,OUT)
synthesize = SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_FILES="$(3)" SYNTH_OUT=$(4) \
             SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) RDOQ_SCAN_EN_FREE=1 \
             gatesyn tools/synth.tcl

# ==========================================================================
# Layout
# ==========================================================================

# $(call layout,SCRIPT)
layout = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) THREADS=$(THREADS) \
         laypnr -exit $(1)

# ==========================================================================
# Equivalence
# ==========================================================================

# $(call equivalence,TOP,NETLIST,FILES,FOLDER)
equivalence = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) EQUIVALENCE_NAMES=$(EQUIVALENCE_NAMES) \
              tools/equivalence.sh $(1) $(2) $(4) $(3)

# ==========================================================================
# Four-state simulation
# ==========================================================================

# $(call simulate_four_state,TOP,FILES,LOG)
simulate_four_state = poppy sim $(2) --top $(1) > $(3) 2>&1

# $(call simulate_netlist,TOP,FILES,LOG,PLUSARGS)
simulate_netlist = poppy sim -nospecify --timescale 1ns/10ps --threads $(THREADS) $(2) --top $(1) $(4) > $(3) 2>&1

# $(call verilate,OPTIONS) builds a two-state simulation with Verilator's
# options, as the testbench runs in sign-off
verilate = poppy verilate $(1)

# $(call layout_in,SCRIPT,FOLDER) runs a layout script on another build
# folder, as the ECO stages do
layout_in = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(2) THREADS=$(THREADS) \
            laypnr -exit $(1)
