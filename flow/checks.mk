# Project sign-off scripts

# check the final stage's layout by default
CHECKS_ODB ?= $(BUILD)/final/$(DESIGN).odb
CHECKS_GDS ?= $(BUILD)/final/$(DESIGN).gds
CHECKS_NETLIST ?= $(BUILD)/final/$(DESIGN).v

# The utilisation target and the chain report belong to the stitched placement.
CHECKS_PLACED ?= $(BUILD)/scan/$(DESIGN).odb
CHECKS_CHAINS ?= $(BUILD)/scan/chains.rpt
CHECKS_DIR ?= $(BUILD)/checks

# stop a script after this many seconds and count it as failed
CHECKS_TIMEOUT ?= 3600

CHECK_NAMES := hold_area floorplan_placed floorplan_final offset_registers tm2_spacing clock_slew stagger select_latch shift_ir \
               reset_x scan_shift mbist
CHECK_TARGETS := $(addprefix check-,$(subst _,-,$(CHECK_NAMES)))
RUN_CHECKS := python3 scripts/run_checks.py --database $(CHECKS_ODB) --gds $(CHECKS_GDS) \
              --netlist $(CHECKS_NETLIST) --placed $(CHECKS_PLACED) --chains $(CHECKS_CHAINS) \
              --out $(CHECKS_DIR) --timeout $(CHECKS_TIMEOUT)

.PHONY: checks $(CHECK_TARGETS)

# run every script in turn with a log each and a summary table, and fail if one failed or could not run
checks:
	$(RUN_CHECKS)

# run one script, for example make check-hold-area
$(CHECK_TARGETS): check-%:
	$(RUN_CHECKS) $(subst -,_,$*)
