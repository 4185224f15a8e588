# ULCL build

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/ulcl
NUM_CORES ?= 4
OPENROAD  ?= openroad
PYTHON_EXE ?= python3

WORK_HOME := $(abspath $(BUILD))
RESULTS   := $(WORK_HOME)/results/asap7/ulcl/base
PLACED    := $(RESULTS)/3_3_place_gp.odb
REPAIRED  := $(RESULTS)/3_6_place_repair_timing.odb
FLOORPLAN := $(RESULTS)/2_1_floorplan.odb
CTS       := $(RESULTS)/4_cts.odb
GRT       := $(RESULTS)/5_1_grt.odb
# The final database is the fix round's on the ECO's database (make fix).
# VARIANT=eco takes the ECO's database before the fix round, VARIANT=base the
# flow's own routed database.
VARIANT   ?= fix
FINAL     := $(WORK_HOME)/results/asap7/ulcl/$(VARIANT)/6_final.odb
GDS       := $(WORK_HOME)/results/asap7/ulcl/$(VARIANT)/6_final.gds

# The core clock tree: htree (release 1.3's, flow/clock_tree.tcl) or latency
# (flow/clock_tree_latency.tcl). The flow's configuration reads the same variable.
CLOCK_TREE ?= latency
export CLOCK_TREE

# The platform sets its own list, so the scan-less DFFHQx4 is barred here on make's command line.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	$(ORFS_ARGS)

.PHONY: clock-wires tree-trial views check-views check-views-cases pin-table eco fix final-db idle-power check-idle-power-cases picture-final clock-report check-clock-cases scan-shift-final ci bench synth floorplan place cts grt final signoff signoff-run design-figures check-design-figures-cases early check-floorplan check-floorplan-cases check-place-cases scan-shift check-scan-cases fourstate check-fourstate-cases place-timing place-report picture validate clean

# Run every step, so that one failure does not hide the others
# The bench and the four-state runs go beside the flow, and the checks of the
# placed database beside each other. Each output is printed whole when its step ends.
CI_JOBS ?= 6
ci:
	$(MAKE) -k -j $(CI_JOBS) --output-sync=target bench fourstate check-fourstate-cases check-floorplan check-floorplan-cases check-place-cases scan-shift check-scan-cases check-design-figures-cases early

# Every stage from synthesis to GDS, the whole sign-off in both modes, and the
# project's own checks on the final database. Every step runs, so that one failure
# does not hide the others, and the target fails if any of them failed.
signoff:
	$(MAKE) -k CLOCK_ODB=$(FINAL) CLOCK_SPEF=$(FINAL_SPEF) final-db signoff-run views check-views scan-shift-final design-figures clock-report idle-power fourstate picture-final

# The bench with its mutants, in a folder of its own
bench:
	signoff run signoff/ulcl.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(WORK_HOME)/signoff_bench

validate:
	signoff validate signoff/ulcl.toml

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) $(PLACED)

early: $(PLACED)
	signoff run signoff/ulcl.toml --early $(PLACED) -j $(NUM_CORES) --out $(WORK_HOME)/signoff_early

CHECK_FLOORPLAN = FLOORPLAN_ODB=$(FLOORPLAN) PLACED_ODB=$(PLACED) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

check-floorplan: $(PLACED)
	FLOW_CONFIG=flow/config.mk $(CHECK_FLOORPLAN)

# The check must reject this settings file
check-floorplan-cases: $(PLACED)
	scripts/expect_failure.sh "ULCL floorplan check: FAIL" \
		env FLOW_CONFIG=tests/cases/floorplan_bad_settings.mk $(CHECK_FLOORPLAN)

# The place check must reject a constraint that matches nothing
check-place-cases: $(PLACED)
	scripts/expect_failure.sh "ULCL place check: constraint:" \
		$(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/place_check_case.tcl ULCL_SDC=$(CURDIR)/tests/cases/unmatched_port.sdc run

scan-shift: $(PLACED)
	SCAN_SHIFT_OUT=$(WORK_HOME)/scan_shift scripts/scan_shift.sh $(PLACED)

# The shift simulation must reject a cut chain
check-scan-cases: $(PLACED)
	SCAN_SHIFT_OUT=$(WORK_HOME)/scan_shift_case scripts/expect_failure.sh "scan_shift: FAIL in chains 5" \
		scripts/scan_shift.sh $(PLACED) tests/cases/scan_cut_chain.tcl

fourstate:
	FOURSTATE_OUT=$(WORK_HOME)/fourstate scripts/fourstate.sh

# The four-state check must reject a control flop without reset
check-fourstate-cases:
	FOURSTATE_OUT=$(WORK_HOME)/fourstate_case scripts/expect_failure.sh "fourstate: FAIL" \
		scripts/fourstate.sh $(CURDIR)/tests/cases/fourstate_unreset_bvalid.patch

# Placement with timing repair, the figure of merit before the clock tree
place-timing: $(REPAIRED)

$(REPAIRED):
	$(ORFS) place_repair_timing

place-report: $(REPAIRED)
	ULCL_REPORT_FILE=$(WORK_HOME)/place_report.txt $(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report run

picture: $(REPAIRED)
	ULCL_PICTURE_ODB=$(REPAIRED) ULCL_PICTURE_DUMP=$(WORK_HOME)/layout_dump.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(WORK_HOME)/layout_dump.txt $(WORK_HOME)/ulcl_placed.png

# The flow runs its own steps one at a time, also under make -j
$(PLACED):
	$(ORFS) -j 1 $(PLACED)

# Pictures of the routed design and of the last global route's congestion
picture-final: final-db
	ULCL_PICTURE_ODB=$(FINAL) ULCL_PICTURE_DUMP=$(WORK_HOME)/layout_dump_final.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(WORK_HOME)/layout_dump_final.txt $(WORK_HOME)/ulcl_routed.png
	report=$(WORK_HOME)/reports/asap7/ulcl/base/congestion.rpt; \
	if [ ! -s $$report ]; then \
		report=$$(ls -v $(WORK_HOME)/reports/asap7/ulcl/base/congestion-*.rpt | tail -1); \
		echo "congestion picture: no overflow after the last pass, drawn from $$report"; \
	fi; \
	$(PYTHON_EXE) scripts/congestion_picture.py $(WORK_HOME)/layout_dump_final.txt $$report $(WORK_HOME)/ulcl_congestion.png

cts:
	$(ORFS) cts

# Clock tree trial on the placed database, judged at global route
# (scripts/tree_trial.sh); TREE_TCL names the tree script to try
TREE_TCL ?= $(CURDIR)/flow/clock_tree.tcl
tree-trial:
	$(ORFS) -j 1 $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc
	TRIAL_THREADS=$(NUM_CORES) scripts/tree_trial.sh $(RESULTS) $(WORK_HOME)/tree_trial $(TREE_TCL)

grt:
	$(ORFS) grt

# Routed database, fill, final report and GDS
final:
	$(ORFS) finish

# ECO on the routed database (flow/eco.tcl, scripts/eco.sh): hold repair at
# the fast corner in each mode, setup and slew repair at the slow corner,
# detailed routing of the changed nets, then the flow's final report and GDS
# steps, in a variant of its own. A step is redone when its inputs' content
# changed.
# With the latency tree, a first step (clock) pads the clock gates whose
# sinks the routed extraction puts early, before the repair steps.
ECO_VARIANT := eco
ECO_RESULTS := $(WORK_HOME)/results/asap7/ulcl/$(ECO_VARIANT)
ECO_STEPS_MAIN := $(if $(filter latency,$(CLOCK_TREE)),clock )hold_func hold_shift setup route

eco: final
	ORFS_RUN='$(ORFS) FLOW_VARIANT=$(ECO_VARIANT)' ECO_BASE=$(RESULTS) ECO_DIR=$(ECO_RESULTS) ECO_STEPS='$(ECO_STEPS_MAIN)' scripts/eco.sh

# The fix round on the ECO's final database and its final report's
# extraction, in which every net has its wires (flow/eco.tcl, steps fix and
# fix_route): clock leaves over 55 ps of slew at SS are split, then slew and
# setup are repaired at SS (setup by sizing alone), hold at FF in both modes
# away from the nets on paths with little setup slack at SS, the changed nets
# routed, and the flow's final report and GDS steps run in the variant fix.
# Run release-1.6d had sizing alone and the hold steps without that guard
# (commit e76dd9c) and missed setup by 51.5 ps on a hold buffer.
FIX_VARIANT := fix
FIX_RESULTS := $(WORK_HOME)/results/asap7/ulcl/$(FIX_VARIANT)

fix: eco
	ORFS_RUN='$(ORFS) FLOW_VARIANT=$(FIX_VARIANT)' ECO_BASE=$(ECO_RESULTS) ECO_DIR=$(FIX_RESULTS) ECO_STEPS='fix hold_func hold_shift fix_route' ECO_BASE_SDC=6_1_fill.sdc scripts/eco.sh

# The clock nets' wires of the final database against the routed base: the
# ECO and fix routes hold them (flow/clock_wires.tcl); fails if a wide net differs
clock-wires: final-db
	CLOCK_WIRES_BEFORE=$(RESULTS)/6_final.odb CLOCK_WIRES_AFTER=$(FINAL) CLOCK_WIRES_OUT=$(WORK_HOME)/clock_wires.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/clock_wires_compare.tcl

# The final database of the chosen variant
final-db: $(if $(filter fix,$(VARIANT)),fix,$(if $(filter eco,$(VARIANT)),eco,final))

signoff-run: final-db
	signoff run signoff/ulcl.toml -D work=$(BUILD) -D variant=$(VARIANT) -j $(NUM_CORES) --record --out $(WORK_HOME)/signoff

scan-shift-final: final-db
	SCAN_SHIFT_OUT=$(WORK_HOME)/scan_shift_final scripts/scan_shift.sh $(FINAL)

CLOCK_ODB   ?= $(CTS)
CLOCK_JUDGE ?= 1
# Extracted parasitics for a routed database; empty estimates them from placement
CLOCK_SPEF  ?=

# Clock tree figures at SS, TT and FF, judged at SS. CLOCK_JUDGE=0 reports a missed
# target without failing, and a run that cannot finish fails either way.
clock-report:
	CLOCK_OUT=$(WORK_HOME)/clock_report CLOCK_JUDGE=$(CLOCK_JUDGE) CLOCK_SPEF=$(CLOCK_SPEF) scripts/clock_report.sh $(CLOCK_ODB)

# The clock report must reject an SRAM whose clock arrives late
check-clock-cases:
	CLOCK_OUT=$(WORK_HOME)/clock_report_case CLOCK_CORNERS=SS CLOCK_CASE=tests/cases/clock_late_sram.tcl \
		scripts/expect_failure.sh "FAIL    core_clk.sram_skew" scripts/clock_report.sh $(CLOCK_ODB)

FINAL_SPEF := $(WORK_HOME)/results/asap7/ulcl/$(VARIANT)/6_final.spef

# Idle power against the workload, from simulations of the final netlist
idle-power: final-db
	IDLE_POWER_OUT=$(WORK_HOME)/idle_power scripts/idle_power.sh $(FINAL) --spef $(FINAL_SPEF)

# The idle power check must reject root clock gates forced open
check-idle-power-cases: final-db
	IDLE_POWER_OUT=$(WORK_HOME)/idle_power_case scripts/expect_failure.sh "idle_power: FAIL, ratio" \
		scripts/idle_power.sh $(FINAL) --spef $(FINAL_SPEF) --case tests/cases/idle_gates_forced_open.tcl

FIGURES = $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/design_figures.tcl

design-figures: final-db
	FIGURES_ODB=$(FINAL) FIGURES_REPORT=$(WORK_HOME)/design_figures.txt $(FIGURES)

# The figures check must reject an SLVT-heavy design and too many hold buffers
check-design-figures-cases: $(PLACED)
	scripts/expect_failure.sh "design_figures: FAIL slvt_share" \
		env FIGURES_ODB=$(PLACED) FIGURES_REPORT=$(WORK_HOME)/design_figures_slvt_case.txt FIGURES_CASE=tests/cases/figures_slvt_swap.tcl $(FIGURES)
	scripts/expect_failure.sh "design_figures: FAIL hold_buffer_share" \
		env FIGURES_ODB=$(PLACED) FIGURES_REPORT=$(WORK_HOME)/design_figures_hold_case.txt FIGURES_CASE=tests/cases/figures_hold_rename.tcl $(FIGURES)

VIEWS_DIR ?= $(WORK_HOME)/views

# Hand-off views of the final database: GDS, abstract, timing models at SS,
# TT and FF, netlists, extraction and the constraints of both modes
views: final-db
	VIEWS_OUT=$(VIEWS_DIR) scripts/views.sh $(FINAL) --spef $(FINAL_SPEF) --gds $(GDS)

# Read every view back
check-views:
	VIEWS_CHECK_OUT=$(WORK_HOME)/views_check scripts/views_check.sh $(VIEWS_DIR) $(FINAL)

# Each read-back must reject a bad copy of its view, made at run time by tests/cases/views_*.awk
VIEWS_CASE = VIEWS_CHECK_CORNERS=SS scripts/expect_failure.sh

check-views-cases:
	VIEWS_CHECK_OUT=$(WORK_HOME)/views_case_files $(VIEWS_CASE) "views_check: files: ulcl.lef differs from the manifest" \
		scripts/views_check.sh $(VIEWS_DIR) $(FINAL) --only files --case tests/cases/views_files_truncated.awk
	VIEWS_CHECK_OUT=$(WORK_HOME)/views_case_lef $(VIEWS_CASE) "views_check: lef: pin hdr_in_valid on the east side, database west" \
		scripts/views_check.sh $(VIEWS_DIR) $(FINAL) --only lef --case tests/cases/views_lef_pin_moved.awk
	VIEWS_CHECK_OUT=$(WORK_HOME)/views_case_liberty $(VIEWS_CASE) "views_check: liberty SS: hdr_in_valid has no setup arc from core_clk" \
		scripts/views_check.sh $(VIEWS_DIR) $(FINAL) --only liberty --case tests/cases/views_liberty_arcs_stripped.awk
	VIEWS_CHECK_OUT=$(WORK_HOME)/views_case_netlist $(VIEWS_CASE) "module NOSUCHCELL_ASAP7_75t_R not found" \
		scripts/views_check.sh $(VIEWS_DIR) $(FINAL) --only netlist --case tests/cases/views_netlist_unknown_cell.awk
	VIEWS_CHECK_OUT=$(WORK_HOME)/views_case_sdc $(VIEWS_CASE) "NOSUCHPIN' not found" \
		scripts/views_check.sh $(VIEWS_DIR) $(FINAL) --only sdc --case tests/cases/views_sdc_unknown_pin.awk
	VIEWS_CHECK_OUT=$(WORK_HOME)/views_case_spef $(VIEWS_CASE) "views_check: spef SS: 1 unannotated drivers" \
		scripts/views_check.sh $(VIEWS_DIR) $(FINAL) --only spef --case tests/cases/views_spef_net_dropped.awk

# Table of the block pins, edge by edge
pin-table: final-db
	PIN_TABLE_ODB=$(FINAL) PIN_TABLE_OUT=$(WORK_HOME)/pin_table.txt \
		$(OPENROAD) -no_init -no_splash -exit -threads 4 scripts/pin_table.tcl

clean:
	rm -rf $(WORK_HOME)
