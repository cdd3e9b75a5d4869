# =============================================================================
# Makefile: Ankogel-WARP implementation flow
# =============================================================================

BUILD       ?= build/warp
NUM_THREADS ?= 8
RTL         ?= $(sort $(wildcard rtl/*.v))
SDC         ?= constraints/func.sdc
YOSYS       ?= yosys
OPENROAD    ?= openroad

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

export WARP_BUILD := $(BUILD)
export WARP_SDC   := $(SDC)

# save_image draws without a display
export QT_QPA_PLATFORM := offscreen

COMMON   := flow/settings.tcl flow/common.tcl
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(NUM_THREADS)

.PHONY: all synth floorplan macros scan pdn place check-floorplan clean \
        model formal xcheck function early ci

all: place

# =============================================================================
# Stage runner
# =============================================================================

# $(call stage,name,output,inputs,command) runs the command when the content
# hash of the inputs and the command differs from the stage's stamp, or the
# output is missing. File dates are not used, so a touched but unchanged file
# redoes nothing.
define stage
	@mkdir -p $(BUILD)
	@hash=$$( { echo '$(4)'; sha256sum $(3); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(2) ] && [ "$$(cat $(BUILD)/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(BUILD)/$(1).stamp; \
	    echo "$(1): running, log in $(BUILD)/$(1).log"; \
	    start=$$(date +%s); \
	    if ! $(4) > $(BUILD)/$(1).log 2>&1; then tail -n 20 $(BUILD)/$(1).log; exit 1; fi; \
	    echo "$$hash" > $(BUILD)/$(1).stamp; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# =============================================================================
# Stages
# =============================================================================

synth:
	$(call stage,1_synth,$(BUILD)/1_synth.v,flow/synth.tcl flow/settings.tcl $(RTL),WARP_RTL="$(RTL)" $(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call stage,2_1_floorplan,$(BUILD)/2_1_floorplan.odb,flow/floorplan.tcl $(COMMON) $(SDC) $(BUILD)/1_synth.v,$(OPENROAD_RUN) flow/floorplan.tcl)

macros: floorplan
	$(call stage,2_2_macros,$(BUILD)/2_2_macros.odb,flow/macros.tcl $(COMMON) $(SDC) $(BUILD)/2_1_floorplan.odb,$(OPENROAD_RUN) flow/macros.tcl)

scan: macros
	$(call stage,2_3_scan,$(BUILD)/2_3_scan.odb,flow/scan.tcl $(COMMON) $(SDC) $(BUILD)/2_2_macros.odb,$(OPENROAD_RUN) flow/scan.tcl)

pdn: scan
	$(call stage,2_4_pdn,$(BUILD)/2_4_pdn.odb,flow/pdn.tcl $(COMMON) $(SDC) $(BUILD)/2_3_scan.odb,$(OPENROAD_RUN) flow/pdn.tcl)

place: pdn
	$(call stage,3_place,$(BUILD)/3_place.odb,flow/place.tcl $(COMMON) $(SDC) $(BUILD)/2_4_pdn.odb,$(OPENROAD_RUN) flow/place.tcl)

# =============================================================================
# Checks
# =============================================================================

# Always run, and never from a stamp: the check must see the database as it is.
check-floorplan: place
	$(OPENROAD) -exit -no_init flow/check_floorplan.tcl

# =============================================================================
# Verification
# =============================================================================

SIGNOFF_CONFIG ?= signoff/warp.toml
SIGNOFF_OUT    ?= build/signoff

# Reference model, its unit checks and the interpolation check (R8)
model:
	python3 model/warp_model.py tests/cases/*
	python3 -m unittest model/test_model.py
	python3 model/check_interp.py

# Divider phase and reset release proof (R2)
formal:
	mkdir -p build/formal
	cd formal && sby -f -d $(CURDIR)/build/formal/clocks_prove clocks.sby prove
	cd formal && sby -f -d $(CURDIR)/build/formal/clocks_cover clocks.sby cover

# Four-state reset check in Icarus
xcheck:
	tests/xcheck/run.sh build/xcheck rtl

# Bench, coverage and mutants by the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.odb -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/early

# The landing checks, in the order of their cost
ci:
	@passed=0; failed=0; \
	for target in model formal xcheck function check-floorplan early; do \
	    echo "ci: $$target"; \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$target failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)
