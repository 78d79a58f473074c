# Juazeiro-PSD

include flow/settings.mk
include flow/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place groups scan ci-flow ci ci-steps ci-bench ci-units ci-early ci-check ci-proof FORCE

SCRIPTS := flow/scripts
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -no_init -no_splash -exit
QT_QPA_PLATFORM := offscreen
export

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
groups: $(BUILD)/groups/$(DESIGN).odb
scan: $(BUILD)/scan/$(DESIGN).odb

# flow through placement and scan stitching, with its checks
ci-flow: scan

# Each stage reruns only when the content of its inputs changes. The stamp holds a hash of the
# input files and the stage's settings, and is rewritten only when that hash differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# run a stage's tool with its log and run time
define run
	@echo "Running $(1)"
	@start=$$(date +%s); $(2) 2>&1 | tee $(@D)/$(1).log; status=$$?; \
	  echo "Stage $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(@D)/$(1).log; exit $$status
endef

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,design.json $(RTL_FILES) $(SCRIPTS)/synth.tcl $(SCRIPTS)/scan_flop_map.v,$(SYNTH_SETTINGS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(call run,synth,yosys -c $(SCRIPTS)/synth.tcl)

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$< $(SCRIPTS)/common.tcl $(SCRIPTS)/floorplan.tcl,$(FLOORPLAN_SETTINGS))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(call run,floorplan,$(OPENROAD) $(SCRIPTS)/floorplan.tcl)

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$< $(SCRIPTS)/common.tcl $(SCRIPTS)/pdn.tcl,$(PDN_SETTINGS))

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha
	$(call run,pdn,$(OPENROAD) $(SCRIPTS)/pdn.tcl)

$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC_FUNC) $(SCRIPTS)/common.tcl $(SCRIPTS)/place.tcl,$(PLACE_SETTINGS))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	$(call run,place,$(OPENROAD) $(SCRIPTS)/place.tcl)

$(BUILD)/groups/inputs.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$< $(SCRIPTS)/common.tcl $(SCRIPTS)/scan_groups.tcl,$(KIT_SETTINGS))

$(BUILD)/groups/$(DESIGN).odb: $(BUILD)/groups/inputs.sha
	$(call run,groups,$(OPENROAD) $(SCRIPTS)/scan_groups.tcl)

$(BUILD)/scan/inputs.sha: $(BUILD)/groups/$(DESIGN).odb FORCE
	$(call stamp,$< $(SCRIPTS)/common.tcl $(SCRIPTS)/scan_stitch.tcl,$(KIT_SETTINGS))

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha
	$(call run,scan,$(OPENROAD) $(SCRIPTS)/scan_stitch.tcl)

# clock tree and timing repair, global route, detailed route
.PHONY: cts groute route
cts: $(BUILD)/cts/$(DESIGN).odb
groute: $(BUILD)/groute/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/cts/inputs.sha: $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) $(SCRIPTS)/common.tcl $(SCRIPTS)/timing.tcl $(SCRIPTS)/clock_structure.tcl $(SCRIPTS)/cts.tcl $(SCRIPTS)/corner_timing.tcl,$(CTS_SETTINGS))

# the tree and two-corner repair, then hold of the event clocks at the fast corner alone,
# then a report at the slow corner alone
$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(call run,cts,$(OPENROAD) $(SCRIPTS)/cts.tcl)
	$(call run,cts_fast,CORNER=fast CORNER_REPAIR=hold CORNER_PARASITICS=placement \
	  CORNER_DB_IN=$(@D)/tree.odb CORNER_DB_OUT=$@ $(OPENROAD) $(SCRIPTS)/corner_timing.tcl)
	$(call run,cts_slow,CORNER=slow CORNER_REPAIR=none CORNER_PARASITICS=placement \
	  CORNER_DB_IN=$@ CORNER_DB_OUT=$@ $(OPENROAD) $(SCRIPTS)/corner_timing.tcl)

$(BUILD)/groute/inputs.sha: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) $(SCRIPTS)/common.tcl $(SCRIPTS)/timing.tcl $(SCRIPTS)/groute.tcl $(SCRIPTS)/corner_timing.tcl,$(GROUTE_SETTINGS))

$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/groute/inputs.sha
	$(call run,groute,$(OPENROAD) $(SCRIPTS)/groute.tcl)
	$(call run,groute_fast,CORNER=fast CORNER_REPAIR=none CORNER_PARASITICS=global_routing \
	  CORNER_DB_IN=$@ CORNER_DB_OUT=$@ $(OPENROAD) $(SCRIPTS)/corner_timing.tcl)
	$(call run,groute_slow,CORNER=slow CORNER_REPAIR=none CORNER_PARASITICS=global_routing \
	  CORNER_DB_IN=$@ CORNER_DB_OUT=$@ $(OPENROAD) $(SCRIPTS)/corner_timing.tcl)

$(BUILD)/route/inputs.sha: $(BUILD)/groute/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) $(SCRIPTS)/common.tcl $(SCRIPTS)/timing.tcl $(SCRIPTS)/route.tcl $(SCRIPTS)/corner_timing.tcl,$(ROUTE_SETTINGS))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	$(call run,route,$(OPENROAD) $(SCRIPTS)/route.tcl)
	$(call run,route_fast,CORNER=fast CORNER_REPAIR=none CORNER_PARASITICS=extracted \
	  CORNER_DB_IN=$@ CORNER_DB_OUT=$@ $(OPENROAD) $(SCRIPTS)/corner_timing.tcl)
	$(call run,route_slow,CORNER=slow CORNER_REPAIR=none CORNER_PARASITICS=extracted \
	  CORNER_DB_IN=$@ CORNER_DB_OUT=$@ $(OPENROAD) $(SCRIPTS)/corner_timing.tcl)

# timing ECO on the routed database: clock fixes, slew, load, setup and hold at both corners,
# the whole design routed again, then a final round on those wires that routes only the nets
# it touches; each corner's timing is then read in a fresh session
.PHONY: eco
eco: $(BUILD)/eco/$(DESIGN).odb

$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) $(SCRIPTS)/common.tcl $(SCRIPTS)/timing.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/event_hold.tcl $(SCRIPTS)/corner_timing.tcl,$(ECO_SETTINGS))

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	$(call run,eco,ECO_CORNERS="slow fast" ECO_REPAIR="design setup hold" ECO_CLOCKS=1 \
	  ECO_DB_IN=$(BUILD)/route/$(DESIGN).odb ECO_DB_OUT=$@ $(OPENROAD) $(SCRIPTS)/eco.tcl)
	$(call run,eco_report_slow,ECO_CORNERS=slow ECO_REPAIR=none ECO_CLOCKS=0 \
	  ECO_DB_IN=$@ ECO_DB_OUT=$@ $(OPENROAD) $(SCRIPTS)/eco.tcl)
	$(call run,eco_report_fast,ECO_CORNERS=fast ECO_REPAIR=none ECO_CLOCKS=0 \
	  ECO_DB_IN=$@ ECO_DB_OUT=$@ $(OPENROAD) $(SCRIPTS)/eco.tcl)

# final database, layout with seal ring and fill, and its picture
.PHONY: final signoff handoff
final: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).png

$(BUILD)/final/inputs.sha: $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,$< $(SCRIPTS)/common.tcl $(SCRIPTS)/final.tcl,$(FINAL_SETTINGS))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	$(call run,final,$(OPENROAD) $(SCRIPTS)/final.tcl)

$(BUILD)/final/stream.sha: $(BUILD)/final/$(DESIGN).odb FORCE
	$(call stamp,$< $(SCRIPTS)/stream.py $(SCRIPTS)/fill.py,$(STREAM_SETTINGS))

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/stream.sha
	$(call run,stream,$(PYTHON_EXE) $(SCRIPTS)/stream.py)
	$(call run,fill,$(PYTHON_EXE) $(SCRIPTS)/fill.py)

$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).gds $(SCRIPTS)/picture.py
	$(call run,picture,$(PYTHON_EXE) $(SCRIPTS)/picture.py)

# Sign-off and the project's own checks both run whatever the other gives, and the target
# fails after them if either failed (an open sign-off exits 0). The sign-off run stands on a
# line without $(MAKE), which make -n would run.
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); echo $$? > $(BUILD)/final/signoff.status
	$(MAKE) --no-print-directory checks; echo $$? > $(BUILD)/final/checks.status
	$(MAKE) --no-print-directory signoff-verdict

.PHONY: signoff-verdict
signoff-verdict:
	@verdict=$$(cat $(BUILD)/final/signoff.status); checks=$$(cat $(BUILD)/final/checks.status); \
	  echo "Sign-off exited with $$verdict, the project checks with $$checks"; \
	  test "$$verdict" = 0 -a "$$checks" = 0

# hand-off views and reports
# The hand-off builds nothing of the layout. It takes the final database, GDS and netlist that
# the last make signoff judged, refuses them unless sign-off read these files and passed or
# left only open items, and reads every view back before it writes the manifest.
SIGNOFF_REPORT := $(SIGNOFF_OUT)/report.json
HANDOFF_GATE := $(HANDOFF)/release.txt
HANDOFF_SDCS := $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc $(HANDOFF)/capture.sdc
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).lef $(HANDOFF_SDCS) $(HANDOFF_SPEFS) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_REPORTS := $(foreach run,$(HANDOFF_TIMING),$(HANDOFF)/reports/timing_$(run).rpt) \
                   $(HANDOFF)/reports/ir_func.rpt $(HANDOFF)/reports/ir_shift.rpt \
                   $(HANDOFF)/reports/scan_shift.log $(HANDOFF)/reports/mbist.log \
                   $(HANDOFF)/reports/signoff.json $(HANDOFF)/reports/checks.txt
HANDOFF_READBACK := $(HANDOFF)/logs/readback_layout.log \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/logs/readback_views_$(corner).log \
                      $(HANDOFF)/logs/readback_netlist_$(corner).log)

# mode and corner of a timing run such as func_slow_1p08V_125C
run_mode = $(firstword $(subst _, ,$(1)))
run_corner = $(patsubst $(call run_mode,$(1))_%,%,$(1))

# run a hand-off step into its log, showing its progress lines and its time
define handoff_step
	@echo "Handoff: $(1)"
	@start=$$(date +%s); $(2) 2>&1 | tee $(HANDOFF)/logs/$(1).log | \
	  { grep --line-buffered -E '^(Handoff|Readback|FLOW FAIL|HANDOFF FAIL|Error)' || true; }; status=$$?; \
	  echo "Handoff: $(1) took $$(( $$(date +%s) - start )) s"; exit $$status
endef

# copy a file of the sign-off run or the checks and compare the copy
define handoff_copy
	@test -s $(1) || { echo "HANDOFF FAIL: $(1) is missing or empty"; exit 1; }
	@cp $(1) $@ && cmp $(1) $@ && echo "Handoff: copied $(1)"
endef

handoff: $(HANDOFF)/manifest.txt
	@echo "Handoff: $(HANDOFF)"
	@cd $(HANDOFF) && find . -type f | sort | xargs ls -l
	@if grep -q "NOT A RELEASE" $(HANDOFF_GATE); then \
	  echo "******************************************************************************"; \
	  echo "* HANDOFF_IGNORE_VERDICT=1: these views are of a layout that is not signed off"; \
	  echo "******************************************************************************"; fi

$(HANDOFF_GATE): FORCE
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs $(HANDOFF)/reports
	python3 $(SCRIPTS)/handoff_gate.py --gds $(BUILD)/final/$(DESIGN).gds --database $(BUILD)/final/$(DESIGN).odb \
	  --report $(SIGNOFF_REPORT) --netlist $(SIGNOFF_OUT)/layout/final.v --simulated $(CHECKS_NETLIST) \
	  --checks $(CHECKS_DIR) --ignore-verdict $(HANDOFF_IGNORE_VERDICT) --out $@

# copy the layout, the netlist as sign-off exported it, the parasitics and the constraints
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_GATE)
	$(call handoff_copy,$(BUILD)/final/$(DESIGN).gds)

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_GATE)
	$(call handoff_copy,$(SIGNOFF_OUT)/layout/final.v)

$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_GATE)
	$(call handoff_copy,$(SIGNOFF_OUT)/parasitics/$*.spef)

$(HANDOFF)/%.sdc: $(HANDOFF_GATE)
	$(call handoff_copy,flow/sdc/$*.sdc)

# write the abstract and timing views
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_GATE)
	$(call handoff_step,lef,$(OPENROAD) $(SCRIPTS)/handoff_lef.tcl)

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/func.sdc
	$(call handoff_step,liberty_$*,CORNER=$* HANDOFF_SPEF=$< $(OPENROAD) $(SCRIPTS)/handoff_liberty.tcl)

# report timing and IR, and copy the shift and BIST simulations and sign-off's report
$(HANDOFF)/reports/timing_%.rpt: $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
	$(call handoff_step,timing_$*,MODE=$(call run_mode,$*) CORNER=$(call run_corner,$*) \
	  HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(call run_corner,$*).spef $(OPENROAD) $(SCRIPTS)/handoff_timing.tcl)

$(HANDOFF)/reports/ir_func.rpt $(HANDOFF)/reports/ir_shift.rpt &: $(HANDOFF_GATE)
	$(call handoff_step,ir,python3 $(SCRIPTS)/handoff_ir.py --signoff $(SIGNOFF_OUT) --checks $(CHECKS_DIR) \
	  --out $(HANDOFF)/reports)

$(HANDOFF)/reports/%.log: $(HANDOFF_GATE)
	$(call handoff_copy,$(CHECKS_DIR)/$*.log)

$(HANDOFF)/reports/signoff.json: $(HANDOFF_GATE)
	$(call handoff_copy,$(SIGNOFF_REPORT))

$(HANDOFF)/reports/checks.txt: $(HANDOFF_GATE)
	$(call handoff_copy,$(CHECKS_DIR)/summary.txt)

# read every view back: the layout in KLayout, the abstract with each timing view, and the
# netlist timed with each corner's parasitics
$(HANDOFF)/logs/readback_layout.log: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef
	$(call handoff_step,readback_layout,$(PYTHON_EXE) $(SCRIPTS)/handoff_layout.py)

$(HANDOFF)/logs/readback_views_%.log: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_%.lib
	$(call handoff_step,readback_views_$*,READBACK=views CORNER=$* $(OPENROAD) $(SCRIPTS)/handoff_readback.tcl)

$(HANDOFF)/logs/readback_netlist_%.log: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/func.sdc
	$(call handoff_step,readback_netlist_$*,READBACK=netlist CORNER=$* $(OPENROAD) $(SCRIPTS)/handoff_readback.tcl)

# list every file with its size and checksum, and read the list back
$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) $(HANDOFF_READBACK)
	python3 $(SCRIPTS)/handoff_manifest.py $(HANDOFF)

# continuous integration
SIGNOFF_CONFIG := signoff/juazeiro.toml
CI_STEPS := ci-proof ci-bench ci-units ci-flow ci-early ci-check

ci-steps:
	@echo $(CI_STEPS)

ci: $(CI_STEPS)

# bench on the RTL, with its coverage and mutants
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/bench

# the coincidence unit's bench, the clock block's shift select at each corner's stagger, and the
# chip bench's lane-sensitive runs at four lanes
ci-units:
	bash scripts/coincidence_unit.sh build/ci/coincidence
	bash scripts/clock_select_unit.sh build/ci/clock_select
	bash scripts/bench_lanes.sh 4 build/ci/lanes4 sample_count scan_rst_n bist_core_reset test_mode_exit

# constraints and taps of every mode on the stitched placement
ci-early: $(BUILD)/scan/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/scan/$(DESIGN).odb --out build/ci/early

# floorplan and scan targets on the stitched placement
ci-check: $(BUILD)/scan/$(DESIGN).odb
	$(OPENROAD) scripts/check_floorplan_scan.tcl

# the cell functions behind the shift constraints
ci-proof:
	tclsh scripts/prove_scan_cells.tcl
