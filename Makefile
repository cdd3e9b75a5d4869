# =============================================================================
# Makefile: Ankogel-WARP implementation flow
# =============================================================================

BUILD       ?= build/warp
NUM_THREADS ?= 12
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

COMMON   := flow/settings.tcl flow/common.tcl flow/rc.tcl
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(NUM_THREADS)

.PHONY: all synth floorplan macros scan pdn place chains cts shift-tree repair-slow \
        repair-fast repair-shift grt grt-fast clock-ports route fill final reports scan-sim \
        check-floorplan clean model formal xcheck function early \
        clock-report clock-breakdown clock-slew signoff ci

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
# Stages after placement
# =============================================================================

SHIFT_SDC := constraints/shift.sdc

chains: place
	$(call stage,4_1_chains,$(BUILD)/4_1_chains.odb,flow/chains.tcl $(COMMON) $(SDC) $(BUILD)/3_place.odb,$(OPENROAD_RUN) flow/chains.tcl)

cts: chains
	$(call stage,4_2_cts,$(BUILD)/4_2_cts.odb,flow/cts.tcl $(COMMON) $(SDC) $(BUILD)/4_1_chains.odb,$(OPENROAD_RUN) flow/cts.tcl)

# Timing repair after the tree, one corner or mode a session
REPAIR := flow/repair.tcl $(COMMON)

# clk_scan delays on the domain muxes, so that the trees line up in shift mode
shift-tree: cts
	$(call stage,4_2_2_shift_tree,$(BUILD)/4_2_2_shift_tree.odb,flow/shift_tree.tcl $(COMMON) $(SHIFT_SDC) $(BUILD)/4_2_cts.odb,$(OPENROAD_RUN) flow/shift_tree.tcl)

repair-slow: shift-tree
	$(call stage,4_3_repair_slow,$(BUILD)/4_3_repair_slow.odb,$(REPAIR) $(SDC) $(BUILD)/4_2_2_shift_tree.odb,WARP_STAGE=4_3_repair_slow WARP_INPUT=4_2_2_shift_tree WARP_CORNER=slow WARP_CHECKS="setup hold" $(OPENROAD_RUN) flow/repair.tcl)

repair-fast: repair-slow
	$(call stage,4_4_repair_fast,$(BUILD)/4_4_repair_fast.odb,$(REPAIR) $(SDC) $(BUILD)/4_3_repair_slow.odb,WARP_STAGE=4_4_repair_fast WARP_INPUT=4_3_repair_slow WARP_CORNER=fast WARP_CHECKS=hold $(OPENROAD_RUN) flow/repair.tcl)

repair-shift: repair-fast
	$(call stage,4_5_repair_shift,$(BUILD)/4_5_repair_shift.odb,$(REPAIR) $(SHIFT_SDC) flow/shift_repair.sdc $(BUILD)/4_4_repair_fast.odb,WARP_STAGE=4_5_repair_shift WARP_INPUT=4_4_repair_fast WARP_CORNER=fast WARP_CHECKS=hold WARP_SDC=flow/shift_repair.sdc $(OPENROAD_RUN) flow/repair.tcl)

grt: repair-shift
	$(call stage,5_1_grt,$(BUILD)/5_1_grt.odb,flow/grt.tcl flow/global_route.tcl flow/rebuffer.tcl $(COMMON) $(SDC) $(BUILD)/4_5_repair_shift.odb,$(OPENROAD_RUN) flow/grt.tcl)

# Hold at the fast corner with global-route parasitics, one corner a session
grt-fast: grt
	$(call stage,5_1_2_grt_fast,$(BUILD)/5_1_2_grt_fast.odb,flow/grt_fast.tcl flow/global_route.tcl $(COMMON) $(SDC) $(BUILD)/5_1_grt.odb,$(OPENROAD_RUN) flow/grt_fast.tcl)

# One strong buffer at each clock pin, on the global-routed database
clock-ports: grt-fast
	$(call stage,5_1_3_clock_ports,$(BUILD)/5_1_3_clock_ports.odb,flow/clock_ports.tcl flow/global_route.tcl $(COMMON) $(SDC) $(BUILD)/5_1_2_grt_fast.odb,$(OPENROAD_RUN) flow/clock_ports.tcl)

route: clock-ports
	$(call stage,5_2_route,$(BUILD)/5_2_route.odb,flow/route.tcl flow/reroute.tcl flow/extract.tcl $(COMMON) $(SDC) $(BUILD)/5_1_3_clock_ports.odb,WARP_OPENROAD=$(OPENROAD) $(OPENROAD_RUN) flow/route.tcl)

fill: route
	$(call stage,5_3_fill,$(BUILD)/5_3_fill.odb,flow/fill.tcl $(COMMON) $(SDC) $(BUILD)/5_2_route.odb,$(OPENROAD_RUN) flow/fill.tcl)

# Database, DEF, netlist and picture, then the GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
PYTHON_EXE   ?= python3
EMPTY_CELLS  := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

final: fill
	$(call stage,6_final,$(BUILD)/6_final.odb,flow/final.tcl $(COMMON) $(SDC) $(BUILD)/5_3_fill.odb,$(OPENROAD_RUN) flow/final.tcl)
	$(call stage,6_final_gds,$(BUILD)/6_final.gds,flow/stream_gds.py $(BUILD)/6_final.def,$(PYTHON_EXE) flow/stream_gds.py --def $(BUILD)/6_final.def --top warp --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) --allow-empty "$(EMPTY_CELLS)" --out $(BUILD)/6_final.gds)

# Extracted timing at each corner and mode. Always run.
reports: final
	@for mode in func shift; do for corner in slow fast; do \
	    sdc=constraints/$$mode.sdc; \
	    echo "reports: $$mode $$corner"; \
	    WARP_SDC=$$sdc WARP_MODE=$$mode WARP_CORNER=$$corner $(OPENROAD_RUN) flow/report.tcl \
	        > $(BUILD)/reports/6_final_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(BUILD)/reports/6_final_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@mkdir -p $(BUILD)/parasitics_flow
	@ln -sfn ../reports/6_final_slow.spef $(BUILD)/parasitics_flow/slow_1p08V_125C.spef
	@ln -sfn ../reports/6_final_fast.spef $(BUILD)/parasitics_flow/fast_1p32V_m40C.spef

# =============================================================================
# Checks
# =============================================================================

# Always run, and never from a stamp: the check must see the database as it is.
check-floorplan: place
	$(OPENROAD) -exit -no_init flow/check_floorplan.tcl

# Shift of an alternating pattern through every chain of a netlist
SCAN_NETLIST ?= $(BUILD)/6_final.v
scan-sim:
	tests/scan/run.sh $(SCAN_NETLIST) $(BUILD)/4_1_chains.txt $(BUILD)/scan

# =============================================================================
# Verification
# =============================================================================

SIGNOFF_CONFIG ?= signoff/warp.toml
SIGNOFF_OUT    ?= build/signoff
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS  ?=

# Reference model, its unit checks and the interpolation check (R8)
model:
	python3 model/warp_model.py tests/cases/*
	python3 -m unittest model/test_model.py
	python3 model/check_interp.py

# Divider phase and reset release proof (R2), and the proof that sign-off's
# surviving mutant 97 is equivalent, with a copy that must fail
formal:
	mkdir -p build/formal
	cd formal && sby -f -d $(CURDIR)/build/formal/clocks_prove clocks.sby prove
	cd formal && sby -f -d $(CURDIR)/build/formal/clocks_cover clocks.sby cover
	python3 formal/fetch_mutant.py build/formal/fetch_97 200 \
	    "calc_done   <= 1'b0;" "calc_done   <= 1'b0; calc_origin <= 1'b1;" calc_origin
	python3 formal/fetch_mutant.py build/formal/fetch_bad 203 \
	    "calc_origin <= calc_load;" "calc_origin <= 1'b1;" calc_origin \
	    | tee build/formal/fetch_bad.txt || true
	grep -q "NOT PROVEN (sby status 2" build/formal/fetch_bad.txt

# Four-state reset check in Icarus
xcheck:
	tests/xcheck/run.sh build/xcheck rtl

# Bench, coverage and mutants by the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.odb -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/early

# Crossing slack, insertion and skew per clock, one corner per session
CLOCK_DB   ?= $(BUILD)/3_place.odb
CLOCK_SPEF ?=
clock-report:
	mkdir -p $(BUILD)/reports
	@status=0; for corner in slow fast; do \
	    spef=$$(echo '$(CLOCK_SPEF)' | sed "s/CORNER/$$corner/g"); \
	    WARP_DB=$(CLOCK_DB) WARP_CORNER=$$corner WARP_SPEF=$$spef \
	        $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/clock_report.tcl \
	        > $(BUILD)/reports/clock_report_$$corner.txt 2>&1 || status=1; \
	    grep -v '^\[' $(BUILD)/reports/clock_report_$$corner.txt | grep -v '^MISS' | sed -n '/^clock report/,$$p'; \
	done; exit $$status

# Clock path of each domain's latest and earliest sink, segment by segment
clock-breakdown:
	mkdir -p $(BUILD)/reports
	@for corner in slow fast; do \
	    spef=$$(echo '$(CLOCK_SPEF)' | sed "s/CORNER/$$corner/g"); \
	    WARP_DB=$(CLOCK_DB) WARP_CORNER=$$corner WARP_SPEF=$$spef \
	        $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/clock_breakdown.tcl \
	        > $(BUILD)/reports/clock_breakdown_$$corner.txt 2>&1 || exit 1; \
	done

# Clock-pin slew at the typical corner from estimated wires, on a stage's
# database (an estimate for judging a tree before routing)
CLOCK_SLEW_INPUT ?= 4_2_cts
clock-slew:
	WARP_INPUT=$(CLOCK_SLEW_INPUT) $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/clock_slew.tcl

# Full sign-off from the built layout, then the project's own checks.
# Every step runs, and any failure fails the target. The hand-off views are
# built first, without touching the committed ones, for the rebuilt check.
RELEASE_RUN ?= route-09
signoff: final reports
	@status=0; \
	$(MAKE) --no-print-directory views HANDOFF_COPY=0 HANDOFF_RUN=$(RELEASE_RUN) || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory formal || status=1; \
	for corner in slow fast; do \
	    spef=$(SIGNOFF_OUT)/full/parasitics/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef; \
	    WARP_DB=$(BUILD)/6_final.odb WARP_CORNER=$$corner WARP_SPEF=$$spef \
	        $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/clock_report.tcl \
	        > $(BUILD)/reports/clock_report_final_$$corner.txt 2>&1 || status=1; \
	done; \
	exit $$status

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

include flow/handoff.mk
