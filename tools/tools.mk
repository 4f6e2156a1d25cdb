# ============================================================================
# tools.mk : commands and options of the team's tools
# ============================================================================
# The Makefile calls the steps through these variables alone.

THREADS     ?= 8
PDK_ROOT    ?= /opt/pdk
FLOW_HOME   ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

KIT_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_SLOW_LIB = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
KIT_CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------

# Scan flops, enable flops, latches and plain clock gates stay out of synthesis:
# the layout swaps in scan flops, and clock gates come from the RTL.
SYNTH_DONT_USE = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
                 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* \
                 sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* \
                 sky130_fd_sc_hd__dl*
SYNTH_EFFORT  ?= high
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# $(call synthesize,TOP,RTL,SDC,OUT[,MACRO_LIBS,BLACKBOXES])
synthesize = SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
    SYNTH_MACRO_LIBS="$(5)" SYNTH_BLACKBOX="$(6)" \
    SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LIB=$(KIT_SLOW_LIB) \
    SYNTH_TECH_LEF=$(KIT_TECH_LEF) SYNTH_CELL_LEF=$(KIT_CELL_LEF) \
    SYNTH_SDC_DIR=/opt/signoff \
    gatesyn tools/synth.tcl > $(4)/logs/1_synth.log 2>&1 \
    || { tail -n 20 $(4)/logs/1_synth.log; exit 1; }

# $(call reference,TOP,RTL,OUT,REMOVED_PORTS)
reference = gatesyn ref --top $(1) --lib $(KIT_SLOW_LIB) --threads $(THREADS) \
    $(foreach port,$(4),--remove-port $(port)) --findings $(3).findings -o $(3) $(2)

# ----------------------------------------------------------------------------
# Layout (laypnr)
# ----------------------------------------------------------------------------

LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

# The functional ECO's detailed route cures antennas with metal bridges
# alone, since the default cure may add a load cell beyond the change list
ECO_ROUTE_OPTIONS = -bridge_antennas

# $(call lay_out,SCRIPT,LOG)
lay_out = FLOW_THREADS=$(THREADS) laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
    || { tail -n 20 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------------

EQUIV_BUDGET_S ?= 1800

# $(call equivalence,FOLDER,JOB): the checker runs in the folder's real path,
# with its inputs one level below, since it refuses links and inputs beside
# the job
equivalence = cd $(1) && cd "$$(pwd -P)" && eqcheck --config $(2) > eqcheck.log 2>&1 \
    && grep -m1 "Verdict" eqcheck.log || { tail -n 20 eqcheck.log; exit 1; }

# $(call equivalence_job,TOP,CLOCK,CONSTANTS)
define equivalence_job
input_paths:
  - ['ref/reference.v', 'ref/reference.v.boxes']
  - ['net/netlist.v', 'ref/reference.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: ['$(KIT_SLOW_LIB)']
mode: replace
golden_x: free
coarse_cells: true
clock: ['$(2)']
constants: {$(3)}
hints: ['stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: report.json
endef

# ----------------------------------------------------------------------------
# Simulation (poppy)
# ----------------------------------------------------------------------------

# $(call simulate,FILELIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)
