# ============================================================================
# Makefile : Sooke-FGD synthesis, layout, views and checks
# ============================================================================

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

.PHONY: all ci ci-flow ci-early ci-model ci-limits ci-bench ci-mutants ci-coverage pictures \
        handoff clean-channel_group FORCE

all: channel_group-views

# The test command: model, bench, mutants and coverage at both levels, then
# the partition's flow through global placement and the early sign-off
# checks
CI_STEPS = ci-model ci-limits ci-bench ci-mutants ci-coverage ci-flow ci-early

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and the tool version. It is
# rewritten only when these change, so a stage runs again on new content
# and never on a new date alone.
# $(call stamp,EXTRA_TEXT)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FLOW_LIB = $(sort $(wildcard flow/lib/*.tcl))

# ----------------------------------------------------------------------------
# channel_group
# ----------------------------------------------------------------------------

CG       = build/channel_group
CG_FLOW  = flow/channel_group
CG_SETUP = $(FLOW_LIB) $(CG_FLOW)/setup.tcl
CG_SDC   = constraints/channel_group_func.sdc constraints/channel_group_shift.sdc
CG_RTL   = rtl/channel_group.sv rtl/group_registers.sv rtl/bitstream_align.sv \
           rtl/demodulator.sv rtl/sine_table.sv rtl/cic_decimator.sv \
           rtl/nulling_loop.sv rtl/rail_sender.sv rtl/clock_gate.sv \
           rtl/reset_sync.sv rtl/sync_2ff.sv

CG_CORNERS    = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CG_CELL_GDS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
CG_LAYERS     = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CG_VIEW_STAGE ?= 6_final

.PHONY: channel_group-synth channel_group-floorplan channel_group-place \
        channel_group-clock channel_group-route channel_group-eco \
        channel_group-finish channel_group-views channel_group-equiv \
        channel_group-check-floorplan channel_group-check-floorplan-fault

channel_group-synth:     $(CG)/1_synth.v
channel_group-floorplan: $(CG)/2_floorplan.odb
channel_group-place:     $(CG)/3_place.odb
channel_group-clock:     $(CG)/4_cts.odb
channel_group-route:     $(CG)/5_route.odb
channel_group-eco:       $(CG)/5_eco.odb
channel_group-finish:    $(CG)/6_final.gds
channel_group-views:     $(CG)/views/channel_group.lef \
                         $(foreach corner,$(CG_CORNERS),$(CG)/views/channel_group_$(corner).lib)

# Synthesis
$(CG)/stamps/1_synth: $(CG_RTL) tools/synth.tcl tools/tools.mk constraints/channel_group_func.sdc FORCE
	$(call stamp,$(SYNTH_VERSION) $(SYNTH_EFFORT))

$(CG)/1_synth.v: $(CG)/stamps/1_synth
	@mkdir -p $(CG)/logs
	rm -rf $(CG)/stages
	$(call synthesize,channel_group,$(CG_RTL),constraints/channel_group_func.sdc,$(CG))

# Floorplan, grid, pins and scan flops
$(CG)/stamps/2_floorplan: $(CG)/1_synth.v $(CG_SETUP) $(CG_FLOW)/floorplan.tcl $(CG_SDC) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(CG)/2_floorplan.odb $(CG)/2_floorplan.def &: $(CG)/stamps/2_floorplan
	$(call lay_out,$(CG_FLOW)/floorplan.tcl,$(CG)/logs/2_floorplan.log)

# Placement and scan chains
$(CG)/stamps/3_place: $(CG)/2_floorplan.odb $(CG_SETUP) $(CG_FLOW)/place.tcl $(CG_SDC) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(CG)/3_place.odb $(CG)/3_place.def $(CG)/3_place.v $(CG)/3_place.equiv.v &: $(CG)/stamps/3_place
	$(call lay_out,$(CG_FLOW)/place.tcl,$(CG)/logs/3_place.log)

# Clock tree
$(CG)/stamps/4_cts: $(CG)/3_place.odb $(CG_SETUP) $(CG_FLOW)/clock.tcl $(CG_SDC) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(CG)/4_cts.odb $(CG)/4_cts.def $(CG)/4_cts.v &: $(CG)/stamps/4_cts
	$(call lay_out,$(CG_FLOW)/clock.tcl,$(CG)/logs/4_cts.log)

# Global route, repair, antennas, decaps and fill, detailed route
$(CG)/stamps/5_route: $(CG)/4_cts.odb $(CG_SETUP) $(CG_FLOW)/route.tcl $(CG_SDC) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(CG)/5_route.odb $(CG)/5_route.def &: $(CG)/stamps/5_route
	$(call lay_out,$(CG_FLOW)/route.tcl,$(CG)/logs/5_route.log)

# Scripted changes on the routed database
$(CG)/stamps/5_eco: $(CG)/5_route.odb $(CG_SETUP) $(CG_FLOW)/eco.tcl $(CG_SDC) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(CG)/5_eco.odb $(CG)/5_eco.def &: $(CG)/stamps/5_eco
	$(call lay_out,$(CG_FLOW)/eco.tcl,$(CG)/logs/5_eco.log)

# Final database, netlist and GDS with the kit's cells
$(CG)/stamps/6_final: $(CG)/5_eco.odb $(CG_SETUP) $(CG_FLOW)/finish.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(CG)/6_final.odb $(CG)/6_final.def $(CG)/6_final.v &: $(CG)/stamps/6_final
	$(call lay_out,$(CG_FLOW)/finish.tcl,$(CG)/logs/6_final.log)

$(CG)/6_final.gds: $(CG)/6_final.def flow/lib/gds.py
	klayout -zz -r flow/lib/gds.py -rd top=channel_group -rd routed=$< -rd out=$@ \
	    -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEF)" -rd lyt=$(CG_LAYERS) \
	    -rd cells=$(CG_CELL_GDS) > $(CG)/logs/6_final_gds.log 2>&1 \
	    || { tail -n 20 $(CG)/logs/6_final_gds.log; exit 1; }

# Views for the top: one abstract, and one timing view a corner, each
# corner in a session of its own
$(CG)/stamps/views: $(CG)/$(CG_VIEW_STAGE).odb $(CG_SETUP) $(CG_SDC) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(CG_VIEW_STAGE))

$(CG)/views/channel_group.lef: $(CG)/stamps/views
	@mkdir -p $(@D)
	FLOW_BLOCK=channel_group FLOW_STAGE=$(CG_VIEW_STAGE) FLOW_VIEW=lef \
	    $(call lay_out,flow/lib/views.tcl,$(CG)/logs/views_lef.log)

$(CG)/views/channel_group_%.lib: $(CG)/stamps/views
	@mkdir -p $(@D)
	FLOW_BLOCK=channel_group FLOW_STAGE=$(CG_VIEW_STAGE) FLOW_VIEW=lib FLOW_CORNERS=$* \
	    $(call lay_out,flow/lib/views.tcl,$(CG)/logs/views_$*.log)

# Equivalence of the placed netlist with the RTL, scan held off
CG_EQUIV = $(CG)/equiv

channel_group-equiv: $(CG)/3_place.equiv.v $(CG)/1_synth.v
	rm -rf $(CG_EQUIV) && mkdir -p $(CG_EQUIV)/ref $(CG_EQUIV)/net
	$(call reference,channel_group,$(CG_RTL),$(CG_EQUIV)/ref/reference.v,scan_out)
	cp $(CG)/3_place.equiv.v $(CG_EQUIV)/net/netlist.v
	cp -r $(CG)/stages $(CG_EQUIV)/stages
	$(file > $(CG)/equiv.yaml,$(call equivalence_job,channel_group,core_clk,scan_en: 0))
	mv $(CG)/equiv.yaml $(CG_EQUIV)/job.yaml
	$(call equivalence,$(CG_EQUIV),job.yaml)

# Floorplan targets, and the same check on a deliberately wrong setting
channel_group-check-floorplan: $(CG)/3_place.odb
	FLOW_BLOCK=channel_group FLOW_STAGE=3_place \
	    $(call lay_out,scripts/check_floorplan.tcl,$(CG)/logs/check_floorplan.log)
	@tail -n 3 $(CG)/logs/check_floorplan.log

channel_group-check-floorplan-fault: $(CG)/3_place.odb
	! FLOW_BLOCK=channel_group FLOW_STAGE=3_place FLOW_FAULT=pin_side \
	    $(call lay_out,scripts/check_floorplan.tcl,$(CG)/logs/check_floorplan_fault.log)
	@grep -m1 "FAIL" $(CG)/logs/check_floorplan_fault.log

clean-channel_group:
	rm -rf $(CG)

# ----------------------------------------------------------------------------
# sooke_fgd
# ----------------------------------------------------------------------------

TOP      = build/sooke_fgd
TOP_FLOW = flow/sooke_fgd
TOP_SETUP = $(FLOW_LIB) $(TOP_FLOW)/setup.tcl
TOP_SDC  = constraints/sooke_fgd_func.sdc constraints/sooke_fgd_shift.sdc
TOP_RTL  = $(sort $(wildcard rtl/*.sv))
SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
CG_VIEWS = $(CG)/views/channel_group.lef \
           $(foreach corner,$(CG_CORNERS),$(CG)/views/channel_group_$(corner).lib)

.PHONY: sooke_fgd-synth sooke_fgd-floorplan sooke_fgd-pdn sooke_fgd-place \
        sooke_fgd-clock sooke_fgd-global sooke_fgd-seed sooke_fgd-route sooke_fgd-eco sooke_fgd-finish clean-sooke_fgd

sooke_fgd-synth:     $(TOP)/1_synth.v
sooke_fgd-floorplan: $(TOP)/2_floorplan.odb
sooke_fgd-pdn:       $(TOP)/2_pdn.odb
sooke_fgd-place:     $(TOP)/3_place.odb
sooke_fgd-clock:     $(TOP)/4_cts.odb
sooke_fgd-route:     $(TOP)/5_route.odb
sooke_fgd-eco:       $(TOP)/5_eco.odb
sooke_fgd-finish:    $(TOP)/6_final.gds

# Synthesis, with the partition as a black box and the SRAMs by their view
$(TOP)/stamps/1_synth: $(TOP_RTL) tools/synth.tcl tools/tools.mk constraints/sooke_fgd_func.sdc FORCE
	$(call stamp,$(SYNTH_VERSION) $(SYNTH_EFFORT))

$(TOP)/1_synth.v: $(TOP)/stamps/1_synth
	@mkdir -p $(TOP)/logs
	rm -rf $(TOP)/stages
	$(call synthesize,sooke_fgd,$(TOP_RTL),constraints/sooke_fgd_func.sdc,$(TOP),$(SRAM_LIB),channel_group)

# Floorplan with the partitions' and SRAMs' places, keep-outs and pins
$(TOP)/stamps/2_floorplan: $(TOP)/1_synth.v $(CG_VIEWS) $(TOP_SETUP) $(TOP_FLOW)/floorplan.tcl $(TOP_SDC) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def &: $(TOP)/stamps/2_floorplan
	$(call lay_out,$(TOP_FLOW)/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

# Power grid
$(TOP)/stamps/2_pdn: $(TOP)/2_floorplan.odb $(TOP_SETUP) $(TOP_FLOW)/pdn.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(TOP)/2_pdn.odb $(TOP)/2_pdn.def &: $(TOP)/stamps/2_pdn
	$(call lay_out,$(TOP_FLOW)/pdn.tcl,$(TOP)/logs/2_pdn.log)

# Placement and scan chains
$(TOP)/stamps/3_place: $(TOP)/2_pdn.odb $(TOP_SETUP) $(TOP_FLOW)/place.tcl $(TOP_SDC) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(TOP)/3_place.odb $(TOP)/3_place.def $(TOP)/3_place.v &: $(TOP)/stamps/3_place
	$(call lay_out,$(TOP_FLOW)/place.tcl,$(TOP)/logs/3_place.log)

# Clock trunk, H-tree and leaf trees
$(TOP)/stamps/4_cts: $(TOP)/3_place.odb $(TOP_SETUP) $(TOP_FLOW)/clock.tcl $(TOP_SDC) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(TOP)/4_cts.odb $(TOP)/4_cts.def $(TOP)/4_cts.v &: $(TOP)/stamps/4_cts
	$(call lay_out,$(TOP_FLOW)/clock.tcl,$(TOP)/logs/4_cts.log)

# Global route, repair, antennas, decaps and fill, detailed route
$(TOP)/stamps/5_route: $(TOP)/4_cts.odb $(TOP_SETUP) $(TOP_FLOW)/route.tcl $(TOP_SDC) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(TOP)/5_route.odb $(TOP)/5_route.def &: $(TOP)/stamps/5_route
	$(call lay_out,$(TOP_FLOW)/route.tcl,$(TOP)/logs/5_route.log)

# Global route with the clock tree in and no detailed route, to judge a
# layout before it is routed
sooke_fgd-global: $(TOP)/4_cts.odb
	FLOW_GLOBAL_ONLY=1 $(call lay_out,$(TOP_FLOW)/route.tcl,$(TOP)/logs/5_grt.log)
	@grep "^route:" $(TOP)/logs/5_grt.log

# The top through its trial route on another placement seed, in a folder
# of its own (make sooke_fgd-seed SEED=2), with the band wire report
SEED_TOP = build/seeds/seed$(SEED)/sooke_fgd

sooke_fgd-seed: $(TOP)/1_synth.v $(CG_VIEWS)
	@test -n "$(SEED)" || { echo "sooke_fgd-seed: name a seed, SEED=n"; exit 1; }
	rm -rf $(SEED_TOP) && mkdir -p $(SEED_TOP)/logs
	cp $(TOP)/1_synth.v $(SEED_TOP)/1_synth.v
	$(foreach stage,floorplan pdn place,FLOW_SEED=$(SEED) $(call lay_out,$(TOP_FLOW)/$(stage).tcl,$(SEED_TOP)/logs/$(stage).log) &&) true
	@grep -h "^route:" $(SEED_TOP)/logs/place.log
	python3 scripts/wire_budget.py --def $(SEED_TOP)/3_place.def --guide $(SEED_TOP)/reports/3_place.guide \
	    --lef $(KIT_CELL_LEF) --lef $(SEED_TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	    --lef $(CG)/views/channel_group.lef --adjustment "$(TOP_ADJUSTMENT)" \
	    --partition-halo "$(TOP_PARTITION_HALO)" --sram-halo "$(TOP_SRAM_HALO)" \
	    > $(SEED_TOP)/wire_budget.txt || true
	@grep "^PASS\|^FAIL" $(SEED_TOP)/wire_budget.txt

# Scripted changes on the routed database
$(TOP)/stamps/5_eco: $(TOP)/5_route.odb $(TOP_SETUP) $(TOP_FLOW)/eco.tcl $(TOP_SDC) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(TOP)/5_eco.odb $(TOP)/5_eco.def &: $(TOP)/stamps/5_eco
	$(call lay_out,$(TOP_FLOW)/eco.tcl,$(TOP)/logs/5_eco.log)

# Final database and netlist, and the GDS with the kit's cells, the SRAMs
# and the partition's own GDS
$(TOP)/stamps/6_final: $(TOP)/5_eco.odb $(TOP_SETUP) $(TOP_FLOW)/finish.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(TOP)/stamps/6_final
	$(call lay_out,$(TOP_FLOW)/finish.tcl,$(TOP)/logs/6_final.log)

SRAM_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(TOP)/6_final.gds: $(TOP)/6_final.def $(CG)/6_final.gds flow/lib/gds.py
	klayout -zz -r flow/lib/gds.py -rd top=sooke_fgd -rd routed=$< -rd out=$@ \
	    -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(abspath $(TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(CG)/views/channel_group.lef)" \
	    -rd lyt=$(CG_LAYERS) -rd cells="$(CG_CELL_GDS) $(SRAM_GDS) $(CG)/6_final.gds" \
	    > $(TOP)/logs/6_final_gds.log 2>&1 || { tail -n 20 $(TOP)/logs/6_final_gds.log; exit 1; }

clean-sooke_fgd:
	rm -rf $(TOP)

# ----------------------------------------------------------------------------
# sooke_fgd functional ECO, release 1.4.1
# ----------------------------------------------------------------------------

# The release's RTL and flow stay as they are. The patch goes to a copy of
# the RTL, which the release's synthesis script synthesizes, the change list
# is held to the release's final netlist and the patched one, and the ECO
# runs on the final database as a stage of its own.
ECO         = build/sooke_fgd_eco
ECO_PATCH   = eco/adapter_limits.patch
ECO_CHANGES = eco/adapter_limits.changes
ECO_SCRIPT  = eco/adapter_limits.tcl
ECO_RTL     = $(patsubst rtl/%,$(ECO)/rtl/%,$(TOP_RTL))
ECO_STAGE   = 7_eco
ECO_DESIGN  = designs/sooke_fgd_eco.json

# The top's hand-off views, pictures and own checks are those of the ECO
FINAL_STAGE ?= $(ECO_STAGE)
ECO_CHECK   = python3 scripts/eco_changes.py --frozen $(TOP)/6_final.v --patched $(ECO)/1_synth.v \
              --changes $(ECO_CHANGES) --liberty $(KIT_SLOW_LIB)

.PHONY: eco-rtl eco-synth eco-changes eco-changes-fault sooke_fgd-functional-eco clean-eco

eco-rtl:                  $(ECO_RTL)
eco-synth:                $(ECO)/1_synth.v
eco-changes:              $(ECO)/changes.log
sooke_fgd-functional-eco: $(TOP)/$(ECO_STAGE).gds

$(ECO)/stamps/rtl: $(TOP_RTL) $(ECO_PATCH) FORCE
	$(call stamp,)

$(ECO_RTL) &: $(ECO)/stamps/rtl
	rm -rf $(ECO)/rtl && mkdir -p $(ECO)/rtl
	cp $(TOP_RTL) $(ECO)/rtl/
	patch -p1 -d $(ECO) --no-backup-if-mismatch --quiet < $(ECO_PATCH)

$(ECO)/stamps/1_synth: $(ECO_RTL) tools/synth.tcl tools/tools.mk constraints/sooke_fgd_func.sdc FORCE
	$(call stamp,$(SYNTH_VERSION) $(SYNTH_EFFORT))

$(ECO)/1_synth.v: $(ECO)/stamps/1_synth
	@mkdir -p $(ECO)/logs
	rm -rf $(ECO)/stages
	$(call synthesize,sooke_fgd,$(ECO_RTL),constraints/sooke_fgd_func.sdc,$(ECO),$(SRAM_LIB),channel_group)

# Every register, gate enable, macro input and port of the release's final
# netlist must differ from the patched netlist before the change list and
# equal it after, on random states; with one cell left out it must fail
$(ECO)/changes.log: $(TOP)/6_final.v $(ECO)/1_synth.v $(ECO_CHANGES) scripts/eco_changes.py
	$(ECO_CHECK) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@tail -n 1 $@

eco-changes-fault: $(TOP)/6_final.v $(ECO)/1_synth.v
	! $(ECO_CHECK) --drop eco_floor_sign --seeds 1 > $(ECO)/changes_fault.log
	@grep -m1 "FAIL .* differs after the change list" $(ECO)/changes_fault.log

# The ECO stage on release 1.4's final database
$(TOP)/stamps/$(ECO_STAGE): $(TOP)/6_final.odb $(ECO)/changes.log $(TOP_SETUP) $(ECO_SCRIPT) $(ECO_CHANGES) $(TOP_SDC) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(ECO_ROUTE_OPTIONS))

$(TOP)/$(ECO_STAGE).odb $(TOP)/$(ECO_STAGE).def $(TOP)/$(ECO_STAGE).v &: $(TOP)/stamps/$(ECO_STAGE)
	FLOW_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" $(call lay_out,$(ECO_SCRIPT),$(TOP)/logs/$(ECO_STAGE).log)
	@grep "^eco:" $(TOP)/logs/$(ECO_STAGE).log | grep -v "rerouted beside"

$(TOP)/$(ECO_STAGE).gds: $(TOP)/$(ECO_STAGE).def $(CG)/6_final.gds flow/lib/gds.py
	klayout -zz -r flow/lib/gds.py -rd top=sooke_fgd -rd routed=$< -rd out=$@ \
	    -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(abspath $(TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(CG)/views/channel_group.lef)" \
	    -rd lyt=$(CG_LAYERS) -rd cells="$(CG_CELL_GDS) $(SRAM_GDS) $(CG)/6_final.gds" \
	    > $(TOP)/logs/$(ECO_STAGE)_gds.log 2>&1 || { tail -n 20 $(TOP)/logs/$(ECO_STAGE)_gds.log; exit 1; }

clean-eco:
	rm -rf $(ECO) $(TOP)/$(ECO_STAGE).* $(TOP)/stamps/$(ECO_STAGE)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

pictures: doc/images/channel_group.png doc/images/sooke_fgd.png

doc/images/channel_group.png: $(CG)/6_final.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=800 \
	    openroad -threads $(THREADS) -no_splash -exit flow/lib/picture.tcl > $(CG)/logs/picture.log 2>&1

doc/images/sooke_fgd.png: $(TOP)/$(FINAL_STAGE).def $(CG_VIEWS) flow/lib/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=800 \
	    PICTURE_LEFS="$(TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(CG)/views/channel_group.lef" \
	    openroad -threads $(THREADS) -no_splash -exit flow/lib/picture.tcl > $(TOP)/logs/picture.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Every view of both levels from their final databases, each stopped on a
# missing or empty file or an error in its log. The partition's abstract,
# timing views and wires are those made for the top. Each layout session
# writes its own log under logs/.
HANDOFF     ?= build/handoff
CG_HANDOFF   = $(HANDOFF)/channel_group
TOP_HANDOFF  = $(HANDOFF)/sooke_fgd
HANDOFF_TCL  = flow/lib/handoff.tcl

CG_HANDOFF_VIEWS = $(CG_HANDOFF)/channel_group.gds $(CG_HANDOFF)/channel_group.lef \
    $(foreach corner,$(CG_CORNERS),$(CG_HANDOFF)/channel_group_$(corner).lib) \
    $(foreach corner,$(CG_CORNERS),$(CG_HANDOFF)/channel_group_$(corner).spef) \
    $(CG_HANDOFF)/channel_group.v $(CG_HANDOFF)/channel_group.lvs.v \
    $(CG_HANDOFF)/channel_group_func.sdc $(CG_HANDOFF)/channel_group_shift.sdc

TOP_HANDOFF_VIEWS = $(TOP_HANDOFF)/sooke_fgd.gds $(TOP_HANDOFF)/sooke_fgd.lef \
    $(foreach corner,$(CG_CORNERS),$(TOP_HANDOFF)/sooke_fgd_$(corner).lib) \
    $(foreach corner,$(CG_CORNERS),$(TOP_HANDOFF)/sooke_fgd_$(corner).spef) \
    $(TOP_HANDOFF)/sooke_fgd.v $(TOP_HANDOFF)/sooke_fgd.lvs.v \
    $(TOP_HANDOFF)/sooke_fgd_func.sdc $(TOP_HANDOFF)/sooke_fgd_shift.sdc

.PHONY: handoff-channel_group handoff-sooke_fgd handoff-fault handoff-readback \
        handoff-clock-report handoff-pins handoff-port-slack

handoff: handoff-channel_group handoff-sooke_fgd

handoff-channel_group: $(CG_HANDOFF_VIEWS)
	@ls -l $^

handoff-sooke_fgd: $(TOP_HANDOFF_VIEWS)
	@ls -l $^

# $(call view_written,VIEW[,LOG])
view_written = test -s $(1) || { echo "handoff: no view $(1)"; rm -f $(1); exit 1; } \
    $(if $(2),; ! grep -m1 -E '\[ERROR|^Error|^ERROR' $(2) || { echo "handoff: $(2) has an error"; rm -f $(1); exit 1; })

# $(call copy_view,SOURCE)
define copy_view
	@mkdir -p $(@D)
	cp $(1) $@
	@$(call view_written,$@)
endef

# The partition's views count only from its final stage
define final_views
	@test "$(CG_VIEW_STAGE)" = 6_final || { echo "handoff: the partition's views come from $(CG_VIEW_STAGE)"; exit 1; }
endef

# Partition: GDS, abstract, timing views and wires as made for the top
$(CG_HANDOFF)/channel_group.gds: $(CG)/6_final.gds
	$(call copy_view,$<)

$(CG_HANDOFF)/channel_group.lef: $(CG)/views/channel_group.lef
	$(final_views)
	$(call copy_view,$<)

$(CG_HANDOFF)/channel_group_%.lib: $(CG)/views/channel_group_%.lib
	$(final_views)
	$(call copy_view,$<)

$(CG_HANDOFF)/channel_group_%.spef: $(CG)/views/channel_group_%.lib
	$(final_views)
	$(call copy_view,$(CG)/$(CG_VIEW_STAGE).view.$*.spef)

# Partition: netlists, and the SDCs as timed behind its tree at every corner
$(CG_HANDOFF)/channel_group.v $(CG_HANDOFF)/channel_group.lvs.v &: $(CG)/6_final.odb $(CG_SETUP) $(HANDOFF_TCL)
	@mkdir -p $(CG_HANDOFF)/logs
	FLOW_BLOCK=channel_group FLOW_VIEW=verilog FLOW_OUT=$(CG_HANDOFF) \
	    $(call lay_out,$(HANDOFF_TCL),$(CG_HANDOFF)/logs/verilog.log)
	@$(call view_written,$(CG_HANDOFF)/channel_group.v,$(CG_HANDOFF)/logs/verilog.log)
	@$(call view_written,$(CG_HANDOFF)/channel_group.lvs.v,$(CG_HANDOFF)/logs/verilog.log)

$(CG_HANDOFF)/channel_group_func.sdc $(CG_HANDOFF)/channel_group_shift.sdc &: \
        $(CG)/6_final.odb $(CG_VIEWS) $(CG_SETUP) $(CG_SDC) $(HANDOFF_TCL)
	$(final_views)
	@mkdir -p $(CG_HANDOFF)/logs
	FLOW_BLOCK=channel_group FLOW_VIEW=sdc FLOW_CORNERS="$(CG_CORNERS)" FLOW_OUT=$(CG_HANDOFF) \
	    $(call lay_out,$(HANDOFF_TCL),$(CG_HANDOFF)/logs/sdc.log)
	@$(call view_written,$(CG_HANDOFF)/channel_group_func.sdc,$(CG_HANDOFF)/logs/sdc.log)
	@$(call view_written,$(CG_HANDOFF)/channel_group_shift.sdc,$(CG_HANDOFF)/logs/sdc.log)

# Top: GDS merged with the partitions and SRAMs, and its wires by corner
$(TOP_HANDOFF)/sooke_fgd.gds: $(TOP)/$(FINAL_STAGE).gds
	$(call copy_view,$<)

$(TOP_HANDOFF)/sooke_fgd_%.spef: $(TOP)/$(FINAL_STAGE).odb
	$(call copy_view,$(TOP)/$(FINAL_STAGE).$*.spef)

# Top: abstract, timing view a corner, netlists and SDCs, each session with
# the partition's and SRAMs' views loaded
$(TOP_HANDOFF)/sooke_fgd.lef: $(TOP)/$(FINAL_STAGE).odb $(CG_VIEWS) $(TOP_SETUP) $(HANDOFF_TCL)
	@mkdir -p $(TOP_HANDOFF)/logs
	FLOW_BLOCK=sooke_fgd FLOW_STAGE=$(FINAL_STAGE) FLOW_VIEW=lef FLOW_OUT=$(TOP_HANDOFF) \
	    $(call lay_out,$(HANDOFF_TCL),$(TOP_HANDOFF)/logs/lef.log)
	@$(call view_written,$@,$(TOP_HANDOFF)/logs/lef.log)

$(TOP_HANDOFF)/sooke_fgd_%.lib: $(TOP)/$(FINAL_STAGE).odb $(CG_VIEWS) $(TOP_SETUP) $(TOP_SDC) $(HANDOFF_TCL)
	$(final_views)
	@mkdir -p $(TOP_HANDOFF)/logs
	FLOW_BLOCK=sooke_fgd FLOW_STAGE=$(FINAL_STAGE) FLOW_VIEW=lib FLOW_CORNERS=$* FLOW_OUT=$(TOP_HANDOFF) \
	    $(call lay_out,$(HANDOFF_TCL),$(TOP_HANDOFF)/logs/lib_$*.log)
	@$(call view_written,$@,$(TOP_HANDOFF)/logs/lib_$*.log)

$(TOP_HANDOFF)/sooke_fgd.v $(TOP_HANDOFF)/sooke_fgd.lvs.v &: $(TOP)/$(FINAL_STAGE).odb $(CG_VIEWS) $(TOP_SETUP) $(HANDOFF_TCL)
	@mkdir -p $(TOP_HANDOFF)/logs
	FLOW_BLOCK=sooke_fgd FLOW_STAGE=$(FINAL_STAGE) FLOW_VIEW=verilog FLOW_OUT=$(TOP_HANDOFF) \
	    $(call lay_out,$(HANDOFF_TCL),$(TOP_HANDOFF)/logs/verilog.log)
	@$(call view_written,$(TOP_HANDOFF)/sooke_fgd.v,$(TOP_HANDOFF)/logs/verilog.log)
	@$(call view_written,$(TOP_HANDOFF)/sooke_fgd.lvs.v,$(TOP_HANDOFF)/logs/verilog.log)

$(TOP_HANDOFF)/sooke_fgd_func.sdc $(TOP_HANDOFF)/sooke_fgd_shift.sdc &: \
        $(TOP)/$(FINAL_STAGE).odb $(CG_VIEWS) $(TOP_SETUP) $(TOP_SDC) $(HANDOFF_TCL)
	$(final_views)
	@mkdir -p $(TOP_HANDOFF)/logs
	FLOW_BLOCK=sooke_fgd FLOW_STAGE=$(FINAL_STAGE) FLOW_VIEW=sdc FLOW_CORNERS="$(CG_CORNERS)" FLOW_OUT=$(TOP_HANDOFF) \
	    $(call lay_out,$(HANDOFF_TCL),$(TOP_HANDOFF)/logs/sdc.log)
	@$(call view_written,$(TOP_HANDOFF)/sooke_fgd_func.sdc,$(TOP_HANDOFF)/logs/sdc.log)
	@$(call view_written,$(TOP_HANDOFF)/sooke_fgd_shift.sdc,$(TOP_HANDOFF)/logs/sdc.log)

# The partition's netlists from a session that leaves one of them empty,
# in a folder of their own: the check of the rules must stop
handoff-fault: $(CG)/6_final.odb $(CG_SETUP) $(HANDOFF_TCL)
	@mkdir -p $(HANDOFF)/fault/logs
	FLOW_FAULT=empty FLOW_BLOCK=channel_group FLOW_VIEW=verilog FLOW_OUT=$(HANDOFF)/fault \
	    $(call lay_out,$(HANDOFF_TCL),$(HANDOFF)/fault/logs/verilog.log)
	! ( $(call view_written,$(HANDOFF)/fault/channel_group.lvs.v,$(HANDOFF)/fault/logs/verilog.log) ) \
	    > $(HANDOFF)/fault/check.log
	@grep -m1 "handoff: no view" $(HANDOFF)/fault/check.log

# The top's views read back and timed in a session of their own, as a chip
# would read them, at the sign-off corners
handoff-readback: $(TOP_HANDOFF_VIEWS) $(CG_HANDOFF_VIEWS) scripts/read_handoff.tcl
	@mkdir -p $(HANDOFF)/readback
	@for corner in $(FLAT_CORNERS); do \
	    FLOW_CORNERS=$$corner FLOW_OUT=$(HANDOFF) \
	    $(call lay_out,scripts/read_handoff.tcl,$(HANDOFF)/readback/read_handoff_$$corner.log); \
	    grep "^read_handoff:" $(HANDOFF)/readback/read_handoff_$$corner.log; \
	done

# Generated pages of the integration notes, named by the runs they come from
# (make handoff-clock-report TOP_RUN=sooke_fgd_14 PARTITION_RUN=channel_group_7)
# $(call name_runs,VARIABLES)
name_runs = $(foreach name,$(1),test -n "$($(name))" || { echo "$@: name the run, $(name)=..."; exit 1; };) true

# Clock report of the finished top at every corner
handoff-clock-report: $(TOP)/$(FINAL_STAGE).odb $(CG_VIEWS) scripts/clock_report.tcl scripts/clock_report_rst.py
	@$(call name_runs,TOP_RUN PARTITION_RUN)
	@mkdir -p $(HANDOFF)/clock
	@for corner in $(CG_CORNERS); do \
	    FLOW_BLOCK=sooke_fgd FLOW_STAGE=$(FINAL_STAGE) FLOW_CORNERS=$$corner \
	    FLOW_REPORT=$(HANDOFF)/clock/clock_report_$$corner.rpt \
	    FLOW_TABLE=$(HANDOFF)/clock/clock_report_$$corner.tsv \
	    $(call lay_out,scripts/clock_report.tcl,$(HANDOFF)/clock/clock_report_$$corner.log); \
	    tail -n 2 $(HANDOFF)/clock/clock_report_$$corner.log; \
	done
	python3 scripts/clock_report_rst.py --top-run $(TOP_RUN) --partition-run $(PARTITION_RUN) \
	    --out doc/clock_report.rst $(foreach corner,$(CG_CORNERS),$(HANDOFF)/clock/clock_report_$(corner).tsv)

# Pins of the finished top by edge
handoff-pins: $(TOP)/$(FINAL_STAGE).def scripts/pin_table.py
	@$(call name_runs,TOP_RUN)
	python3 scripts/pin_table.py --def $< --top sooke_fgd --run $(TOP_RUN) --out doc/pins.rst

# Workload power of both levels by class and unit, from the last sign-off
# run of each level
POWER_LIBS = $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
             $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

power-breakdown: build/signoff/sooke_fgd/report.json build/signoff/channel_group/report.json scripts/power_breakdown.py
	@$(call name_runs,TOP_RUN POWER_DOC)
	python3 scripts/power_breakdown.py \
	    --level sooke_fgd --power build/signoff/sooke_fgd/power \
	    --activity build/signoff/sooke_fgd/activity/activity.tcl --netlist $(TOP)/$(FINAL_STAGE).v \
	    --level channel_group --power build/signoff/channel_group/power \
	    --activity build/signoff/channel_group/activity/activity.tcl --netlist $(CG)/6_final.v \
	    --liberty $(POWER_LIBS) \
	    --top-expect-mw $$(python3 -c "import json; print(json.load(open('build/signoff/sooke_fgd/report.json'))['figures']['power_mw'])") \
	    --run $(TOP_RUN) --rst $(POWER_DOC) --json build/power_breakdown.json

# Flat timing at the sign-off corners, with the slack through each
# partition port group
handoff-port-slack: $(TOP)/$(FINAL_STAGE).odb $(CG)/6_final.v $(CG_VIEWS) scripts/flat_timing.tcl
	@mkdir -p $(HANDOFF)/timing
	@for corner in $(FLAT_CORNERS); do \
	    FLOW_BLOCK=sooke_fgd FLOW_STAGE=$(FINAL_STAGE) FLOW_CORNERS=$$corner \
	    FLOW_REPORT=$(HANDOFF)/timing/flat_timing_$$corner.rpt \
	    $(call lay_out,scripts/flat_timing.tcl,$(HANDOFF)/timing/flat_timing_$$corner.log); \
	    sed -n '/port groups/,/^$$/p' $(HANDOFF)/timing/flat_timing_$$corner.rpt; \
	done

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Four-state reset, phase broadcast latency and scan shift, each a short
# simulation that must pass here and fails on its script's --bad input
CHECKS    = build/checks
CHECK_SIM = --simulate '$(call simulate,{filelist},{top},{seed})'

.PHONY: power-breakdown
.PHONY: checks check-reset-x check-broadcast check-scan check-clock-report \
        check-clock-report-fault check-clock-slews check-clock-slews-fault check-gated-trees check-gated-trees-fault check-hold-buffers check-hold-buffers-fault \
        check-top-floorplan check-top-floorplan-fault check-flat-timing check-flat-timing-fault \
        check-sram-gate-area check-sram-gate-area-fault check-sram-clock check-sram-clock-mutants wire-budget clock-slew-loads \
        limit-cases check-adapter-limits check-adapter-limits-release check-adapter-limits-netlists

# The floorplan check comes last, since it fails on the start utilization
# and make would skip the checks behind it
checks: check-reset-x check-broadcast check-scan check-clock-report check-clock-slews clock-slew-loads \
        check-gated-trees check-hold-buffers check-flat-timing check-sram-gate-area check-sram-clock \
        eco-changes eco-changes-fault limit-cases check-adapter-limits check-adapter-limits-release \
        check-adapter-limits-netlists check-top-floorplan

check-reset-x: $(ECO_RTL)
	python3 scripts/check_reset_x.py --design $(ECO_DESIGN) --out $(CHECKS)/reset_x $(CHECK_SIM)

check-broadcast: $(ECO_RTL) $(ECO)/1_synth.v $(CG)/1_synth.v
	python3 scripts/check_broadcast.py --design $(ECO_DESIGN) --out $(CHECKS)/broadcast $(CHECK_SIM)
	python3 scripts/check_broadcast.py --netlist $(ECO)/1_synth.v $(CG)/1_synth.v \
	    --out $(CHECKS)/broadcast_gates $(CHECK_SIM)

# Gated SRAM clock edges in the workload run and in shift mode, and the
# same check on copies of the RTL with the SRAM gate's GATE tied high or its
# SCE tied low, each of which must fail
check-sram-clock: $(ECO_RTL)
	python3 scripts/check_sram_clock.py --design $(ECO_DESIGN) --out $(CHECKS)/sram_clock $(CHECK_SIM)

check-sram-clock-mutants: check-sram-clock
	python3 scripts/check_sram_clock.py --mutants tests/sram_clock/mutants.toml \
	    --out $(CHECKS)/sram_clock/mutants $(CHECK_SIM)

# The adapter's register limits: each case passes on the patched RTL and
# the ECO's netlist, and fails on the release's RTL and final netlist
LIMITS = $(CHECKS)/adapter_limits

check-adapter-limits: $(ECO_RTL)
	python3 scripts/check_adapter_limits.py --design $(ECO_DESIGN) --out $(LIMITS)/rtl $(CHECK_SIM)

check-adapter-limits-release:
	python3 scripts/check_adapter_limits.py --expect-fail --out $(LIMITS)/release $(CHECK_SIM)

check-adapter-limits-netlists: $(TOP)/6_final.v $(TOP)/$(ECO_STAGE).v $(CG)/6_final.v
	python3 scripts/check_adapter_limits.py --netlist $(TOP)/6_final.v $(CG)/6_final.v \
	    --expect-fail --out $(LIMITS)/release_netlist $(CHECK_SIM)
	python3 scripts/check_adapter_limits.py --netlist $(TOP)/$(ECO_STAGE).v $(CG)/6_final.v \
	    --out $(LIMITS)/eco_netlist $(CHECK_SIM)

# The limit cases must equal a fresh generation by the model
limit-cases:
	rm -rf build/limit_cases && python3 model/make_limit_cases.py --out build/limit_cases > build/limit_cases.log
	diff <(ls build/limit_cases) <(cd tests/cases && ls -d limit_*)
	for case in $$(ls build/limit_cases); do diff -r build/limit_cases/$$case tests/cases/$$case || exit 1; done

# The top's chains are ordered again at the clock stage, so the finished
# netlists are shifted
check-scan: $(TOP)/$(FINAL_STAGE).v $(CG)/6_final.v
	python3 scripts/check_scan.py --netlist $(CG)/6_final.v --out $(CHECKS)/scan_channel_group $(CHECK_SIM)
	python3 scripts/check_scan.py --netlist $(TOP)/$(FINAL_STAGE).v --partition $(CG)/6_final.v \
	    --out $(CHECKS)/scan_sooke_fgd $(CHECK_SIM)

# Clock insertion and skew of the finished top on its extracted wires at
# each corner, every corner run before the verdict
check-clock-report: $(TOP)/$(FINAL_STAGE).odb $(CG_VIEWS)
	@mkdir -p $(CHECKS)
	@status=0; for corner in $(CG_CORNERS); do \
	    ( FLOW_BLOCK=sooke_fgd FLOW_STAGE=$(FINAL_STAGE) FLOW_CORNERS=$$corner \
	      FLOW_REPORT=$(CHECKS)/clock_report_$$corner.rpt \
	      $(call lay_out,scripts/clock_report.tcl,$(CHECKS)/clock_report_$$corner.log) ) || status=1; \
	    tail -n 3 $(CHECKS)/clock_report_$$corner.log; \
	done; exit $$status

check-clock-report-fault: $(TOP)/$(FINAL_STAGE).odb $(CG_VIEWS)
	@mkdir -p $(CHECKS)
	! FLOW_BLOCK=sooke_fgd FLOW_STAGE=$(FINAL_STAGE) FLOW_CORNERS=tt_025C_1v80 FLOW_FAULT=skew \
	    $(call lay_out,scripts/clock_report.tcl,$(CHECKS)/clock_report_fault.log)
	@grep -m1 "FAIL skew" $(CHECKS)/clock_report_fault.log

# Slew at every pin of both clocks' trees on the finished top's extracted
# wires at each corner: 0.5 ns everywhere, and at tt 150 ps at the
# registers' clock pins and the gates' outputs, every corner run before
# the verdict
check-clock-slews: $(TOP)/$(FINAL_STAGE).odb
	@mkdir -p $(CHECKS)
	@status=0; for corner in $(CG_CORNERS); do \
	    ( FLOW_STAGE=$(FINAL_STAGE) FLOW_CORNERS=$$corner FLOW_REPORT=$(CHECKS)/clock_slews_$$corner.rpt \
	      $(call lay_out,scripts/clock_slews.tcl,$(CHECKS)/clock_slews_$$corner.log) ) || status=1; \
	    tail -n 1 $(CHECKS)/clock_slews_$$corner.log; \
	done; exit $$status

check-clock-slews-fault: $(TOP)/$(FINAL_STAGE).odb
	@mkdir -p $(CHECKS)
	! FLOW_STAGE=$(FINAL_STAGE) FLOW_CORNERS=tt_025C_1v80 FLOW_FAULT=limit \
	    $(call lay_out,scripts/clock_slews.tcl,$(CHECKS)/clock_slews_fault.log)
	@grep -m1 "^FAIL" $(CHECKS)/clock_slews_fault.log

# Clock gate trees of the top: registers on one side of the south SRAM row
# (the lowest), no net across it and no wire beyond its driver's slew
# limit. GATED_STAGE=4_cts judges the clock stage on estimated wires.
GATED_STAGE ?= $(FINAL_STAGE)

check-gated-trees: $(TOP)/$(GATED_STAGE).odb
	@mkdir -p $(CHECKS)
	FLOW_STAGE=$(GATED_STAGE) FLOW_REPORT=$(CHECKS)/gated_trees_$(GATED_STAGE).rpt \
	    $(call lay_out,scripts/check_gated_trees.tcl,$(CHECKS)/gated_trees_$(GATED_STAGE).log)
	@tail -n 1 $(CHECKS)/gated_trees_$(GATED_STAGE).rpt

# Each fault must fail on the clock stage's layout: limit on a twentieth of
# every wire's limit, crossing on a register moved across the south row in
# memory, whose gate must then fail both side rules where the layout's own
# run did not
check-gated-trees-fault: $(TOP)/4_cts.odb
	@mkdir -p $(CHECKS)
	@( FLOW_STAGE=4_cts $(call lay_out,scripts/check_gated_trees.tcl,$(CHECKS)/gated_trees_fault_base.log) ) > /dev/null; \
	    grep -q "gated trees: .* gates" $(CHECKS)/gated_trees_fault_base.log \
	    || { tail -n 5 $(CHECKS)/gated_trees_fault_base.log; exit 1; }
	! FLOW_STAGE=4_cts FLOW_FAULT=limit \
	    $(call lay_out,scripts/check_gated_trees.tcl,$(CHECKS)/gated_trees_fault.log)
	@grep -m1 "FAIL .*carries" $(CHECKS)/gated_trees_fault.log
	! FLOW_STAGE=4_cts FLOW_FAULT=crossing \
	    $(call lay_out,scripts/check_gated_trees.tcl,$(CHECKS)/gated_trees_fault_crossing.log)
	@log=$(CHECKS)/gated_trees_fault_crossing.log; \
	    gate=$$(sed -n 's/^fault crossing: register .* of gate \(.*\) moved from .*/\1/p' $$log); \
	    test -n "$$gate" || { echo "crossing: no register moved"; exit 1; }; \
	    grep -m1 "^fault crossing:" $$log; \
	    for rule in "registers on both sides of the south SRAM row" "nets cross the south SRAM row"; do \
	        line=$$(grep -F "FAIL $$gate: " $$log | grep -m1 -F "$$rule") || { echo "crossing: $$gate does not fail: $$rule"; exit 1; }; \
	        ! grep -qF "FAIL $$gate: " $(CHECKS)/gated_trees_fault_base.log || { echo "crossing: $$gate fails without the fault"; exit 1; }; \
	        echo "$$line"; \
	    done
	! FLOW_STAGE=4_cts FLOW_FAULT=weak \
	    $(call lay_out,scripts/check_gated_trees.tcl,$(CHECKS)/gated_trees_fault_weak.log)
	@log=$(CHECKS)/gated_trees_fault_weak.log; \
	    grep -m1 "^fault weak:" $$log || { echo "weak: no gate moved"; exit 1; }; \
	    line=$$(grep -E "^FAIL .* carries .* for sky130_fd_sc_hd__s?dlclkp_1$$" $$log \
	        | while read -r fail gate rest; do \
	            grep -qF "FAIL $$gate " $(CHECKS)/gated_trees_fault_base.log || { echo "$$fail $$gate $$rest"; break; }; \
	        done); \
	    test -n "$$line" || { echo "weak: no gate fails its wire rule on the weak cell alone"; exit 1; }; \
	    echo "$$line"

# The check's slew loads must be the generator's ss table as it stands
clock-slew-loads:
	@mkdir -p $(CHECKS)
	python3 scripts/clock_slew_loads.py > $(CHECKS)/clock_slew_loads.tcl
	sed -n '/ss_100C_1v60, generated by/,/^}/p' $(CHECKS)/clock_slew_loads.tcl > $(CHECKS)/clock_slew_loads_ss.tcl
	sed -n '/generated by scripts\/clock_slew_loads.py/,/^}/p' scripts/check_gated_trees.tcl \
	    | diff -u $(CHECKS)/clock_slew_loads_ss.tcl - \
	    || { echo "clock-slew-loads: the check's slew_load table is not the generator's"; exit 1; }
	@echo "clock-slew-loads: the check's $$(grep -c '^    sky130' $(CHECKS)/clock_slew_loads_ss.tcl) rows match"

# Hold buffers against standard-cell area, at the top and the partition
check-hold-buffers: $(TOP)/$(FINAL_STAGE).odb $(CG)/6_final.odb
	@mkdir -p $(CHECKS)
	FLOW_BLOCK=sooke_fgd FLOW_STAGE=$(FINAL_STAGE) \
	    $(call lay_out,scripts/hold_buffers.tcl,$(CHECKS)/hold_buffers_sooke_fgd.log)
	@grep -m1 "PASS" $(CHECKS)/hold_buffers_sooke_fgd.log
	FLOW_BLOCK=channel_group FLOW_STAGE=6_final \
	    $(call lay_out,scripts/hold_buffers.tcl,$(CHECKS)/hold_buffers_channel_group.log)
	@grep -m1 "PASS" $(CHECKS)/hold_buffers_channel_group.log

check-hold-buffers-fault: $(TOP)/4_cts.odb
	@mkdir -p $(CHECKS)
	! FLOW_BLOCK=sooke_fgd FLOW_STAGE=4_cts FLOW_FAULT=limit \
	    $(call lay_out,scripts/hold_buffers.tcl,$(CHECKS)/hold_buffers_fault.log)
	@grep -m1 "FAIL" $(CHECKS)/hold_buffers_fault.log

# Top floorplan targets: utilization at the floorplan; scan, the SRAM
# rows' channels and the banks' sides once placed; the rows, the strip and
# the die area at both. Both stages run before the verdict, and each
# stage's failures are shown.
check-top-floorplan: $(TOP)/2_floorplan.odb $(TOP)/3_place.odb
	@mkdir -p $(CHECKS)
	@status=0; for stage in 2_floorplan 3_place; do \
	    ( FLOW_STAGE=$$stage \
	      $(call lay_out,scripts/check_top_floorplan.tcl,$(CHECKS)/top_floorplan_$$stage.log) ) > /dev/null || status=1; \
	    grep "^FAIL" $(CHECKS)/top_floorplan_$$stage.log; \
	    tail -n 1 $(CHECKS)/top_floorplan_$$stage.log; \
	done; exit $$status

# Band wire of the placement stage's trial route by unit group, against the
# budget in the floorplan document
TOP_ADJUSTMENT     = $(shell sed -n 's/.*variable route_adjustment *{\(.*\)}/\1/p' $(TOP_FLOW)/setup.tcl)
TOP_PARTITION_HALO = $(shell sed -n 's/.*variable partition_halo_um *\([0-9.]*\).*/\1/p' $(TOP_FLOW)/setup.tcl)
TOP_SRAM_HALO      = $(shell sed -n 's/.*variable sram_halo_um *\([0-9.]*\).*/\1/p' $(TOP_FLOW)/setup.tcl)

wire-budget: $(TOP)/3_place.def scripts/wire_budget.py scripts/cut_units.py
	@mkdir -p $(CHECKS)
	python3 scripts/wire_budget.py --def $(TOP)/3_place.def --guide $(TOP)/reports/3_place.guide \
	    --lef $(KIT_CELL_LEF) --lef $(TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	    --lef $(CG)/views/channel_group.lef --adjustment "$(TOP_ADJUSTMENT)" \
	    --partition-halo "$(TOP_PARTITION_HALO)" --sram-halo "$(TOP_SRAM_HALO)" \
	    > $(CHECKS)/wire_budget.txt || { cat $(CHECKS)/wire_budget.txt; exit 1; }
	@cat $(CHECKS)/wire_budget.txt

# Each fault (fault:stage:rule) must fail its rule with a line that the
# layout's own run at that stage does not print: channel on a wrong target,
# the others on the layout changed in memory (scripts/check_top_floorplan.tcl)
TOP_ARRANGEMENT = $(shell sed -n 's/^ *variable arrangement *\([a-z_]*\).*/\1/p' $(TOP_FLOW)/setup.tcl)
TOP_FLOORPLAN_FAULTS = channel:3_place:partition_channels orientation:3_place:sram_orientation \
    bank_swap:3_place:sram_rows gap_cell:3_place:sram_channels column_cell:3_place:sram_channels \
    tie_cell:3_place:tie_strip cell_growth:2_floorplan:start_utilization die_area:2_floorplan:die_area \
    $(if $(filter one_band,$(TOP_ARRANGEMENT)),strip_height:3_place:strip_height \
        strip_cell:3_place:north_bank_cells band_cell:3_place:south_bank_cells)

check-top-floorplan-fault: $(TOP)/2_floorplan.odb $(TOP)/3_place.odb
	@mkdir -p $(CHECKS)
	@for stage in 2_floorplan 3_place; do \
	    ( FLOW_STAGE=$$stage \
	      $(call lay_out,scripts/check_top_floorplan.tcl,$(CHECKS)/top_floorplan_fault_base_$$stage.log) ) > /dev/null; \
	    grep -q "^check_top_floorplan: $$stage, .* passed" $(CHECKS)/top_floorplan_fault_base_$$stage.log \
	    || { tail -n 5 $(CHECKS)/top_floorplan_fault_base_$$stage.log; exit 1; }; \
	done
	@status=0; for entry in $(TOP_FLOORPLAN_FAULTS); do \
	    fault=$${entry%%:*}; rest=$${entry#*:}; stage=$${rest%%:*}; rule=$${rest#*:}; \
	    log=$(CHECKS)/top_floorplan_fault_$$fault.log; \
	    if ( FLOW_STAGE=$$stage FLOW_FAULT=$$fault \
	         $(call lay_out,scripts/check_top_floorplan.tcl,$$log) ) > /dev/null; then \
	        echo "fault $$fault: the check passed"; status=1; \
	    elif ! line=$$(grep -m1 "^FAIL $$rule:" $$log); then \
	        echo "fault $$fault: no FAIL $$rule"; tail -n 3 $$log; status=1; \
	    elif grep -qxF "$$line" $(CHECKS)/top_floorplan_fault_base_$$stage.log; then \
	        echo "fault $$fault: FAIL $$rule as without the fault"; status=1; \
	    else \
	        echo "fault $$fault ($$stage): $$line"; \
	    fi; \
	done; exit $$status

# Flat timing of both levels on extracted wires at the two sign-off
# corners, each corner in a session of its own and all run before the
# verdict
FLAT_CORNERS = ss_100C_1v60 ff_n40C_1v95
FLAT_STAGE  ?= $(FINAL_STAGE)

check-flat-timing: $(TOP)/$(FINAL_STAGE).odb $(CG)/6_final.v $(CG_VIEWS)
	@mkdir -p $(CHECKS)
	@status=0; for corner in $(FLAT_CORNERS); do \
	    ( FLOW_BLOCK=sooke_fgd FLOW_STAGE=$(FLAT_STAGE) FLOW_CORNERS=$$corner \
	      FLOW_REPORT=$(CHECKS)/flat_timing_$$corner.rpt \
	      $(call lay_out,scripts/flat_timing.tcl,$(CHECKS)/flat_timing_$$corner.log) ) || status=1; \
	    tail -n 1 $(CHECKS)/flat_timing_$$corner.log; \
	done; exit $$status

# Gate area on the SRAM's input pin classes from its transistor netlist,
# against the figure that the run-time LEF gives every input, and the same
# script on a pin class that the netlist does not have
SRAM_SPICE     = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/spice/sky130_sram_2kbyte_1rw1r_32x512_8.spice
SRAM_GATE_AREA = $(shell sed -n 's/.*variable sram_gate_area *\([0-9.]*\).*/\1/p' $(TOP_FLOW)/setup.tcl)
SRAM_PINS      = addr0 din0 wmask0 csb0 web0 clk0

check-sram-gate-area: scripts/sram_gate_area.py $(TOP_FLOW)/setup.tcl
	@mkdir -p $(CHECKS)
	python3 scripts/sram_gate_area.py $(SRAM_SPICE) --cell sky130_sram_2kbyte_1rw1r_32x512_8 \
	    --lef-area "$(SRAM_GATE_AREA)" --pins $(SRAM_PINS) --out $(CHECKS)/sram_gate_area.txt

check-sram-gate-area-fault: scripts/sram_gate_area.py
	@mkdir -p $(CHECKS)
	! python3 scripts/sram_gate_area.py $(SRAM_SPICE) --cell sky130_sram_2kbyte_1rw1r_32x512_8 \
	    --lef-area "$(SRAM_GATE_AREA)" --pins addr0 addr2 --out $(CHECKS)/sram_gate_area_fault.txt \
	    2> $(CHECKS)/sram_gate_area_fault.log
	@grep -m1 "no port" $(CHECKS)/sram_gate_area_fault.log

# Core clock at half its period, where the fast corner passes
check-flat-timing-fault: $(TOP)/$(FINAL_STAGE).odb $(CG)/6_final.v $(CG_VIEWS)
	@mkdir -p $(CHECKS)
	! FLOW_BLOCK=sooke_fgd FLOW_STAGE=$(FLAT_STAGE) FLOW_CORNERS=ff_n40C_1v95 FLOW_FAULT=period \
	    $(call lay_out,scripts/flat_timing.tcl,$(CHECKS)/flat_timing_fault.log)
	@grep -m1 "FAIL setup func_" $(CHECKS)/flat_timing_fault.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from its sources to its final layout, the sign-off command at
# each level, then the own checks. The top has no route and finish stages
# yet, so its part stops at the missing final layout.
.PHONY: signoff signoff-channel_group signoff-sooke_fgd signoff-sooke_fgd_eco

signoff: signoff-channel_group signoff-sooke_fgd signoff-sooke_fgd_eco checks

signoff-channel_group: $(CG)/6_final.gds $(CG)/1_synth.v
	signoff run signoff/channel_group.toml -j $(THREADS)

signoff-sooke_fgd: $(TOP)/6_final.gds $(TOP)/1_synth.v
	signoff run signoff/sooke_fgd.toml -j $(THREADS) --out build/signoff/sooke_fgd

signoff-sooke_fgd_eco: $(TOP)/$(ECO_STAGE).gds $(ECO)/1_synth.v $(ECO)/changes.log
	signoff run signoff/sooke_fgd_eco.toml -j $(THREADS) --out build/signoff/sooke_fgd_eco

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Synthesis, floorplan and placement of channel_group. The stages stop on an
# SDC line that matches nothing, an unconstrained endpoint, an illegal macro
# or cell and an unconnected supply; the placed netlist must then equal the
# RTL, and the floorplan check must pass and fail on a wrong setting. The
# SRAM's gate area is read from its netlist, and must fail on a pin class
# that the netlist lacks.
ci-flow: channel_group-check-floorplan channel_group-check-floorplan-fault channel_group-equiv check-sram-clock-mutants \
         check-sram-gate-area check-sram-gate-area-fault

# Sign-off's early checks of each level's constraints: the partition on its
# placed layout with its taps, the top on its synthesized netlist
ci-early: $(CG)/3_place.def $(TOP)/1_synth.v $(ECO)/1_synth.v
	signoff run signoff/channel_group.toml --early $(CG)/3_place.def
	signoff run signoff/sooke_fgd.toml --early $(TOP)/1_synth.v
	signoff run signoff/sooke_fgd_eco.toml --early $(ECO)/1_synth.v

# The model's self-test, which must also fail on a perturbed value, and the
# committed vectors, which must equal a fresh generation
ci-model:
	python3 model/check_model.py
	! python3 model/check_model.py --self-test-bad > build/model_bad.log 2>&1
	rm -rf build/cases && python3 model/make_cases.py --out build/cases > build/cases.log
	diff -r -x README.rst -x 'limit_*' tests/cases build/cases
	$(MAKE) --no-print-directory limit-cases

# The adapter's limit cases on the release's RTL, where they must fail, and
# on the patched RTL of the functional ECO
ci-limits: check-adapter-limits-release check-adapter-limits

# Testbench and mutants at both levels
ci-bench:
	signoff run signoff/channel_group.toml --only lock,design,bench --out build/signoff/channel_group.bench
	signoff run signoff/sooke_fgd.toml --only lock,design,bench --out build/signoff/sooke_fgd.bench
	$(MAKE) --no-print-directory eco-rtl
	signoff run signoff/sooke_fgd_eco.toml --only lock,design,bench --out build/signoff/sooke_fgd_eco.bench

ci-mutants:
	signoff run signoff/channel_group.toml --only mutants --out build/signoff/channel_group.mutants
	signoff run signoff/sooke_fgd.toml --only mutants --out build/signoff/sooke_fgd.mutants
	$(MAKE) --no-print-directory eco-rtl
	signoff run signoff/sooke_fgd_eco.toml --only mutants --out build/signoff/sooke_fgd_eco.mutants

# Line and branch coverage of the testbench at both levels, from RTL freeze on
ci-coverage:
	signoff run signoff/channel_group.toml --only coverage --out build/signoff/channel_group.coverage
	signoff run signoff/sooke_fgd.toml --only coverage --out build/signoff/sooke_fgd.coverage
	$(MAKE) --no-print-directory eco-rtl
	signoff run signoff/sooke_fgd_eco.toml --only coverage --out build/signoff/sooke_fgd_eco.coverage

FORCE:
