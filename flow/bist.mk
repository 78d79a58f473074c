# Release 1.1.1: functional ECO on release 1.1's final database
#
# From release 1.2 the RTL holds these gates and the Makefile no longer includes this file.
# It runs at commit 8e8328d (tag release-1.1.1), with eco/bist_enables.patch,
# flow/scripts/eco_bist.tcl and signoff/juazeiro_bist.toml of that commit.
#
# The frozen RTL leaves the SRAMs' BIST write and read enables free in the test modes. The
# change stands as a patch (eco/bist_enables.patch) that make applies to a copy of rtl/, and as
# a script (flow/scripts/eco_bist.tcl) on the final database of the main flow, which stays as
# it is. The ECO has its own sign-off configuration (signoff/juazeiro_bist.toml) with the same
# limits and a [frozen] table, its own checks folder and its own hand-off:
#   make bist-signoff    the ECO's layout, sign-off and the project's checks
#   make bist-handoff    its hand-off views, as make handoff does for the main flow

BIST_BUILD := $(BUILD)_bist
BIST_PATCH := eco/bist_enables.patch
BIST_RTL_FILES := $(patsubst rtl/%,$(BIST_BUILD)/rtl/%,$(RTL_FILES))
# the gate of each enable: Y = B_N & ~A, the cell that synthesis gives the BIST_EN gate
ECO_BIST_GATE := sg13g2_nor2b_2
ECO_BIST_SETTINGS := $(ROUTE_SETTINGS) ECO_BIST_GATE
BIST_SIGNOFF_CONFIG := signoff/juazeiro_bist.toml
BIST_SIGNOFF_OUT := build/signoff/$(DESIGN)_bist

.PHONY: bist-rtl bist-synth bist-eco bist-final bist-signoff bist-handoff

bist-rtl: $(BIST_BUILD)/design.json
bist-synth: $(BIST_BUILD)/synth/$(DESIGN).v
bist-eco: $(BIST_BUILD)/eco/$(DESIGN).odb
bist-final: $(BIST_BUILD)/final/$(DESIGN).gds $(BIST_BUILD)/final/$(DESIGN).png bist-synth

# the patched copy of the RTL and its design file
$(BIST_BUILD)/rtl.sha: FORCE
	$(call stamp,design.json $(RTL_FILES) $(BIST_PATCH),)

$(BIST_BUILD)/design.json: $(BIST_BUILD)/rtl.sha
	rm -rf $(BIST_BUILD)/rtl && mkdir -p $(BIST_BUILD) && cp -r rtl $(BIST_BUILD)/rtl
	patch -p1 -d $(BIST_BUILD) --no-backup-if-mismatch < $(BIST_PATCH)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [f.replace("rtl/", sys.argv[1] + "/rtl/", 1) for f in d["files"]]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(BIST_BUILD)

# the patched RTL synthesised as the main flow does, for sign-off's equivalence check
$(BIST_BUILD)/synth/inputs.sha: $(BIST_BUILD)/design.json FORCE
	$(call stamp,$< $(BIST_RTL_FILES) $(SCRIPTS)/synth.tcl $(SCRIPTS)/scan_flop_map.v,$(SYNTH_SETTINGS))

$(BIST_BUILD)/synth/$(DESIGN).v: $(BIST_BUILD)/synth/inputs.sha
	$(call run,synth,BUILD=$(BIST_BUILD) RTL_FILES="$(BIST_RTL_FILES)" yosys -c $(SCRIPTS)/synth.tcl)

# the gates and their routing on the main flow's final database
$(BIST_BUILD)/eco/inputs.sha: $(BUILD)/final/$(DESIGN).odb FORCE
	$(call stamp,$< $(SCRIPTS)/common.tcl $(SCRIPTS)/eco_bist.tcl,$(ECO_BIST_SETTINGS))

$(BIST_BUILD)/eco/$(DESIGN).odb: $(BIST_BUILD)/eco/inputs.sha
	$(call run,eco_bist,BUILD=$(BIST_BUILD) ECO_BIST_START=$(BUILD)/final/$(DESIGN).odb \
	  $(OPENROAD) $(SCRIPTS)/eco_bist.tcl)

# final database, layout and picture, by the main flow's scripts
$(BIST_BUILD)/final/inputs.sha: $(BIST_BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,$< $(SCRIPTS)/common.tcl $(SCRIPTS)/final.tcl,$(FINAL_SETTINGS))

$(BIST_BUILD)/final/$(DESIGN).odb: $(BIST_BUILD)/final/inputs.sha
	$(call run,final,BUILD=$(BIST_BUILD) $(OPENROAD) $(SCRIPTS)/final.tcl)

$(BIST_BUILD)/final/stream.sha: $(BIST_BUILD)/final/$(DESIGN).odb FORCE
	$(call stamp,$< $(SCRIPTS)/stream.py $(SCRIPTS)/fill.py,$(STREAM_SETTINGS))

$(BIST_BUILD)/final/$(DESIGN).gds: $(BIST_BUILD)/final/stream.sha
	$(call run,stream,BUILD=$(BIST_BUILD) $(PYTHON_EXE) $(SCRIPTS)/stream.py)
	$(call run,fill,BUILD=$(BIST_BUILD) $(PYTHON_EXE) $(SCRIPTS)/fill.py)

$(BIST_BUILD)/final/$(DESIGN).png: $(BIST_BUILD)/final/$(DESIGN).gds $(SCRIPTS)/picture.py
	$(call run,picture,BUILD=$(BIST_BUILD) $(PYTHON_EXE) $(SCRIPTS)/picture.py)

# Sign-off and the project's checks of the ECO run side by side, as two targets of one make -j 2;
# the checks read the ECO's layout and netlist, and the main flow's stitched placement and
# chains, which the ECO keeps. Neither of their lines names $(MAKE), which make -n would run.
BIST_CHECKS := CHECKS_ODB=$(BIST_BUILD)/final/$(DESIGN).odb CHECKS_GDS=$(BIST_BUILD)/final/$(DESIGN).gds \
               CHECKS_NETLIST=$(BIST_BUILD)/final/$(DESIGN).v CHECKS_DIR=$(BIST_BUILD)/checks
.PHONY: bist-signoff-run bist-checks
bist-signoff: bist-final
	$(MAKE) --no-print-directory -j 2 bist-signoff-run bist-checks $(BIST_CHECKS)
	@verdict=$$(cat $(BIST_BUILD)/final/signoff.status); checks=$$(cat $(BIST_BUILD)/final/checks.status); \
	  echo "ECO sign-off run exited with $$verdict, project checks with $$checks"; \
	  test $$verdict -eq 0 -a $$checks -eq 0

bist-signoff-run:
	signoff run $(BIST_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BIST_SIGNOFF_OUT) \
	  > $(BIST_BUILD)/final/signoff.log 2>&1; echo $$? > $(BIST_BUILD)/final/signoff.status; \
	  tail -n 40 $(BIST_BUILD)/final/signoff.log

bist-checks:
	$(RUN_CHECKS); echo $$? > $(BIST_BUILD)/final/checks.status

bist-handoff:
	$(MAKE) --no-print-directory handoff BUILD=$(BIST_BUILD) SIGNOFF_OUT=$(BIST_SIGNOFF_OUT) \
	  CHECKS_NETLIST=$(BIST_BUILD)/final/$(DESIGN).v CHECKS_DIR=$(BIST_BUILD)/checks

# CI: the patch applies to the frozen RTL, and the locked bench passes on the patched copy
.PHONY: ci-bist
ci-bist: $(BIST_BUILD)/design.json
	signoff run $(BIST_SIGNOFF_CONFIG) --only lock,design,bench --out build/ci/bist
