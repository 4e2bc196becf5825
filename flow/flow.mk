# OUTLINES
# OUTLINE=base is release 1.1's outline, OUTLINE=compact the derivative in the
# smaller die. Each has its own build folder, sign-off configuration and
# hand-off folder, so the two flows run side by side.
OUTLINE ?= base
ifeq ($(OUTLINE),base)
FLOW_BUILD = build/flow
SIGNOFF_NAME = jalap_fec
HANDOFF = build/handoff
else ifeq ($(OUTLINE),compact)
FLOW_BUILD = build/compact/flow
SIGNOFF_NAME = jalap_fec_compact
HANDOFF = build/compact/handoff
OUTLINE_SETTINGS = flow/outline_compact.tcl
else
$(error OUTLINE is base or compact, not $(OUTLINE))
endif
export OUTLINE FLOW_BUILD HANDOFF
SIGNOFF_OUT = build/signoff/$(SIGNOFF_NAME)
CONTROL_BUILD = $(FLOW_BUILD)/control

ORFS_WORK = $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/sky130hd/jalap_fec/base
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
       VIEWS_DIR=$(abspath $(FLOW_BUILD)/views)
OPENROAD = openroad -no_init -threads 4 -exit

SRAM_VIEWS = $(FLOW_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
             $(FLOW_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
STAGE_COMMON = flow/settings.tcl $(OUTLINE_SETTINGS) flow/corners.tcl flow/parasitics.tcl flow/check_sdc.tcl \
               constraints/func.sdc constraints/shift.sdc constraints/common.sdc

.PHONY: flow-views flow-synth flow-floorplan flow-pdn flow-place flow-route-estimate flow-picture flow-ci flow-clean \
        flow-scan flow-cts flow-grt flow-route flow-eco flow-final flow-gds flow-handoff flow-view-probe flow-signoff

flow-views: $(SRAM_VIEWS)
flow-synth: $(FLOW_BUILD)/1_synth.v
flow-floorplan: $(FLOW_BUILD)/2_floorplan.odb
flow-pdn: $(FLOW_BUILD)/3_pdn.odb
flow-place: $(FLOW_BUILD)/4_place.odb
flow-route-estimate: $(FLOW_BUILD)/reports/congestion.rpt
flow-picture: $(FLOW_BUILD)/4_place.png $(FLOW_BUILD)/6_final.png
flow-scan: $(FLOW_BUILD)/5_1_scan.odb
flow-cts: $(FLOW_BUILD)/5_2_cts.odb
flow-grt: $(FLOW_BUILD)/5_3_grt.odb
flow-route: $(FLOW_BUILD)/5_4_route.odb
flow-eco: $(FLOW_BUILD)/6_0_eco.odb
flow-final: $(FLOW_BUILD)/6_final.odb
flow-gds: $(FLOW_BUILD)/6_final.gds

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

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/3_pdn.odb flow/place.tcl flow/dont_use.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/4_place.log flow/place.tcl

$(FLOW_BUILD)/5_1_scan.odb: $(FLOW_BUILD)/4_place.odb flow/scan.tcl flow/dont_use.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/5_1_scan.log flow/scan.tcl

$(FLOW_BUILD)/5_2_cts.odb: $(FLOW_BUILD)/5_1_scan.odb flow/cts.tcl flow/dont_use.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/5_2_cts.log flow/cts.tcl

$(FLOW_BUILD)/5_3_grt.odb: $(FLOW_BUILD)/5_2_cts.odb flow/grt.tcl flow/dont_use.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/5_3_grt.log flow/grt.tcl

$(FLOW_BUILD)/5_4_route.odb: $(FLOW_BUILD)/5_3_grt.odb flow/route.tcl flow/dont_use.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/5_4_route.log flow/route.tcl

# EXTRACTION
# The kit's maximum rules for the slow corner and its minimum rules for the
# fast, each in a session of its own
$(FLOW_BUILD)/%.slow.spef: $(FLOW_BUILD)/%.odb flow/extract.tcl
	EXTRACT_IN=$* EXTRACT_CORNER=slow $(OPENROAD) -log $(FLOW_BUILD)/logs/$*_extract_slow.log flow/extract.tcl

$(FLOW_BUILD)/%.fast.spef: $(FLOW_BUILD)/%.odb flow/extract.tcl
	EXTRACT_IN=$* EXTRACT_CORNER=fast $(OPENROAD) -log $(FLOW_BUILD)/logs/$*_extract_fast.log flow/extract.tcl

# ECO
# The last fixes on the routed database, from its extraction, in three
# rounds: each starts from the database and extraction of the one before,
# and copies the database when nothing is left to fix. In run clean-4 the
# second and last round's diodes put one macro pin over the slew limit,
# which only the sign-off run saw; the third round sees the second's
# extraction. The last round stops on an antenna violation left.
$(FLOW_BUILD)/6_0_eco.odb $(FLOW_BUILD)/6_0_eco.def $(FLOW_BUILD)/6_0_eco.v &: $(FLOW_BUILD)/5_4_route.odb $(FLOW_BUILD)/5_4_route.slow.spef $(FLOW_BUILD)/5_4_route.fast.spef flow/eco.tcl flow/port_registers.tcl flow/dont_use.tcl $(STAGE_COMMON)
	ECO_IN=5_4_route ECO_OUT=6_0_eco $(OPENROAD) -log $(FLOW_BUILD)/logs/6_0_eco.log flow/eco.tcl

$(FLOW_BUILD)/6_1_eco.odb $(FLOW_BUILD)/6_1_eco.def $(FLOW_BUILD)/6_1_eco.v &: $(FLOW_BUILD)/6_0_eco.odb $(FLOW_BUILD)/6_0_eco.slow.spef $(FLOW_BUILD)/6_0_eco.fast.spef flow/eco.tcl flow/port_registers.tcl flow/dont_use.tcl $(STAGE_COMMON)
	ECO_IN=6_0_eco ECO_OUT=6_1_eco $(OPENROAD) -log $(FLOW_BUILD)/logs/6_1_eco.log flow/eco.tcl

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v &: $(FLOW_BUILD)/6_1_eco.odb $(FLOW_BUILD)/6_1_eco.slow.spef $(FLOW_BUILD)/6_1_eco.fast.spef flow/eco.tcl flow/port_registers.tcl flow/dont_use.tcl $(STAGE_COMMON)
	ECO_IN=6_1_eco ECO_OUT=6_final ECO_LAST=1 $(OPENROAD) -log $(FLOW_BUILD)/logs/6_eco.log flow/eco.tcl

# GDS
$(FLOW_BUILD)/%.gds: $(FLOW_BUILD)/%.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@

# HAND-OFF
# Parasitics come from the sign-off run's own extraction at each corner,
# since the platform's extraction rules give one nominal corner only.
# Each mode's SDC is written with its port delays as numbers and read back
# in a session that has only the netlist, the Liberty views, the slow SPEF
# and that file. The project's own func.sdc sources procedures from the
# sign-off installation, so that read must refuse it.
SIGNOFF_FLAGS ?= -j 8

flow-handoff: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.odb flow/abstract.tcl flow/timing_model.tcl \
              flow/handoff_sdc.tcl flow/handoff_sdc_read.tcl
	mkdir -p $(HANDOFF) $(FLOW_BUILD)/logs
	rm -f $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc $(HANDOFF)/common.sdc
	cp $(FLOW_BUILD)/6_final.gds $(HANDOFF)/jalap_fec.gds
	cp $(FLOW_BUILD)/6_final.v $(HANDOFF)/jalap_fec.v
	for corner in slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95; do \
	    spef=$(SIGNOFF_OUT)/parasitics/$${corner#*:}.spef; \
	    if [ ! -f "$$spef" ]; then echo "flow-handoff: no $$spef from a sign-off run"; exit 1; fi; \
	    cp $$spef $(HANDOFF)/jalap_fec.$${corner%%:*}.spef; \
	done
	$(OPENROAD) -log $(FLOW_BUILD)/logs/handoff_abstract.log flow/abstract.tcl
	CORNER=slow HANDOFF=$(HANDOFF) $(OPENROAD) -log $(FLOW_BUILD)/logs/handoff_slow.log flow/timing_model.tcl
	CORNER=typical HANDOFF=$(HANDOFF) $(OPENROAD) -log $(FLOW_BUILD)/logs/handoff_typical.log flow/timing_model.tcl
	CORNER=fast HANDOFF=$(HANDOFF) $(OPENROAD) -log $(FLOW_BUILD)/logs/handoff_fast.log flow/timing_model.tcl
	for mode in func shift; do \
	    SDC_MODE=$$mode HANDOFF=$(HANDOFF) $(OPENROAD) -log $(FLOW_BUILD)/logs/handoff_sdc_$$mode.log flow/handoff_sdc.tcl || exit 1; \
	    SDC_MODE=$$mode HANDOFF=$(HANDOFF) $(OPENROAD) -log $(FLOW_BUILD)/logs/handoff_sdc_read_$$mode.log flow/handoff_sdc_read.tcl || exit 1; \
	done
	! SDC_MODE=func HANDOFF=$(HANDOFF) HANDOFF_SDC=constraints/func.sdc $(OPENROAD) flow/handoff_sdc_read.tcl \
	    > $(FLOW_BUILD)/logs/handoff_sdc_read_control.log 2>&1
	grep -q '^handoff_sdc_read: constraints/func.sdc matches ' $(FLOW_BUILD)/logs/handoff_sdc_read_control.log

# VIEW PROBE
# Each view's arcs against flat timing on the netlist and SPEF, a corner a
# session, then the slow view read as the fast one, which must fail
STA = sta -no_init -exit

flow-view-probe: flow-handoff scripts/view_probe.tcl
	mkdir -p $(FLOW_BUILD)/cases/wrong_corner
	for corner in slow typical fast; do \
	    CORNER=$$corner HANDOFF=$(HANDOFF) $(STA) scripts/view_probe.tcl > $(FLOW_BUILD)/logs/view_probe_$$corner.log 2>&1 || exit 1; \
	done
	ln -sf $(abspath $(HANDOFF))/jalap_fec.slow.lib $(FLOW_BUILD)/cases/wrong_corner/jalap_fec.fast.lib
	ln -sf $(abspath $(HANDOFF))/jalap_fec.fast.spef $(FLOW_BUILD)/cases/wrong_corner/jalap_fec.fast.spef
	! CORNER=fast HANDOFF=$(FLOW_BUILD)/cases/wrong_corner $(STA) scripts/view_probe.tcl \
	    > $(FLOW_BUILD)/logs/view_probe_control.log 2>&1
	grep -q '^view_probe: fail' $(FLOW_BUILD)/logs/view_probe_control.log

# SIGN-OFF
# Every check runs, whatever failed before it, and the target fails at the
# end if any did
flow-signoff: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.png $(FLOW_BUILD)/reports/5_2_tree.rpt \
              $(FLOW_BUILD)/reports/6_final_flow.rpt
	status=0; \
	signoff run signoff/$(SIGNOFF_NAME).toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	TREE_DB=$(FLOW_BUILD)/6_final.odb TREE_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	    $(OPENROAD) -log $(FLOW_BUILD)/logs/6_final_tree.log scripts/clock_tree_report.tcl > /dev/null && \
	    grep '^tree:' $(FLOW_BUILD)/logs/6_final_tree.log > $(FLOW_BUILD)/reports/6_final_tree.rpt && \
	    grep -q '^tree: end of report' $(FLOW_BUILD)/reports/6_final_tree.rpt || status=1; \
	python3 scripts/margin_classes.py $(SIGNOFF_OUT) > $(FLOW_BUILD)/reports/6_final_margin.rpt || status=1; \
	scripts/scan_shift.sh || status=1; \
	mkdir -p $(FLOW_BUILD)/cases; \
	python3 tests/cases/cut_scan_chain.py $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/reports/scan_chains.rpt $(FLOW_BUILD)/cases/scan_cut.v && \
	    ! scripts/scan_shift.sh $(FLOW_BUILD)/cases/scan_cut.v > $(FLOW_BUILD)/logs/scan_shift_cut.log 2>&1 && \
	    grep -q '^BENCH FAIL: ' $(FLOW_BUILD)/logs/scan_shift_cut.log || status=1; \
	CONTROL_BUILD=$(CONTROL_BUILD) scripts/four_state.sh || status=1; \
	CONTROL_BUILD=$(CONTROL_BUILD) scripts/memory_latency.sh || status=1; \
	CONTROL_BUILD=$(CONTROL_BUILD) scripts/macro_clock_gate.sh || status=1; \
	scripts/macro_count.sh $(FLOW_BUILD)/6_final.v || status=1; \
	LAYOUT_DB=$(FLOW_BUILD)/6_final.odb LAYOUT_STAGE=final $(OPENROAD) -log $(FLOW_BUILD)/logs/check_floorplan_final.log \
	    scripts/check_floorplan.tcl || status=1; \
	$(OPENROAD) -log $(FLOW_BUILD)/logs/moved_address_driver.log tests/cases/moved_address_driver.tcl && \
	    ! LAYOUT_DB=$(FLOW_BUILD)/cases/moved_address_driver.odb LAYOUT_STAGE=final $(OPENROAD) \
	    -log $(FLOW_BUILD)/logs/check_floorplan_moved_driver.log scripts/check_floorplan.tcl > /dev/null && \
	    grep -q '^FAIL .* has its driver [0-9.]* um away' $(FLOW_BUILD)/logs/check_floorplan_moved_driver.log || status=1; \
	exit $$status

# The flow's own figures on the last ECO round, from its own extraction, to
# set beside the sign-off run's
$(FLOW_BUILD)/reports/6_final_flow.rpt: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.slow.spef \
                                        $(FLOW_BUILD)/6_final.fast.spef flow/final_report.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/6_final_report.log flow/final_report.tcl
	SDC_MODE=shift $(OPENROAD) -log $(FLOW_BUILD)/logs/6_final_report_shift.log flow/final_report.tcl
	grep -q '^final: end of report' $(FLOW_BUILD)/reports/6_final_flow_shift.rpt
	grep -q '^final: end of report' $@

# Levels and delay per level of the tree at ss, by branch
$(FLOW_BUILD)/reports/5_2_tree.rpt: $(FLOW_BUILD)/5_2_cts.odb scripts/clock_tree_report.tcl
	TREE_DB=$< $(OPENROAD) -log $(FLOW_BUILD)/logs/5_2_tree.log scripts/clock_tree_report.tcl > /dev/null
	grep '^tree:' $(FLOW_BUILD)/logs/5_2_tree.log > $@
	grep -q '^tree: end of report' $@

$(FLOW_BUILD)/reports/congestion.rpt: $(FLOW_BUILD)/4_place.odb flow/route_estimate.tcl $(STAGE_COMMON)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/5_route_estimate.log flow/route_estimate.tcl

$(FLOW_BUILD)/4_place.png: $(FLOW_BUILD)/4_place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD) $(FLOW_BUILD)/4_place.def $@

$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/6_final.def flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD) $(FLOW_BUILD)/6_final.def $@

# CI
# Synthesis through placement. Each stage stops on what it checks: the SDC
# of each mode for unmatched names and unconstrained endpoints, the grid for
# unconnected supplies. The floorplan check then holds the placed design to
# the plan, and must refuse a die grown past the outline goal, and
# sign-off's early run checks the constraints at every corner.
flow-ci: $(FLOW_BUILD)/4_place.odb
	SDC_MODE=shift $(OPENROAD) -log $(FLOW_BUILD)/logs/check_shift_sdc.log flow/check_mode.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/oversized_die.log tests/cases/oversized_die.tcl
	! LAYOUT_DB=$(FLOW_BUILD)/cases/oversized_die.odb $(OPENROAD) -log $(FLOW_BUILD)/logs/check_floorplan_oversized.log \
	    scripts/check_floorplan.tcl > /dev/null
	grep -q '^FAIL die .* the outline goal is at most' $(FLOW_BUILD)/logs/check_floorplan_oversized.log
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(FLOW_BUILD)/4_place.odb --out $(FLOW_BUILD)/early

flow-clean:
	rm -rf $(FLOW_BUILD)
