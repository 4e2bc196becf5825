FLOW_BUILD = build/flow
ORFS_WORK = $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/sky130hd/jalap_fec/base
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK)
OPENROAD = openroad -no_init -threads 4 -exit

SRAM_VIEWS = $(FLOW_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
             $(FLOW_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
STAGE_COMMON = flow/settings.tcl flow/corners.tcl flow/parasitics.tcl flow/check_sdc.tcl \
               constraints/func.sdc constraints/shift.sdc constraints/common.sdc

.PHONY: flow-views flow-synth flow-floorplan flow-pdn flow-place flow-route-estimate flow-picture flow-ci flow-clean

flow-views: $(SRAM_VIEWS)
flow-synth: $(FLOW_BUILD)/1_synth.v
flow-floorplan: $(FLOW_BUILD)/2_floorplan.odb
flow-pdn: $(FLOW_BUILD)/3_pdn.odb
flow-place: $(FLOW_BUILD)/4_place.odb
flow-route-estimate: $(FLOW_BUILD)/reports/congestion.rpt
flow-picture: $(FLOW_BUILD)/4_place.png

# VIEWS
$(SRAM_VIEWS) &: flow/sram_views.tcl
	tclsh flow/sram_views.tcl $(FLOW_BUILD)/views

# SYNTHESIS
# ORFS is used for the netlist alone. Its next step would read a copy of
# the SDC, away from the file that the SDC sources.
$(FLOW_BUILD)/1_synth.v: $(SRAM_VIEWS) $(wildcard rtl/*.sv) flow/config.mk
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	mkdir -p $(FLOW_BUILD)/reports
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/sky130hd/jalap_fec/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt

# OWN STAGES
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(STAGE_COMMON)
	mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/3_pdn.log flow/pdn.tcl

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/3_pdn.odb flow/place.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/4_place.log flow/place.tcl

$(FLOW_BUILD)/reports/congestion.rpt: $(FLOW_BUILD)/4_place.odb flow/route_estimate.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/5_route_estimate.log flow/route_estimate.tcl

$(FLOW_BUILD)/4_place.png: $(FLOW_BUILD)/4_place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD) $(FLOW_BUILD)/4_place.def $@

# CI
# Synthesis through placement. Each stage stops on what it checks: the SDC
# of each mode for unmatched names and unconstrained endpoints, the grid for
# unconnected supplies. The floorplan check then holds the placed design to
# the plan, and sign-off's early run checks the constraints at every corner.
flow-ci: $(FLOW_BUILD)/4_place.odb
	SDC_MODE=shift $(OPENROAD) -log $(FLOW_BUILD)/logs/check_shift_sdc.log flow/check_mode.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl
	signoff run signoff/jalap_fec.toml --early $(FLOW_BUILD)/4_place.odb --out $(FLOW_BUILD)/early

flow-clean:
	rm -rf $(FLOW_BUILD)
