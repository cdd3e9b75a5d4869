# =============================================================================
# handoff.mk: hand-off views, their checks and the clock report
# =============================================================================

HANDOFF_DB          ?= $(BUILD)/6_final.odb
# The flow's extraction of make reports, which is sign-off's method; a
# sign-off run's parasitics folder serves as well
HANDOFF_SPEF_DIR    ?= $(BUILD)/parasitics_flow
HANDOFF_NETLIST     ?= $(dir $(HANDOFF_DB))6_final.v
HANDOFF_GDS         ?= $(dir $(HANDOFF_DB))6_final.gds
HANDOFF_OUT         ?= $(BUILD)/handoff
HANDOFF_LIBERTY_DIR ?= handoff
# 0 leaves the committed views alone, so that sign-off's rebuilt check
# compares them with the ones just built
HANDOFF_COPY        ?= 1
# Run name for the file headers, for example route-04
HANDOFF_RUN         ?=
STA                 ?= sta

# Corner of each sign-off parasitics file
HANDOFF_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

.PHONY: handoff views check-liberty handoff-clock-report

# Every step runs, and any failure fails the target
handoff:
	@status=0; \
	for target in views check-liberty handoff-clock-report; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# =============================================================================
# Views
# =============================================================================

# GDS with its checksum, LEF abstract, Liberty at both corners in func mode,
# netlist, parasitics and the SDC of both modes
views:
	@for file in $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_NETLIST) \
	        $(foreach pair,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(lastword $(subst :, ,$(pair))).spef); do \
	    test -r $$file || { echo "views: cannot read $$file"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_OUT)/logs $(HANDOFF_LIBERTY_DIR)
	@start=$$(date +%s); \
	sum=$$(sha256sum $(HANDOFF_GDS) | cut -d' ' -f1); \
	cp $(HANDOFF_GDS) $(HANDOFF_OUT)/warp.gds; \
	echo "$$sum  warp.gds" > $(HANDOFF_OUT)/warp.gds.sha256; \
	(cd $(HANDOFF_OUT) && sha256sum --check --quiet warp.gds.sha256); \
	cp $(HANDOFF_NETLIST) $(HANDOFF_OUT)/warp.v; \
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_OUT)/; \
	for pair in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SPEF_DIR)/$${pair#*:}.spef $(HANDOFF_OUT)/warp_$${pair#*:}.spef; \
	done; \
	echo "views: GDS, netlist, parasitics and SDC copied in $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	log=$(HANDOFF_OUT)/logs/views_abstract.log; \
	WARP_VIEW=abstract WARP_DB=$(HANDOFF_DB) WARP_OUT=$(HANDOFF_OUT) WARP_RUN="$(HANDOFF_RUN)" \
	    $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/views.tcl > $$log 2>&1 \
	    || { tail -n 30 $$log; exit 1; }; \
	sed -n '/^abstract check: /,$$p' $$log; \
	echo "views: abstract in $$(( $$(date +%s) - start )) s"
	@for pair in $(HANDOFF_CORNERS); do \
	    start=$$(date +%s); \
	    corner=$${pair%%:*}; \
	    log=$(HANDOFF_OUT)/logs/views_timing_$$corner.log; \
	    WARP_VIEW=timing WARP_CORNER=$$corner WARP_SPEF=$(HANDOFF_SPEF_DIR)/$${pair#*:}.spef \
	    WARP_DB=$(HANDOFF_DB) WARP_OUT=$(HANDOFF_OUT) WARP_RUN="$(HANDOFF_RUN)" \
	        $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/views.tcl > $$log 2>&1 \
	        || { tail -n 30 $$log; exit 1; }; \
	    echo "views: $$corner timing model in $$(( $$(date +%s) - start )) s"; \
	done
	@if [ "$(HANDOFF_COPY)" = 1 ]; then \
	    cp $(HANDOFF_OUT)/warp.lef $(foreach pair,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/warp_$(lastword $(subst :, ,$(pair))).lib) \
	        $(HANDOFF_LIBERTY_DIR)/; \
	fi
	@ls -l $(HANDOFF_OUT) | tail -n +2

# =============================================================================
# Liberty check
# =============================================================================

# Flat timing of the routed design in openroad, then the model in sta, one
# corner a session
check-liberty:
	@mkdir -p $(HANDOFF_OUT)/logs $(HANDOFF_OUT)/work
	@status=0; \
	for pair in $(HANDOFF_CORNERS); do \
	    start=$$(date +%s); \
	    corner=$${pair%%:*}; \
	    values=$(HANDOFF_OUT)/work/flat_$$corner.txt; \
	    report=$(HANDOFF_OUT)/check_liberty_$$corner.txt; \
	    rm -f $$values; \
	    WARP_CHECK_SIDE=flat WARP_CORNER=$$corner WARP_FLAT_VALUES=$$values WARP_DB=$(HANDOFF_DB) \
	    WARP_SPEF=$(HANDOFF_SPEF_DIR)/$${pair#*:}.spef \
	        $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/check_liberty.tcl \
	        > $(HANDOFF_OUT)/logs/check_liberty_flat_$$corner.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_OUT)/logs/check_liberty_flat_$$corner.log; status=1; continue; }; \
	    WARP_CHECK_SIDE=model WARP_CORNER=$$corner WARP_FLAT_VALUES=$$values \
	    WARP_LIBERTY=$(HANDOFF_LIBERTY_DIR)/warp_$${pair#*:}.lib \
	        $(STA) -no_init -no_splash -exit -threads $(NUM_THREADS) flow/check_liberty.tcl > $$report 2>&1 || status=1; \
	    cat $$report; \
	    grep -q '^Liberty check: 0 arcs' $$report || status=1; \
	    echo "check-liberty: $$corner in $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# =============================================================================
# Clock report
# =============================================================================

# Both corners into one committed report, which is written even when the
# design misses a limit
handoff-clock-report:
	@mkdir -p $(HANDOFF_OUT)/logs handoff
	@test -r $(HANDOFF_DB) || { echo "handoff-clock-report: cannot read $(HANDOFF_DB)"; exit 1; }
	@status=0; \
	report=handoff/clock_report.txt; \
	{ \
	    echo "# clock_report.txt: crossing and clock-tree report of the warp block"; \
	    echo "# Generated by flow/clock_report.tcl through make handoff-clock-report."; \
	    if [ -n "$(HANDOFF_RUN)" ]; then echo "# Run: $(HANDOFF_RUN)"; fi; \
	    echo "# Database: $(HANDOFF_DB)"; \
	    echo "# Database sha256: $$(sha256sum $(HANDOFF_DB) | cut -d' ' -f1)"; \
	    for pair in $(HANDOFF_CORNERS); do \
	        echo "# Parasitics, $${pair%%:*}: $(HANDOFF_SPEF_DIR)/$${pair#*:}.spef"; \
	    done; \
	} > $$report.new; \
	for pair in $(HANDOFF_CORNERS); do \
	    start=$$(date +%s); \
	    corner=$${pair%%:*}; \
	    log=$(HANDOFF_OUT)/logs/clock_report_$$corner.log; \
	    WARP_DB=$(HANDOFF_DB) WARP_CORNER=$$corner WARP_SPEF=$(HANDOFF_SPEF_DIR)/$${pair#*:}.spef \
	    WARP_SDC=constraints/func.sdc \
	        $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/clock_report.tcl > $$log 2>&1 || status=1; \
	    echo "" >> $$report.new; \
	    sed -n '/^clock report: /,$$p' $$log | grep -v '^\[' >> $$report.new || true; \
	    if ! grep -q '^clock report: [0-9]* misses$$' $$log; then \
	        echo "clock report at $$corner did not finish" >> $$report.new; \
	        status=1; \
	    fi; \
	    echo "handoff-clock-report: $$corner in $$(( $$(date +%s) - start )) s"; \
	done; \
	mv $$report.new $$report; \
	cat $$report; \
	exit $$status
