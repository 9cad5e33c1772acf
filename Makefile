# -----------------------------------------------------------------------------
# Makefile  Synthesis, layout flow and checks of rsdec
# -----------------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE all ci ci-flow synth synth-sky130 synth-neval floorplan place checks \
        equivalence early early-sky130 check-floorplan model-test bench signoff tool-versions \
        cts repair global-route route eco final parasitics layout-picture clock-report top-metal-check \
        utilization measurements handoff reference-db \
        handoff-views handoff-sdc-check handoff-liberty-check handoff-area-check handoff-area-check-test \
        check-lef unit-benches \
        spare-readiness spare-readiness-test clock-tree-report

export PDK_ROOT ?= /opt/pdk

# The level that the layout targets build: rsdec, whose layout serves both
# grades, the compact derivative rsdec_compact on rsdec's netlist, or the
# symbol macro derivative rsdec_sym1024 on a netlist of its own.
LEVEL ?= rsdec
BUILD       := $(or $(BUILD_DIR),build/$(LEVEL))
SYNTH_BUILD := $(if $(filter rsdec_sym1024,$(LEVEL)),build/rsdec_sym1024,build/rsdec)
VIEW        := $(LEVEL)
SKY130      := build/sky130
export FLOW_LEVEL := $(LEVEL)
# Settings of a layout trial, read after the level's, in a build folder of its own
TRIAL_SETTINGS ?=
export TRIAL_SETTINGS
HASH   := python3 scripts/content_hash.py

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

RTL_COMMON := rtl/rsdec_pkg.sv $(filter-out rtl/rsdec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_IHP    := $(RTL_COMMON) $(sort $(wildcard rtl/kit/ihp/*.sv))
RTL_SKY130 := $(RTL_COMMON) $(sort $(wildcard rtl/kit/sky130/*.sv))
SYNTH_SDC  := constraints/rsdec_150_func.sdc
SYNTH_SDCS := $(SYNTH_SDC) constraints/rsdec_func.sdc constraints/rsdec_shift.sdc constraints/rsdec_interface.sdc

# RTL and defines of the level's netlist
RTL_LEVEL     := $(RTL_IHP)
SYNTH_DEFINES :=
SYM_MASTER    := RM_IHPSG13_2P_256x16_c2_bm_bist

# The layout flow times each level at its fastest grade. Each mode is timed by
# its committed constraints, given as mode:file.
ifeq ($(LEVEL),rsdec_sym1024)
RTL_LEVEL     := $(RTL_IHP) $(sort $(wildcard rtl/kit/ihp/sym1024/*.sv))
SYNTH_DEFINES := RSDEC_SYM1024
SYM_MASTER    := RM_IHPSG13_2P_1024x16_c2_bm_bist
SDC_FUNC   := constraints/rsdec_func.sdc
SDC_IHP    := $(SYNTH_SDCS) constraints/rsdec_compact_shift.sdc
MODE_SDCS  := func:constraints/rsdec_func.sdc shift:constraints/rsdec_compact_shift.sdc
PIN_PLACES := flow/sym1024_pins.tcl
LEVEL_FLOW := flow/sym1024.tcl
EARLY_CONFIGS   := rsdec_sym1024
LAYOUT_PICTURES := doc/layout_sym1024
else ifeq ($(LEVEL),rsdec_compact)
SDC_FUNC   := constraints/rsdec_func.sdc
SDC_IHP    := $(SYNTH_SDCS) constraints/rsdec_compact_shift.sdc
MODE_SDCS  := func:constraints/rsdec_func.sdc shift:constraints/rsdec_compact_shift.sdc
PIN_PLACES := flow/compact_pins.tcl
LEVEL_FLOW := flow/compact.tcl
EARLY_CONFIGS   := rsdec_compact
LAYOUT_PICTURES := doc/layout_compact
else ifeq ($(LEVEL),rsdec)
SDC_FUNC   := $(SYNTH_SDC)
SDC_IHP    := $(SYNTH_SDCS)
MODE_SDCS  := func:constraints/rsdec_func.sdc 150_func:constraints/rsdec_150_func.sdc shift:constraints/rsdec_shift.sdc
PIN_PLACES := flow/pin_places.tcl
LEVEL_FLOW :=
EARLY_CONFIGS   := rsdec rsdec_150
LAYOUT_PICTURES := doc/layout
else
$(error LEVEL is rsdec, rsdec_compact or rsdec_sym1024, not $(LEVEL))
endif
SETTINGS_ARGS := $(addprefix --settings ,flow/settings.tcl $(LEVEL_FLOW))
LEF_SETTINGS  := $(SETTINGS_ARGS)
SDC_SKY130 := constraints/rsdec_sky130_func.sdc constraints/rsdec_sky130_shift.sdc constraints/rsdec_interface.sdc

FLOW_COMMON    := flow/settings.tcl $(LEVEL_FLOW) $(TRIAL_SETTINGS) tools/layout_options.tcl flow/libraries.tcl flow/rc.tcl
FLOW_FLOORPLAN := $(FLOW_COMMON) flow/floorplan.tcl $(PIN_PLACES) flow/tracks.tcl flow/scan_swap.tcl flow/pdn.tcl
FLOW_PLACE     := $(FLOW_COMMON) flow/remove_unloaded.tcl flow/spares.tcl flow/place.tcl flow/capture_regions.tcl flow/scan_stitch.tcl flow/report_paths.tcl

all: place

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Each stage reruns when the content of its inputs changes, not their dates.
$(SYNTH_BUILD)/synth.sha: FORCE
	@$(HASH) $@ $(RTL_LEVEL) $(SYNTH_SDCS) $(TOOL_SOURCES)

$(SYNTH_BUILD)/synth/synth.v: $(SYNTH_BUILD)/synth.sha
	mkdir -p $(@D)
	printf '%s\n' $(RTL_LEVEL) > $(@D)/files.f
	$(SYNTHESIS) ihp $(@D) $(@D)/files.f $(SYNTH_SDC) "$(SYNTH_DEFINES)" > $(@D)/synth.log 2>&1
	$(SYNTH_SUMMARY) $(@D)/synth.log

$(SKY130)/synth.sha: FORCE
	@$(HASH) $@ $(RTL_SKY130) $(SDC_SKY130) $(TOOL_SOURCES)

$(SKY130)/synth/synth.v: $(SKY130)/synth.sha
	mkdir -p $(@D)
	printf '%s\n' $(RTL_SKY130) > $(@D)/files.f
	$(SYNTHESIS) sky130 $(@D) $(@D)/files.f constraints/rsdec_sky130_func.sdc > $(@D)/synth.log 2>&1
	$(SYNTH_SUMMARY) $(@D)/synth.log

synth: $(SYNTH_BUILD)/synth/synth.v
synth-sky130: $(SKY130)/synth/synth.v

# Trial synthesis at each evaluator count, from a copy of the package.
NEVAL_COUNTS := 2 3 4 5 6
synth-neval: $(foreach n,$(NEVAL_COUNTS),build/neval/$(n)/synth.v)

build/neval/%/synth.v: $(RTL_IHP) $(SYNTH_SDCS) $(TOOL_SOURCES)
	mkdir -p $(@D)
	sed -e 's/localparam int N_EVAL = [0-9]*;/localparam int N_EVAL = $*;/' rtl/rsdec_pkg.sv > $(@D)/rsdec_pkg.sv
	grep -q "N_EVAL = $*;" $(@D)/rsdec_pkg.sv
	printf '%s\n' $(@D)/rsdec_pkg.sv $(filter-out rtl/rsdec_pkg.sv,$(RTL_IHP)) > $(@D)/files.f
	$(SYNTHESIS) ihp $(@D) $(@D)/files.f $(SYNTH_SDC) > $(@D)/synth.log 2>&1
	$(SYNTH_SUMMARY) $(@D)/synth.log

# -----------------------------------------------------------------------------
# Layout through global placement
# -----------------------------------------------------------------------------

$(BUILD)/floorplan.sha: $(SYNTH_BUILD)/synth/synth.v FORCE
	@$(HASH) $@ $(SYNTH_BUILD)/synth/synth.v $(SDC_IHP) $(FLOW_FLOORPLAN)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan.sha
	mkdir -p $(@D)
	OUT_DIR=$(@D) NETLIST=$(SYNTH_BUILD)/synth/synth.v SDC=$(SDC_FUNC) \
	    $(LAYOUT) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1
	grep -h "^floorplan:" $(@D)/floorplan.log

$(BUILD)/place.sha: $(BUILD)/floorplan/floorplan.odb FORCE
	@$(HASH) $@ $(BUILD)/floorplan/floorplan.odb $(SDC_IHP) $(FLOW_PLACE)

$(BUILD)/place/placed.def: $(BUILD)/place.sha
	mkdir -p $(@D)
	OUT_DIR=$(@D) FLOORPLAN_DB=$(BUILD)/floorplan/floorplan.odb SDC=$(SDC_FUNC) \
	    $(LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1
	cat $(@D)/timing.txt

floorplan: $(BUILD)/floorplan/floorplan.odb
place: $(BUILD)/place/placed.def

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies stop the flow, in each mode of the level.
MODES := $(foreach entry,$(MODE_SDCS),$(firstword $(subst :, ,$(entry))))

checks: $(BUILD)/place/placed.def
	for entry in $(MODE_SDCS); do mode=$${entry%%:*}; \
	    mkdir -p $(BUILD)/place/checks_$$mode; \
	    OUT_DIR=$(BUILD)/place/checks_$$mode PLACED_DB=$(BUILD)/place/placed.odb SDC=$${entry#*:} \
	        $(LAYOUT) flow/checks.tcl > $(BUILD)/place/checks_$$mode/checks.log 2>&1 \
	        || { grep "^FAIL\|^checks:" $(BUILD)/place/checks_$$mode/checks.log; exit 1; }; \
	    echo "$$mode: $$(grep -h '^checks:' $(BUILD)/place/checks_$$mode/checks.log)"; \
	done

check-floorplan: $(BUILD)/place/placed.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/floorplan.def \
	    --placed $(BUILD)/place/placed.def $(SETTINGS_ARGS)

ci-flow: checks check-floorplan

# -----------------------------------------------------------------------------
# Clock trees, routing and GDS
# -----------------------------------------------------------------------------

FLOW_TIMED  := $(FLOW_COMMON) flow/remove_unloaded.tcl flow/spares.tcl flow/corners.tcl flow/report_stage.tcl
FLOW_CTS    := $(FLOW_TIMED) flow/cts.tcl flow/clock_roots.tcl scripts/check_tree_roots.tcl
SPARE_RECORD := $(BUILD)/place/spares.tsv
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix *//p' flow/settings.tcl)
FLOW_REPAIR := $(FLOW_TIMED) flow/repair.tcl
FLOW_GROUTE := $(FLOW_TIMED) flow/global_route.tcl
FLOW_ROUTE  := $(FLOW_TIMED) flow/route.tcl
FLOW_ECO    := $(FLOW_TIMED) flow/eco.tcl flow/extract.tcl flow/extract_def.tcl flow/read_parasitics.tcl
FLOW_FINISH := $(FLOW_TIMED) flow/finish.tcl flow/extract.tcl flow/extract_def.tcl flow/read_parasitics.tcl \
               scripts/merge_gds.py scripts/layout_picture.py

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_VIEWS := \
    --lef $(PLATFORM)/lef/sg13g2_tech.lef \
    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
    --lef $(PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
    --lef $(KIT_LIBS)/sg13g2_sram/lef/$(SYM_MASTER).lef \
    --gds $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    --gds $(PLATFORM)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
    --gds $(KIT_LIBS)/sg13g2_sram/gds/$(SYM_MASTER).gds \
    --map $(PLATFORM)/sg13g2.map

# The open extractor reads the layout as DEF and writes each corner's SPEF as
# sign-off extracts it. The layout tool's own extraction reads 2.7% more
# capacitance on the same rules.
EXTRACTOR    := openroad -no_splash -exit -threads 4
EXTRACT_LEFS := \
    $(PLATFORM)/lef/sg13g2_tech.lef \
    $(PLATFORM)/lef/sg13g2_stdcell.lef \
    $(PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
    $(KIT_LIBS)/sg13g2_sram/lef/$(SYM_MASTER).lef
FLOW_EXTRACT := flow/settings.tcl flow/extract.tcl flow/extract_def.tcl

$(BUILD)/cts.sha: $(BUILD)/place/placed.def FORCE
	@$(HASH) $@ $(BUILD)/place/placed.odb $(SDC_IHP) $(FLOW_CTS)

$(BUILD)/cts/cts.odb: $(BUILD)/cts.sha
	mkdir -p $(@D)
	OUT_DIR=$(@D) SPARES=$(SPARE_RECORD) PLACED_DB=$(BUILD)/place/placed.odb SDC=$(SDC_FUNC) \
	    $(LAYOUT) flow/cts.tcl > $(@D)/cts.log 2>&1

$(BUILD)/repair.sha: $(BUILD)/cts/cts.odb FORCE
	@$(HASH) $@ $(BUILD)/cts/cts.odb $(SDC_IHP) $(FLOW_REPAIR)

$(BUILD)/repair/repair.odb: $(BUILD)/repair.sha
	mkdir -p $(@D)
	OUT_DIR=$(@D) SPARES=$(SPARE_RECORD) CTS_DB=$(BUILD)/cts/cts.odb SDC=$(SDC_FUNC) \
	    $(LAYOUT) flow/repair.tcl > $(@D)/repair.log 2>&1
	cat $(@D)/timing.txt

$(BUILD)/grt.sha: $(BUILD)/repair/repair.odb FORCE
	@$(HASH) $@ $(BUILD)/repair/repair.odb $(SDC_IHP) $(FLOW_GROUTE)

$(BUILD)/grt/grouted.odb: $(BUILD)/grt.sha
	mkdir -p $(@D)
	OUT_DIR=$(@D) SPARES=$(SPARE_RECORD) REPAIR_DB=$(BUILD)/repair/repair.odb SDC=$(SDC_FUNC) \
	    $(LAYOUT) flow/global_route.tcl > $(@D)/grt.log 2>&1
	grep -h "^global route:" $(@D)/grt.log
	cat $(@D)/timing.txt

$(BUILD)/route.sha: $(BUILD)/grt/grouted.odb FORCE
	@$(HASH) $@ $(BUILD)/grt/grouted.odb $(SDC_IHP) $(FLOW_ROUTE)

$(BUILD)/route/routed.odb: $(BUILD)/route.sha
	mkdir -p $(@D)
	OUT_DIR=$(@D) SPARES=$(SPARE_RECORD) GROUTED_DB=$(BUILD)/grt/grouted.odb SDC=$(SDC_FUNC) \
	    $(LAYOUT) flow/route.tcl > $(@D)/route.log 2>&1
	grep -h "^route:" $(@D)/route.log

$(BUILD)/eco.sha: $(BUILD)/route/routed.odb FORCE
	@$(HASH) $@ $(BUILD)/route/routed.odb $(SDC_IHP) $(FLOW_ECO)

$(BUILD)/eco/eco.odb: $(BUILD)/eco.sha
	mkdir -p $(@D)
	OUT_DIR=$(@D) SPARES=$(SPARE_RECORD) ROUTED_DB=$(BUILD)/route/routed.odb SDC=$(SDC_FUNC) \
	    EXTRACTOR="$(EXTRACTOR)" LEFS="$(EXTRACT_LEFS)" $(LAYOUT) flow/eco.tcl > $(@D)/eco.log 2>&1
	grep -h "^eco:" $(@D)/eco.log

$(BUILD)/finish.sha: $(BUILD)/eco/eco.odb FORCE
	@$(HASH) $@ $(BUILD)/eco/eco.odb $(SDC_IHP) $(FLOW_FINISH)

$(BUILD)/final/final.gds: $(BUILD)/finish.sha
	mkdir -p $(@D)
	OUT_DIR=$(@D) SPARES=$(SPARE_RECORD) ROUTED_DB=$(BUILD)/eco/eco.odb SDC=$(SDC_FUNC) \
	    EXTRACTOR="$(EXTRACTOR)" LEFS="$(EXTRACT_LEFS)" $(LAYOUT) flow/finish.tcl > $(@D)/finish.log 2>&1
	cat $(@D)/timing.txt
	$(PYTHON_EXE) scripts/merge_gds.py --def $(@D)/final.def $(GDS_VIEWS) --top rsdec --out $@.part > $(@D)/merge.log 2>&1
	mv $@.part $@
	$(PYTHON_EXE) scripts/layout_picture.py --gds $@ --layers $(PLATFORM)/sg13g2.lyp --out $(@D)/layout.png
	$(PYTHON_EXE) scripts/layout_picture.py --gds $@ --layers $(PLATFORM)/sg13g2.lyp --out $(@D)/layout_spares.png \
	    --spares $(SPARE_RECORD)

cts: $(BUILD)/cts/cts.odb
repair: $(BUILD)/repair/repair.odb
global-route: $(BUILD)/grt/grouted.odb
route: $(BUILD)/route/routed.odb
eco: $(BUILD)/eco/eco.odb
final: $(BUILD)/final/final.gds

# Parasitics of the final layout at each corner
PARASITICS := $(BUILD)/final/parasitics
SPEF_FILES := $(PARASITICS)/slow.spef $(PARASITICS)/typ.spef $(PARASITICS)/fast.spef

$(BUILD)/parasitics.sha: $(BUILD)/final/final.gds FORCE
	@$(HASH) $@ $(BUILD)/final/final.def $(FLOW_EXTRACT)

$(SPEF_FILES) &: $(BUILD)/parasitics.sha
	rm -rf $(PARASITICS)
	mkdir -p $(PARASITICS)
	DEF=$(BUILD)/final/final.def SPEF_CORNERS="slow typ fast" SPEF_DIR=$(PARASITICS) LEFS="$(EXTRACT_LEFS)" \
	    $(EXTRACTOR) flow/extract_def.tcl > $(PARASITICS)/extract.log 2>&1 \
	    || { tail -n 20 $(PARASITICS)/extract.log; exit 1; }

parasitics: $(SPEF_FILES)

# The layout pictures of the README, regenerated from the final GDS, the
# second with the spare groups marked
layout-picture: $(BUILD)/final/final.gds
	cp $(BUILD)/final/layout.png $(LAYOUT_PICTURES).png
	cp $(BUILD)/final/layout_spares.png $(LAYOUT_PICTURES)_spares.png

# -----------------------------------------------------------------------------
# Measurements of the final layout
# -----------------------------------------------------------------------------

CORNERS := slow fast

clock-report: $(SPEF_FILES)
	for corner in $(CORNERS); do \
	    DB=$(BUILD)/final/final.odb SPEF=$(PARASITICS)/$$corner.spef SDC=$(SDC_FUNC) CORNER=$$corner \
	    REPORT=$(BUILD)/final/clocks_$$corner.txt $(LAYOUT) scripts/clock_report.tcl \
	        > $(BUILD)/final/clocks_$$corner.log 2>&1 || { tail -n 25 $(BUILD)/final/clocks_$$corner.log; exit 1; }; \
	    tail -n 1 $(BUILD)/final/clocks_$$corner.txt; \
	done

# The clock report must fail on each bound of the memories' advance: at slow
# with the core clock's buffer, which every register's clock passes, slowed
# to 0.6 ns, and at fast with the memory clock root slowed to 0.6 ns.
CLOCK_REPORT_TEST       := $(BUILD)/final/clock_report_test
CLOCK_REPORT_TEST_CASES := slow:u_core_clock_buf.u_cell:0.6:over fast:macro_clock_root:0.6:under
.PHONY: clock-report-test

clock-report-test: clock-report
	mkdir -p $(CLOCK_REPORT_TEST)
	for test_case in $(CLOCK_REPORT_TEST_CASES); do \
	    IFS=: read corner cell delay side <<< "$$test_case"; \
	    printf 'source %s\nset_assigned_delay -cell -from [get_pins %s/A] -to [get_pins %s/X] %s\n' \
	        $(SDC_FUNC) $$cell $$cell $$delay > $(CLOCK_REPORT_TEST)/$$corner.sdc; \
	    if DB=$(BUILD)/final/final.odb SPEF=$(PARASITICS)/$$corner.spef SDC=$(CLOCK_REPORT_TEST)/$$corner.sdc CORNER=$$corner \
	        REPORT=$(CLOCK_REPORT_TEST)/clocks_$$corner.txt $(LAYOUT) scripts/clock_report.tcl \
	        > $(CLOCK_REPORT_TEST)/clocks_$$corner.log 2>&1; then \
	        echo "clock-report-test: the report passed with $$cell at $$delay ns at $$corner"; exit 1; \
	    fi; \
	    grep -E "^FAIL .*: advance -?[0-9.]+ ns $$side [0-9.]+ ns at the $$corner corner" $(CLOCK_REPORT_TEST)/clocks_$$corner.txt \
	        || { echo "clock-report-test: no FAIL line of the advance $$side its bound at $$corner"; \
	             tail -n 25 $(CLOCK_REPORT_TEST)/clocks_$$corner.log; exit 1; }; \
	done

# Setup of the paths from registers into the memories at slow and 137 MHz,
# with the memories' advance, from which the advance's upper bound is derived
MEMORY_PATHS      := $(BUILD)/final/memory_paths
MEMORY_PATHS_SPEF := $(PARASITICS)/slow.spef
.PHONY: memory-input-paths

memory-input-paths: $(SPEF_FILES)
	mkdir -p $(MEMORY_PATHS)
	DB=$(BUILD)/final/final.odb SPEF=$(MEMORY_PATHS_SPEF) SDC=constraints/rsdec_func.sdc CORNER=slow OUT_DIR=$(MEMORY_PATHS) \
	    $(LAYOUT) scripts/memory_input_paths.tcl > $(MEMORY_PATHS)/memory_input_paths.log 2>&1 \
	    || { tail -n 25 $(MEMORY_PATHS)/memory_input_paths.log; exit 1; }
	cat $(MEMORY_PATHS)/memory_input_paths_slow.txt

# Branches, levels and sink arrivals of the core clock tree, and its port
# registers against the mean arrival
CLOCK_TREE := $(BUILD)/final/clock_tree

clock-tree-report: $(SPEF_FILES)
	mkdir -p $(CLOCK_TREE)
	for corner in $(CORNERS); do \
	    DB=$(BUILD)/final/final.odb SPEF=$(PARASITICS)/$$corner.spef SDC=$(SDC_FUNC) CORNER=$$corner CLOCK=core_clk \
	    OUT_DIR=$(CLOCK_TREE) $(LAYOUT) scripts/clock_tree_report.tcl \
	        > $(CLOCK_TREE)/core_clk_$$corner.log 2>&1 || { tail -n 25 $(CLOCK_TREE)/core_clk_$$corner.log; exit 1; }; \
	    sed -n '/^Branches/,/^all/p' $(CLOCK_TREE)/core_clk_report_$$corner.txt; \
	done

# The register tree delay cell's delay and slews, its share of the insertion
# delay, and the port paths and port register skew with its delay set to
# zero, in each mode at each corner on a sign-off run's parasitics of the
# final layout. A report that lacks a section fails.
.PHONY: delay-cell-report
DELAY_CELL_RUN      ?= build/$(if $(filter rsdec_compact,$(LEVEL)),signoff_full_compact,signoff_full)
DELAY_CELL_LAYOUT   ?= $(BUILD)/final/final.odb
DELAY_CELL_CORNERS  := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
DELAY_CELL_MODES    ?= func:constraints/rsdec_func.sdc $(filter shift:%,$(MODE_SDCS))
DELAY_CELL_SECTIONS := Delay_cell Insertion Ports Port_registers Memory_clock Delay_chains
DELAY_CELL          := $(BUILD)/final/delay_cell

delay-cell-report:
	rm -rf $(DELAY_CELL)
	mkdir -p $(DELAY_CELL)
	for entry in $(DELAY_CELL_MODES); do for pair in $(DELAY_CELL_CORNERS); do \
	    mode=$${entry%%:*}; corner=$${pair%%:*}; report=$(DELAY_CELL)/$${mode}_$$corner.txt; status=0; \
	    DB=$(DELAY_CELL_LAYOUT) SPEF=$(DELAY_CELL_RUN)/parasitics/$${pair#*:}.spef SDC=$${entry#*:} CORNER=$$corner \
	    REPORT=$$report $(LAYOUT) scripts/delay_cell_cost.tcl > $(DELAY_CELL)/$${mode}_$$corner.log 2>&1 || status=1; \
	    for section in $(DELAY_CELL_SECTIONS); do \
	        grep -qsx "$${section//_/ }" $$report \
	            || { echo "delay-cell-report: no section '$${section//_/ }' in $$report"; status=1; }; \
	    done; \
	    if [ $$status != 0 ]; then tail -n 5 $(DELAY_CELL)/$${mode}_$$corner.log; echo "delay-cell-report: $$mode $$corner failed"; exit 1; fi; \
	    sed -n '/^Delay cell/,/^Memory clock/p' $$report | sed "s/^/$$mode $$corner  /"; \
	done; done

top-metal-check: $(BUILD)/final/final.gds
	$(PYTHON_EXE) scripts/check_top_metal.py --gds $(BUILD)/final/final.gds

utilization: $(BUILD)/final/final.gds
	python3 scripts/utilization.py --def $(BUILD)/final/final.def --lef $(PLATFORM)/lef/sg13g2_tech.lef \
	    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	    --lef $(KIT_LIBS)/sg13g2_sram/lef/$(SYM_MASTER).lef

measurements: clock-report top-metal-check utilization

# -----------------------------------------------------------------------------
# Clock root cells and power by unit and class
# -----------------------------------------------------------------------------

# No two clock root cells on one rail segment between adjacent TopMetal1
# feeds. The check must fail on a copy of the final DEF in which the memory
# clock root stands one row above the core clock buffer, at its x.
CLOCK_ROOTS      := $(BUILD)/final/clock_roots
CLOCK_ROOT_CHECK := python3 scripts/check_clock_roots.py $(addprefix --lef ,$(EXTRACT_LEFS))
.PHONY: clock-root-check clock-root-check-test power-breakdown

clock-root-check: $(BUILD)/final/final.gds
	mkdir -p $(CLOCK_ROOTS)
	$(CLOCK_ROOT_CHECK) --def $(BUILD)/final/final.def | tee $(CLOCK_ROOTS)/clock_roots.txt

clock-root-check-test: $(BUILD)/final/final.gds
	mkdir -p $(CLOCK_ROOTS)
	awk 'NR == FNR { if ($$1 == "-" && $$2 == "u_core_clock_buf.u_cell") { x = $$(NF-4); y = $$(NF-3) } next } \
	     $$1 == "-" && $$2 == "macro_clock_root" && y != "" { $$(NF-4) = x; $$(NF-3) = y + 3780; $$0 = "    " $$0 } { print }' \
	    $(BUILD)/final/final.def $(BUILD)/final/final.def > $(CLOCK_ROOTS)/moved.def
	if $(CLOCK_ROOT_CHECK) --def $(CLOCK_ROOTS)/moved.def > $(CLOCK_ROOTS)/moved.txt; then \
	    echo "clock-root-check-test: the check passed the moved copy"; rm -f $(CLOCK_ROOTS)/moved.def; exit 1; fi
	grep "^FAIL macro_clock_root and u_core_clock_buf.u_cell share the " $(CLOCK_ROOTS)/moved.txt \
	    || { echo "clock-root-check-test: no line names the shared segment"; rm -f $(CLOCK_ROOTS)/moved.def; exit 1; }
	rm -f $(CLOCK_ROOTS)/moved.def

# The abstract's signal pins must stand where the level's pin file puts them:
# release 1.3's places for rsdec, and the same edges and order in the compact
# outline. The check must fail on a copy of the abstract with one pin moved by
# a track.
PIN_CHECK := $(BUILD)/handoff_checks/pins
.PHONY: pin-check pin-check-test

pin-check: $(BUILD)/final/final.gds
	mkdir -p $(PIN_CHECK)
	python3 scripts/pin_places.py --lef $(or $(PIN_LEF),$(HANDOFF)/$(VIEW).lef) --source "the built abstract" \
	    --out $(PIN_CHECK)/built.tcl > /dev/null
	diff <(grep "^place_pin" $(PIN_PLACES)) <(grep "^place_pin" $(PIN_CHECK)/built.tcl) > $(PIN_CHECK)/pins.diff \
	    || { echo "pin-check: the abstract's pins differ from $(PIN_PLACES)"; head -n 4 $(PIN_CHECK)/pins.diff; exit 1; }
	echo "pin-check: $$(grep -c "^place_pin" $(PIN_CHECK)/built.tcl) signal pins where $(PIN_PLACES) puts them"

pin-check-test: $(BUILD)/final/final.gds
	mkdir -p $(PIN_CHECK)
	awk '/^  PIN core_clk/ { on = 1 } on && /^ *RECT / && !done { $$3 = $$3 + 0.42; $$5 = $$5 + 0.42; done = 1 } 1' \
	    $(HANDOFF)/$(VIEW).lef > $(PIN_CHECK)/moved.lef
	if $(MAKE) pin-check PIN_LEF=$(PIN_CHECK)/moved.lef > $(PIN_CHECK)/test.log 2>&1; then \
	    echo "pin-check-test: the check passed a moved pin"; exit 1; fi
	grep -m 1 "^< place_pin -pin_name {core_clk}" $(PIN_CHECK)/test.log \
	    || { echo "pin-check-test: no line names core_clk"; exit 1; }

# Every register of the clock-gated units holds release 1.3's value in every
# cycle (the RTL at 5ccc9b5), with each clock gate read as an enable. The
# evaluator is proved only inside the search unit, whose timing its gates use.
GATING_UNITS := rsdec_regs rsdec_output rsdec_input rsdec_reenc rsdec_interp rsdec_search_rank rsdec_search_result \
                rsdec_search
.PHONY: gating-equivalence gating-equivalence-search

gating-equivalence:
	python3 scripts/gating_equivalence.py $(GATING_UNITS)

gating-equivalence-search:
	python3 scripts/gating_equivalence.py rsdec_search

# Sign-off's power of a level split by unit and class, from its output folder
POWER_RUN  ?= build/signoff_full_150
POWER_HZ   ?= 150e6
POWER_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $(PLATFORM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
              $(KIT_LIBS)/sg13g2_sram/lib/$(SYM_MASTER)_typ_1p20V_25C.lib

power-breakdown:
	python3 scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv \
	    --activity $(POWER_RUN)/activity/activity.tcl --netlist $(ROUTED_NETLIST) \
	    $(addprefix --liberty ,$(POWER_LIBS)) --clock-hz $(POWER_HZ) --out $(POWER_RUN)/breakdown

# -----------------------------------------------------------------------------
# Spare cell readiness of the final layout
# -----------------------------------------------------------------------------

SPARES_DIR   := $(BUILD)/final/spares
SPARES_DEF   := $(BUILD)/final/final.def
SPARES_CHECK := python3 scripts/check_spares.py $(addprefix --lef ,$(EXTRACT_LEFS)) \
                --record $(BUILD)/place/spares.tsv --chains $(BUILD)/place/scan_chains.txt $(SETTINGS_ARGS)

spare-readiness: $(BUILD)/final/final.gds
	mkdir -p $(SPARES_DIR)
	$(SPARES_CHECK) --def $(SPARES_DEF) --out $(SPARES_DIR)/spares.txt --groups $(SPARES_DIR)/groups.tsv

# The check must fail on each of five bad copies of the final DEF with the
# line that names its fault: a spare removed with its connections, a spare
# moved by three sites (1440 units of the DEF), a spare input taken off its
# tie net and left open, a spare flop's clock pin moved onto the register tree
# net that clocks the spare clock gate, and the gate's enable moved onto a
# spare tie net.
SPARES_TEST      := $(SPARES_DIR)/test
SPARE_REMOVED    := spare_g12_xor2
SPARE_MOVED      := spare_g31_flop_1
SPARE_OPENED     := spare_g40_nor2_0 A
SPARE_SHIFT      := 1440
SPARE_RECLOCKED  := spare_g31_flop_0
SPARE_GATE       := clock_gate_spares
SPARE_GATE_NET   := spare_g00_low_0
SPARES_CASES     := removed moved opened reclocked enabled
SPARES_removed   := FAIL placement: $(SPARE_REMOVED) is missing from the layout
SPARES_moved     := FAIL placement: $(SPARE_MOVED) stands at
SPARES_opened    := FAIL connections: $(SPARE_OPENED) is open, not on the net of
SPARES_reclocked := FAIL connections: $(SPARE_RECLOCKED) CLK is on [^ ]*, on the ungated tree of core_clk, not behind $(SPARE_GATE)
SPARES_enabled   := FAIL gates: $(SPARE_GATE) GATE is on $(SPARE_GATE_NET), not on the net of $(SPARE_GATE)_off

spare-readiness-test: $(BUILD)/final/final.gds
	rm -rf $(SPARES_TEST)
	mkdir -p $(SPARES_TEST)
	awk -v name=$(SPARE_REMOVED) '$$1 == "-" && $$2 == name { found++; next } /^COMPONENTS [0-9]+ ;/ { $$2 -= 1 } \
	    { gsub(" [(] " name " [^ ]+ [)]", "") } 1; END { exit found != 1 }' \
	    $(SPARES_DEF) > $(SPARES_TEST)/removed.def
	awk -v name=$(SPARE_MOVED) -v step=$(SPARE_SHIFT) '$$1 == "-" && $$2 == name && $$5 == "FIXED" { $$7 += step; found++ } \
	    1; END { exit found != 1 }' $(SPARES_DEF) > $(SPARES_TEST)/moved.def
	awk -v pin="( $(SPARE_OPENED) )" '{ at = index($$0, pin) } at { $$0 = substr($$0, 1, at - 2) substr($$0, at + length(pin)); found++ } \
	    1; END { exit found != 1 }' $(SPARES_DEF) > $(SPARES_TEST)/opened.def
	awk -v flop="( $(SPARE_RECLOCKED) CLK )" -v gate="( $(SPARE_GATE) CLK )" 'FNR == 1 { nets = 0 } \
	    /^NETS [0-9]+ ;/ { nets = 1 } /^END NETS/ { nets = 0 } \
	    NR == FNR { if (nets && $$1 == "-") net = $$2; if (index($$0, gate)) tree = net; next } \
	    { at = index($$0, flop) } at { $$0 = substr($$0, 1, at - 2) substr($$0, at + length(flop)); found++ } \
	    nets && $$1 == "-" && $$2 == tree { sub(/^ *- [^ ]+/, "& " flop); moved++ } \
	    1; END { exit found != 1 || moved != 1 }' $(SPARES_DEF) $(SPARES_DEF) > $(SPARES_TEST)/reclocked.def
	awk -v pin="( $(SPARE_GATE) GATE )" -v net=$(SPARE_GATE_NET) '/^NETS [0-9]+ ;/ { nets = 1 } /^END NETS/ { nets = 0 } \
	    { at = index($$0, pin) } at { $$0 = substr($$0, 1, at - 2) substr($$0, at + length(pin)); found++ } \
	    nets && $$1 == "-" && $$2 == net { sub(/^ *- [^ ]+/, "& " pin); moved++ } \
	    1; END { exit found != 1 || moved != 1 }' $(SPARES_DEF) > $(SPARES_TEST)/enabled.def
	status=0; \
	$(foreach case,$(SPARES_CASES), \
	if $(SPARES_CHECK) --def $(SPARES_TEST)/$(case).def --out $(SPARES_TEST)/$(case).txt --groups $(SPARES_TEST)/$(case).tsv \
	    > $(SPARES_TEST)/$(case).log 2>&1; then \
	    echo "spare-readiness-test: the check passed the $(case) copy"; status=1; \
	elif grep -q "^$(SPARES_$(case))" $(SPARES_TEST)/$(case).log; then \
	    echo "spare-readiness-test: $(case): $$(grep -m 1 "^$(SPARES_$(case))" $(SPARES_TEST)/$(case).log)"; \
	else \
	    echo "spare-readiness-test: the $(case) copy failed without the line '$(SPARES_$(case))'"; status=1; \
	fi;) \
	rm -f $(SPARES_TEST)/*.def; \
	exit $$status

# -----------------------------------------------------------------------------
# Worst paths of the final layout
# -----------------------------------------------------------------------------

# Setup at slow and hold at fast, in each mode, one corner a session on its
# own SPEF
.PHONY: worst-paths
WORST_PATHS := $(BUILD)/final/worst_paths

worst-paths: $(SPEF_FILES)
	rm -rf $(WORST_PATHS)
	mkdir -p $(WORST_PATHS)
	for entry in $(MODE_SDCS); do for corner in $(CORNERS); do mode=$${entry%%:*}; \
	    OUT_DIR=$(WORST_PATHS) FINAL_DB=$(BUILD)/final/final.odb SPEF=$(PARASITICS)/$$corner.spef \
	    SDC=$${entry#*:} MODE=$$mode CORNER=$$corner \
	        $(LAYOUT) scripts/worst_paths.tcl > $(WORST_PATHS)/$${mode}_$$corner.log 2>&1 \
	        || { tail -n 20 $(WORST_PATHS)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/worst_paths.py --reports $(WORST_PATHS) --out $(WORST_PATHS)/worst_paths --modes $(MODES)
	cat $(WORST_PATHS)/worst_paths.txt

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# The scan_en tree and its paths by endpoint class, in a shift mode that times
# scan_en, at each corner on a sign-off run's parasitics of that layout
.PHONY: scan-enable
SCAN_ENABLE_SDC     ?= constraints/rsdec_compact_shift.sdc
SCAN_ENABLE_LAYOUT  ?= $(BUILD)/final
SCAN_ENABLE_RUN     ?= build/signoff_full
SCAN_ENABLE_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
SCAN_ENABLE         := $(SCAN_ENABLE_LAYOUT)/scan_enable

scan-enable:
	rm -rf $(SCAN_ENABLE)
	mkdir -p $(SCAN_ENABLE)
	for pair in $(SCAN_ENABLE_CORNERS); do \
	    corner=$${pair%%:*}; \
	    OUT_DIR=$(SCAN_ENABLE) FINAL_DB=$(SCAN_ENABLE_LAYOUT)/final.odb SDC=$(SCAN_ENABLE_SDC) CORNER=$$corner \
	    SPEF=$(SCAN_ENABLE_RUN)/parasitics/$${pair#*:}.spef \
	        $(LAYOUT) scripts/scan_enable.tcl > $(SCAN_ENABLE)/$$corner.log 2>&1 \
	        || { tail -n 20 $(SCAN_ENABLE)/$$corner.log; exit 1; }; \
	done

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# GDS, abstract, netlists, constraints by mode of both grades, SPEF of each
# corner and a Liberty view of each mode and corner. The constraints are
# generated from the committed ones and the final layout, with the register
# that port delays count from named. Each Liberty view is written in a session
# with its corner alone, from those constraints without the ports' driving
# cells, which would otherwise enter every arc of the view, and takes the die
# area of the final layout as the cell's area. The functional views serve both
# grades, since a port's arcs do not depend on the period.
# The LEF and Liberty views are also committed under views/, and sign-off
# holds them to these.
HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := $(MODE_SDCS)
LIBERTY_MODES   := func shift
HANDOFF_SOURCE  := the final layout of $(LEVEL)
VIEW_HEADER     := python3 scripts/view_header.py

HANDOFF_FINAL      := $(BUILD)/final
HANDOFF_PARASITICS := $(PARASITICS)
HANDOFF_USED       :=
.PHONY: handoff-build

handoff: $(BUILD)/final/final.gds $(SPEF_FILES)
	$(MAKE) handoff-build

handoff-build:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/sdc $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/model_sdc
	cp $(HANDOFF_FINAL)/final.gds $(HANDOFF)/$(VIEW).gds
	cp $(SPARE_RECORD) $(HANDOFF)/$(VIEW)_spares.tsv
	$(if $(HANDOFF_USED),cp $(HANDOFF_USED) $(HANDOFF)/$(VIEW)_used_spares.tsv)
	OUT_DIR=$(HANDOFF_WORK) FINAL_DB=$(HANDOFF_FINAL)/final.odb \
	    $(LAYOUT) flow/abstract.tcl > $(HANDOFF_WORK)/logs/abstract.log 2>&1
	$(VIEW_HEADER) --kind lef --generator "make handoff (flow/abstract.tcl)" --source "$(HANDOFF_SOURCE)" \
	    $(HANDOFF_WORK)/rsdec.lef.part $(HANDOFF)/$(VIEW).lef
	mv $(HANDOFF_WORK)/rsdec.v $(HANDOFF)/$(VIEW).v
	mv $(HANDOFF_WORK)/rsdec_pg.v $(HANDOFF)/$(VIEW)_pg.v
	python3 scripts/check_netlist.py --netlist $(HANDOFF)/$(VIEW).v --netlist $(HANDOFF)/$(VIEW)_pg.v --symbol-macro $(SYM_MASTER)
	python3 scripts/check_lef.py --lef $(HANDOFF)/$(VIEW).lef --def $(HANDOFF_FINAL)/final.def $(LEF_SETTINGS)
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF)/$(VIEW)_$$corner.spef; done
	for entry in $(HANDOFF_MODES); do mode=$${entry%%:*}; \
	    MODE=$$mode SDC=$${entry#*:} SPEF_DIR=$(HANDOFF) SPEF_NAME=$(VIEW) OUT_FILE=$(HANDOFF)/sdc/$(VIEW)_$$mode.sdc \
	    FINAL_DB=$(HANDOFF_FINAL)/final.odb $(LAYOUT) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/logs/sdc_$$mode.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_WORK)/logs/sdc_$$mode.log; exit 1; }; \
	    grep -h "^handoff_sdc:" $(HANDOFF_WORK)/logs/sdc_$$mode.log; \
	    if grep -nE "^source|(^|[^[:alnum:]_.])/[[:alpha:]_]+/|at_mean_arrival" $(HANDOFF)/sdc/$(VIEW)_$$mode.sdc; then \
	        echo "handoff: $(VIEW)_$$mode.sdc is not self-contained"; exit 1; fi; \
	    sed '/^set_driving_cell/d' $(HANDOFF)/sdc/$(VIEW)_$$mode.sdc > $(HANDOFF_WORK)/model_sdc/$(VIEW)_$$mode.sdc; \
	done
	if grep -q set_driving_cell $(HANDOFF_WORK)/model_sdc/*.sdc; then echo "handoff: a driving cell is left"; exit 1; fi
	for mode in $(LIBERTY_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    MODE=$$mode OUT_DIR=$(HANDOFF_WORK) FINAL_DB=$(HANDOFF_FINAL)/final.odb CORNER=$$corner \
	    SPEF_FILE=$(HANDOFF)/$(VIEW)_$$corner.spef SDC=$(HANDOFF_WORK)/model_sdc/$(VIEW)_$$mode.sdc \
	        $(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/logs/timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_WORK)/logs/timing_$${mode}_$$corner.log; exit 1; }; \
	    $(VIEW_HEADER) --kind lib --generator "make handoff (flow/handoff.tcl)" \
	        --source "$(HANDOFF_SOURCE), $$mode mode, $$corner corner" --die-def $(HANDOFF_FINAL)/final.def \
	        $(HANDOFF_WORK)/rsdec_$${mode}_$$corner.lib.part $(HANDOFF)/$(VIEW)_$${mode}_$$corner.lib; \
	done; done
	ls $(HANDOFF)

# The views under views/ as the last make handoff wrote them, each
# derivative's in a folder of its own (views/compact/ for rsdec_compact), apart
# from rsdec's views/rsdec_*.lib
VIEWS_DIR := $(if $(filter rsdec,$(LEVEL)),views,views/$(patsubst rsdec_%,%,$(LEVEL)))
LIBERTY_VIEWS := $(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(VIEW)_$(mode)_$(corner).lib))
handoff-views: handoff
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF)/$(VIEW).lef $(addprefix $(HANDOFF)/,$(LIBERTY_VIEWS)) $(VIEWS_DIR)/

# The hand-off constraints time the block as the committed ones do, on
# sign-off's parasitics, in each mode at the slow and fast corners: worst setup
# and hold within 5 ps, and each port within 50 ps. Sign-off's own figures of
# the committed constraints are read from its run. Both sets are timed in the
# open timer on the final netlist, because the layout tool's timer drops the
# slew of a cell arc that case analysis turns off, where sign-off keeps it at
# the cell's output. At the compact derivative's reset bypass multiplexer in
# the shift mode that put the layout tool 21.7 ps above sign-off. The layout
# tool's timing of the committed constraints is printed beside them as the
# flow's correlation with sign-off and is not bounded.
TIMER := sta -no_init -no_splash -threads 4 -exit
SIGNOFF_RUN     ?= build/signoff_full
SIGNOFF_RUN_150 ?= build/signoff_full_150
SIGNOFF_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
ifneq ($(filter rsdec_compact rsdec_sym1024,$(LEVEL)),)
SIGNOFF_MODES   := func:constraints/rsdec_func.sdc:$(SIGNOFF_RUN)/timing/func \
                   shift:constraints/rsdec_compact_shift.sdc:$(SIGNOFF_RUN)/timing/shift
else
SIGNOFF_MODES   := func:constraints/rsdec_func.sdc:$(SIGNOFF_RUN)/timing/func \
                   150_func:constraints/rsdec_150_func.sdc:$(SIGNOFF_RUN_150)/timing/func \
                   shift:constraints/rsdec_shift.sdc:$(SIGNOFF_RUN)/timing/shift
endif
HANDOFF_CHECKS  := $(BUILD)/handoff_checks

handoff-sdc-check:
	mkdir -p $(HANDOFF_CHECKS)
	status=0; \
	for entry in $(SIGNOFF_MODES); do for pair in $(SIGNOFF_CORNERS); do \
	    mode=$${entry%%:*}; rest=$${entry#*:}; sdc=$${rest%%:*}; corner=$${pair%%:*}; run=$${rest#*:}/$${pair#*:}; \
	    spef=$(SIGNOFF_RUN)/parasitics/$${pair#*:}.spef; \
	    for set in committed:$$sdc handoff:$(HANDOFF)/sdc/$(VIEW)_$$mode.sdc; do \
	        rm -f $(HANDOFF_CHECKS)/$${set%%:*}_$${mode}_$$corner.tsv; \
	        CORNER=$$corner SPEF=$$spef SDC=$${set#*:} NETLIST=$(BUILD)/final/final.v \
	        OUT=$(HANDOFF_CHECKS)/$${set%%:*}_$${mode}_$$corner.tsv $(TIMER) scripts/port_timing.tcl \
	            > $(HANDOFF_CHECKS)/$${set%%:*}_$${mode}_$$corner.log 2>&1 \
	            || { tail -n 20 $(HANDOFF_CHECKS)/$${set%%:*}_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	    rm -f $(HANDOFF_CHECKS)/layout_$${mode}_$$corner.tsv; \
	    CORNER=$$corner SPEF=$$spef SDC=$$sdc FINAL_DB=$(BUILD)/final/final.odb \
	    OUT=$(HANDOFF_CHECKS)/layout_$${mode}_$$corner.tsv $(LAYOUT) scripts/port_timing.tcl \
	        > $(HANDOFF_CHECKS)/layout_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_CHECKS)/layout_$${mode}_$$corner.log; exit 1; }; \
	    python3 scripts/check_views.py sdc --label "$$mode $$corner" --signoff $$run/sta.tsv \
	        --reference $(HANDOFF_CHECKS)/committed_$${mode}_$$corner.tsv \
	        --handoff $(HANDOFF_CHECKS)/handoff_$${mode}_$$corner.tsv \
	        --layout $(HANDOFF_CHECKS)/layout_$${mode}_$$corner.tsv || status=1; \
	done; done; \
	exit $$status

# Each port's arcs in the views of both modes at the slow and fast corners
# against the flat block's own timing of the same paths on sign-off's
# parasitics. The flat session reads the view's constraints with every port
# delay at zero on the port's clock and no uncertainty, so that each slack
# gives the view's figure. The late arcs of each input are timed as the view
# writes them, with the other data inputs at the largest slew that the view
# gives them, and the view's tables are read at the flat block's own port
# slews.
handoff-liberty-check:
	mkdir -p $(HANDOFF_CHECKS)
	status=0; \
	$(MAKE) --no-print-directory handoff-area-check || status=1; \
	for mode in $(LIBERTY_MODES); do \
	    sed -E -e '/^set_(input|output)_delay/{s/ -reference_pin \[get_pins \{[^}]*\}\]//;s/ -(max|min) [0-9.]+/ -\1 0/}' \
	        -e 's/^(set_clock_uncertainty -(setup|hold)) [0-9.]+/\1 0/' \
	        $(HANDOFF_WORK)/model_sdc/$(VIEW)_$$mode.sdc > $(HANDOFF_CHECKS)/arcs_$$mode.sdc; \
	    for pair in $(SIGNOFF_CORNERS); do \
	        corner=$${pair%%:*}; \
	        python3 scripts/check_views.py side-slews --liberty $(HANDOFF)/$(VIEW)_$${mode}_$$corner.lib \
	            --out $(HANDOFF_CHECKS)/side_slews_$${mode}_$$corner.tsv; \
	        CORNER=$$corner SPEF=$(SIGNOFF_RUN)/parasitics/$${pair#*:}.spef SDC=$(HANDOFF_CHECKS)/arcs_$$mode.sdc \
	        SIDE_SLEWS=$(HANDOFF_CHECKS)/side_slews_$${mode}_$$corner.tsv \
	        FINAL_DB=$(BUILD)/final/final.odb OUT=$(HANDOFF_CHECKS)/arcs_$${mode}_$$corner.tsv \
	            $(LAYOUT) scripts/port_timing.tcl > $(HANDOFF_CHECKS)/arcs_$${mode}_$$corner.log 2>&1 \
	            || { tail -n 20 $(HANDOFF_CHECKS)/arcs_$${mode}_$$corner.log; exit 1; }; \
	        python3 scripts/check_views.py liberty --label "$$mode $$corner" --liberty $(HANDOFF)/$(VIEW)_$${mode}_$$corner.lib \
	            --flat $(HANDOFF_CHECKS)/arcs_$${mode}_$$corner.tsv --sdc $(HANDOFF_WORK)/model_sdc/$(VIEW)_$$mode.sdc || status=1; \
	    done; \
	done; \
	exit $$status

# The cell's area in every built and committed Liberty view of the level is
# the die area of its final layout, to the places that the view prints.
AREA_CHECK := python3 scripts/check_views.py area --def $(BUILD)/final/final.def

handoff-area-check:
	status=0; \
	$(AREA_CHECK) --label "$(VIEW) built" $(addprefix --liberty $(HANDOFF)/,$(LIBERTY_VIEWS)) || status=1; \
	$(AREA_CHECK) --label "$(VIEW) committed" $(addprefix --liberty $(VIEWS_DIR)/,$(LIBERTY_VIEWS)) || status=1; \
	exit $$status

# The area check must pass the built views and fail, with the view's line, on
# the timing model writer's own view, whose area is release 1.5's figure, and
# on a built view with its area one unit of the last printed place below the
# die's.
AREA_TEST      := $(HANDOFF_CHECKS)/area_test
AREA_TEST_VIEW := $(VIEW)_func_slow.lib

handoff-area-check-test:
	rm -rf $(AREA_TEST)
	mkdir -p $(AREA_TEST)
	cp $(HANDOFF_WORK)/rsdec_func_slow.lib.part $(AREA_TEST)/writer.lib
	awk '!done && $$1 == "area" && $$2 == ":" { value = $$3; sub(/;$$/, "", value); places = length(value) - index(value, "."); \
	    $$0 = sprintf("    area : %." places "f;", value - 10 ^ -places); done = 1 } 1; END { exit !done }' \
	    $(HANDOFF)/$(AREA_TEST_VIEW) > $(AREA_TEST)/last_place.lib
	status=0; \
	$(AREA_CHECK) --label "$(VIEW) built" --liberty $(HANDOFF)/$(AREA_TEST_VIEW) > $(AREA_TEST)/built.log 2>&1 \
	    || { echo "handoff-area-check-test: the check failed the built $(AREA_TEST_VIEW)"; cat $(AREA_TEST)/built.log; status=1; }; \
	for case in writer last_place; do \
	    if $(AREA_CHECK) --label "$(VIEW) $$case" --liberty $(AREA_TEST)/$$case.lib > $(AREA_TEST)/$$case.log 2>&1; then \
	        echo "handoff-area-check-test: the check passed the $$case view"; status=1; \
	    elif grep -q "^FAIL $$case.lib: area " $(AREA_TEST)/$$case.log; then \
	        echo "handoff-area-check-test: $$case: $$(grep -m 1 "^FAIL $$case.lib: area " $(AREA_TEST)/$$case.log)"; \
	    else \
	        echo "handoff-area-check-test: the $$case view failed without its area line"; cat $(AREA_TEST)/$$case.log; status=1; \
	    fi; \
	done; \
	exit $$status

# The abstract's pins on the sides and layers of the floorplan, its
# obstructions and supply pins, and nothing on TopMetal2
check-lef:
	python3 scripts/check_lef.py --lef $(VIEWS_DIR)/$(VIEW).lef --def $(BUILD)/final/final.def $(LEF_SETTINGS)

# -----------------------------------------------------------------------------
# GDS comparison of a metal-only change
# -----------------------------------------------------------------------------

# A metal-only change may alter the drawn wires and vias of the signal stack
# alone. The pins, labels, fill and obstructions of those layers stay, like
# every other layer and every placed cell.
GDS_BASE        ?= $(BUILD)/final/final.gds
GDS_CHANGED     ?=
GDS_COMPARE_OUT ?= $(BUILD)/gds_compare
WIRING_LAYERS   := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
GDS_COMPARE     := $(PYTHON_EXE) scripts/compare_gds.py --map $(PLATFORM)/sg13g2.map \
                   --layer-properties $(PLATFORM)/sg13g2.lyp --top rsdec --may-differ $(WIRING_LAYERS) --threads 2

.PHONY: gds-compare gds-compare-test

gds-compare: $(GDS_BASE) $(GDS_CHANGED)
	$(GDS_COMPARE) --reference $(GDS_BASE) --changed $(GDS_CHANGED) --out $(GDS_COMPARE_OUT)

# The comparison must pass the base against itself and against a copy with
# one Metal3 box added in a free spot, with Metal3 listed as differing. It
# must fail with status 1 on a copy with one standard cell moved by three
# sites, naming the cell and the base layers that it moved.
GDS_TEST         := $(BUILD)/final/gds_compare_test
GDS_TEST_MOVED   := spare_g31_flop_1
GDS_TEST_SHIFT   := 1.44 0
GDS_TEST_BOX     := 30/0 100 100 101 100.2
GDS_TEST_LAYERS  := Activ.drawing GatPoly.drawing Cont.drawing

gds-compare-test: $(GDS_BASE)
	rm -rf $(GDS_TEST)
	mkdir -p $(GDS_TEST)
	$(PYTHON_EXE) scripts/alter_gds.py --gds $(GDS_BASE) --top rsdec --out $(GDS_TEST)/metal3.gds --add-box $(GDS_TEST_BOX)
	$(PYTHON_EXE) scripts/alter_gds.py --gds $(GDS_BASE) --top rsdec --out $(GDS_TEST)/moved.gds \
	    --move $(GDS_TEST_MOVED) --by $(GDS_TEST_SHIFT)
	status=0; \
	$(GDS_COMPARE) --reference $(GDS_BASE) --changed $(GDS_BASE) --out $(GDS_TEST)/same > $(GDS_TEST)/same.log 2>&1 \
	    || { echo "gds-compare-test: the base against itself failed"; status=1; }; \
	grep -q "^compare_gds: PASS, every layer equal" $(GDS_TEST)/same.log \
	    || { echo "gds-compare-test: the base against itself is not equal on every layer"; status=1; }; \
	$(GDS_COMPARE) --reference $(GDS_BASE) --changed $(GDS_TEST)/metal3.gds --out $(GDS_TEST)/metal3 > $(GDS_TEST)/metal3.log 2>&1 \
	    || { echo "gds-compare-test: the Metal3 copy failed"; status=1; }; \
	grep -q "^Metal3  *30/0  *yes  *differs" $(GDS_TEST)/metal3.log \
	    || { echo "gds-compare-test: the Metal3 copy does not list Metal3 as differing"; status=1; }; \
	$(GDS_COMPARE) --reference $(GDS_BASE) --changed $(GDS_TEST)/moved.gds --out $(GDS_TEST)/moved > $(GDS_TEST)/moved.log 2>&1 \
	    && moved=0 || moved=$$?; \
	[ $$moved -eq 1 ] || { echo "gds-compare-test: the moved copy gave status $$moved, not 1"; status=1; }; \
	grep "^FAIL instance moved: $(GDS_TEST_MOVED) " $(GDS_TEST)/moved.log \
	    || { echo "gds-compare-test: no line names $(GDS_TEST_MOVED) as moved"; status=1; }; \
	layers=$$(grep "^FAIL layers outside the allowed list differ:" $(GDS_TEST)/moved.log) \
	    || { echo "gds-compare-test: no line names the layers outside the allowed list"; status=1; }; \
	echo "$$layers"; \
	for layer in $(GDS_TEST_LAYERS); do \
	    [[ "$$layers" == *" $$layer ("* ]] || { echo "gds-compare-test: $$layer is not named as differing"; status=1; }; \
	done; \
	grep -h "^compare_gds: \(PASS\|FAIL\)" $(GDS_TEST)/same.log $(GDS_TEST)/metal3.log $(GDS_TEST)/moved.log; \
	rm -f $(GDS_TEST)/*.gds; \
	exit $$status

# -----------------------------------------------------------------------------
# Equivalence and early sign-off
# -----------------------------------------------------------------------------

equivalence: $(BUILD)/place/placed.def
	$(EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/place/placed.v $(SYNTH_BUILD)/synth/stages $(SYNTH_BUILD)/synth/files.f

early: $(BUILD)/place/placed.def
	$(foreach config,$(EARLY_CONFIGS),signoff run signoff/$(config).toml --early $(BUILD)/place/placed.def;)

# The sky130 reference is never placed, so its early run reads the netlist.
early-sky130: $(SKY130)/synth/synth.v
	signoff run signoff/rsdec_sky130.toml --early $(SKY130)/synth/synth.v --out build/signoff_early_sky130

# -----------------------------------------------------------------------------
# Netlist simulation: scan shift, four-state and trace comparison
# -----------------------------------------------------------------------------

.PHONY: scan-shift four-state trace-compare

NETSIM          := $(if $(filter rsdec,$(LEVEL)),build/netsim,build/netsim_$(LEVEL))
IHP_CELL_LIB    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SKY130_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ROUTED_NETLIST  := $(BUILD)/final/final.v
SCAN_CHAINS     := $(BUILD)/place/scan_chains.txt

# The routed netlist once it exists, the placed one until then
IHP_NETLIST     := $(if $(wildcard $(ROUTED_NETLIST)),$(ROUTED_NETLIST),$(BUILD)/place/placed.v)
IHP_LAYOUT      := $(if $(wildcard $(ROUTED_NETLIST)),$(BUILD)/final/final.gds,$(BUILD)/place/placed.def)

# Cell models without delays, written from the Liberty functions
$(NETSIM)/ihp_cells.v: $(IHP_CELL_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(NETSIM)/sky130_cells.v: $(SKY130_CELL_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

scan-shift: $(IHP_LAYOUT) $(NETSIM)/ihp_cells.v
	python3 scripts/scan_shift.py --netlist $(IHP_NETLIST) --chains $(SCAN_CHAINS) --design designs/$(LEVEL).json \
	    --cells $(NETSIM)/ihp_cells.v --spare-prefix $(SPARE_PREFIX) --out $(NETSIM)/scan_shift --threads 8

four-state: $(IHP_LAYOUT)
	python3 scripts/four_state.py --netlist $(IHP_NETLIST) --design designs/$(LEVEL).json --out $(NETSIM)/four_state

# Every bench run of the design description, with the trace clocks
trace-compare: $(SKY130)/synth/synth.v $(IHP_LAYOUT) $(NETSIM)/sky130_cells.v $(NETSIM)/ihp_cells.v
	python3 scripts/trace_compare.py --sky130 $(SKY130)/synth/synth.v --ihp $(IHP_NETLIST) \
	    --sky130-cells $(NETSIM)/sky130_cells.v --ihp-cells $(NETSIM)/ihp_cells.v --design designs/$(LEVEL).json \
	    --out $(NETSIM)/trace

# The supply nets' wiring (the DEF's SPECIALNETS: rails, straps, rings and
# their vias) of the final layout must equal the placed layout's, so that no
# later stage and no metal-only change alters the grid. The check must fail on
# a copy of the final DEF with one supply shape moved.
GRID_CHECK       := $(BUILD)/grid_check
GRID_REFERENCE   ?= $(BUILD)/place/placed.def
GRID_CHANGED_DEF ?= $(BUILD)/final/final.def

define special_nets
awk '/^SPECIALNETS /{on=1} on; /^END SPECIALNETS/{exit}' $(1) > $(2)
endef

.PHONY: grid-check grid-check-test

grid-check: $(BUILD)/final/final.gds
	mkdir -p $(GRID_CHECK)
	$(call special_nets,$(GRID_REFERENCE),$(GRID_CHECK)/reference.txt)
	$(call special_nets,$(GRID_CHANGED_DEF),$(GRID_CHECK)/changed.txt)
	test -s $(GRID_CHECK)/reference.txt || { echo "grid-check: no SPECIALNETS in $(GRID_REFERENCE)"; exit 1; }
	cmp $(GRID_CHECK)/reference.txt $(GRID_CHECK)/changed.txt \
	    && echo "grid-check: the supply wiring of $(GRID_CHANGED_DEF) equals $(GRID_REFERENCE)'s ($$(wc -l < $(GRID_CHECK)/changed.txt) lines)"

grid-check-test: $(BUILD)/final/final.gds
	mkdir -p $(GRID_CHECK)
	awk '/^SPECIALNETS /{on=1} on && !done && /ROUTED Metal5/{sub(/\( [0-9]+ /, "( 1 "); done=1} 1' \
	    $(BUILD)/final/final.def > $(GRID_CHECK)/moved.def
	$(MAKE) grid-check GRID_CHECK=$(GRID_CHECK)/test GRID_CHANGED_DEF=$(GRID_CHECK)/moved.def > $(GRID_CHECK)/test.log 2>&1 \
	    && { echo "grid-check-test: the check passed a moved supply shape"; rm -f $(GRID_CHECK)/moved.def; exit 1; } || true
	grep -m 1 "differ" $(GRID_CHECK)/test.log || { echo "grid-check-test: no line names the difference"; exit 1; }
	rm -f $(GRID_CHECK)/moved.def

# The release's layouts stay buildable unchanged: the rebuilt final DEFs of
# the three layouts, and their GDS with the dates zeroed, must equal those
# that sign-off ran on, rsdec's and rsdec_compact's in run signoff_ihp_12 and
# rsdec_sym1024's in run signoff_ihp_13. The check must fail on a copy of
# each DEF with one line changed. The derivatives' layouts are built by their own level's rules, so
# the recipe asks for them first.
LAYOUT_DIGEST  := python3 scripts/layout_digest.py
DIGEST_LEVELS  := rsdec:runs/layout_digests_ihp_12.txt rsdec_compact:runs/layout_digests_compact_12.txt \
                  rsdec_sym1024:runs/layout_digests_sym1024_13.txt
DIGEST_CHECK   := build/digest_check
.PHONY: release-digests release-digests-test

release-digests: build/rsdec/final/final.gds
	$(MAKE) LEVEL=rsdec_compact final
	$(MAKE) LEVEL=rsdec_sym1024 final
	mkdir -p $(DIGEST_CHECK)
	status=0; for item in $(DIGEST_LEVELS); do \
	    level=$${item%%:*}; expect=$${item#*:}; echo "release-digests: $$level against $$expect"; \
	    $(LAYOUT_DIGEST) --expect $$expect --def build/$$level/final/final.def --gds build/$$level/final/final.gds \
	        > $(DIGEST_CHECK)/$$level.txt 2>&1 || status=1; cat $(DIGEST_CHECK)/$$level.txt; \
	done; exit $$status

release-digests-test: build/rsdec/final/final.gds
	$(MAKE) LEVEL=rsdec_compact final
	$(MAKE) LEVEL=rsdec_sym1024 final
	mkdir -p $(DIGEST_CHECK)
	for item in $(DIGEST_LEVELS); do \
	    level=$${item%%:*}; expect=$${item#*:}; \
	    sed '0,/^DESIGN /s/^DESIGN .*/DESIGN rsdec_changed ;/' build/$$level/final/final.def > $(DIGEST_CHECK)/changed.def; \
	    if $(LAYOUT_DIGEST) --expect $$expect --def $(DIGEST_CHECK)/changed.def --gds build/$$level/final/final.gds \
	        > $(DIGEST_CHECK)/test_$$level.log 2>&1; then \
	        echo "release-digests-test: the check passed a changed DEF of $$level"; rm -f $(DIGEST_CHECK)/changed.def; exit 1; fi; \
	    grep "^FAIL def digest" $(DIGEST_CHECK)/test_$$level.log || { echo "release-digests-test: no line names the DEF of $$level"; exit 1; }; \
	done
	rm -f $(DIGEST_CHECK)/changed.def

# Every bench run with the internal timing checks bound in, then the long run:
# both counters of a channel driven to saturation (about 70 ms of core time).
.PHONY: bench-long
bench-long:
	BENCH_OUT=build/tb/long BENCH_MORE='+test=saturation' tb/run.sh

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

model-test:
	python3 -m pytest -q model

bench:
	signoff run signoff/rsdec.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/rsdec_150.toml --only lock,design,bench

unit-benches:
	tb/unit/run_all.sh
	tb/unit/output_mutants.sh
	tb/unit/search_mutants.sh
	tb/unit/ring_mutants.sh
	tb/unit/sym_store_mutants.sh
	tb/reset/run.sh -o build/reset
	tb/reset/reset_mutants.sh build/reset_mutants

# The four-state bench on each design's RTL alone, without a layout
.PHONY: four-state-rtl
four-state-rtl:
	python3 scripts/four_state.py --design designs/rsdec.json --out build/four_state_rtl/rsdec
	python3 scripts/four_state.py --design designs/rsdec_sym1024.json --out build/four_state_rtl/rsdec_sym1024

ci: model-test bench unit-benches four-state-rtl ci-flow equivalence early early-sky130 ci-compact ci-sym1024

# The compact derivative's placed layout, its flow checks and its early sign-off
.PHONY: ci-compact
ci-compact:
	signoff run signoff/rsdec_compact.toml --only lock,design
	$(MAKE) LEVEL=rsdec_compact ci-flow early

# The symbol macro derivative's placed layout, its flow checks and its early
# sign-off. Its RTL differs from rsdec's by its define, so the bench runs on it too.
.PHONY: ci-sym1024
ci-sym1024:
	signoff run signoff/rsdec_sym1024.toml --only lock,design,bench
	$(MAKE) LEVEL=rsdec_sym1024 ci-flow early

# The sky130 reference is synthesized only. Its netlist is linked into an
# unplaced database for the checks that need no layout.
reference-db: $(SKY130)/synth/synth.v
	mkdir -p $(SKY130)/reference
	OUT_DIR=$(SKY130)/reference NETLIST=$< $(LAYOUT) flow/reference_db.tcl > $(SKY130)/reference/reference.log 2>&1

# The whole chain from a clean build folder to the GDS and the hand-off views
# of rsdec and of both derivatives, then the project's own measurements and
# long benches, every sign-off check of both grades and of each derivative
# with the figures recorded, the hand-off views against those runs, and the
# release bars, one sign-off run at a time. A failing check does not stop the
# others; the target fails at the end. A derivative whose layout fails skips
# its own checks, and its sign-off runs fail. The reference runs whole, with
# the checks that need a layout on the pending list, and its constraint checks
# by --early on its netlist. COMPACT_CHECKS run on each derivative.
COMPACT_CHECKS := measurements clock-report-test memory-input-paths spare-readiness spare-readiness-test worst-paths \
                  check-lef scan-shift four-state trace-compare grid-check grid-check-test clock-root-check \
                  clock-root-check-test clock-tree-report pin-check pin-check-test handoff-area-check-test

signoff:
	rm -rf build/rsdec build/rsdec_compact build/rsdec_sym1024 $(SKY130)
	status=0; \
	start=$$(date +%s); \
	$(MAKE) -k ci || status=1; \
	echo "signoff: make ci took $$(( $$(date +%s) - start )) s"; \
	$(MAKE) final parasitics layout-picture handoff synth-sky130 reference-db || exit 1; \
	for target in measurements clock-report-test memory-input-paths spare-readiness spare-readiness-test worst-paths \
	    check-lef scan-shift four-state trace-compare bench-long \
	    gds-compare-test grid-check grid-check-test clock-root-check clock-root-check-test clock-tree-report \
	    pin-check pin-check-test handoff-area-check-test gating-equivalence release-digests release-digests-test; do \
	    $(MAKE) $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	for level in rsdec_compact rsdec_sym1024; do \
	    $(MAKE) LEVEL=$$level final parasitics layout-picture handoff \
	        || { echo "signoff: the layout or hand-off views of $$level failed"; status=1; continue; }; \
	    for target in $(COMPACT_CHECKS); do \
	        $(MAKE) LEVEL=$$level $$target || { echo "signoff: $$target of $$level failed"; status=1; }; \
	    done; \
	done; \
	signoff run signoff/rsdec_sym1024.toml --record --out build/signoff_full_sym1024 || status=1; \
	for target in handoff-sdc-check handoff-liberty-check; do \
	    $(MAKE) LEVEL=rsdec_sym1024 $$target SIGNOFF_RUN=build/signoff_full_sym1024 \
	        || { echo "signoff: $$target of rsdec_sym1024 failed"; status=1; }; \
	done; \
	$(MAKE) LEVEL=rsdec_sym1024 scan-enable SCAN_ENABLE_RUN=build/signoff_full_sym1024 \
	    || { echo "signoff: scan-enable of rsdec_sym1024 failed"; status=1; }; \
	$(MAKE) LEVEL=rsdec_sym1024 power-breakdown POWER_RUN=build/signoff_full_sym1024 POWER_HZ=137e6 \
	    || { echo "signoff: power-breakdown of rsdec_sym1024 failed"; status=1; }; \
	signoff run signoff/rsdec.toml --record --out build/signoff_full || status=1; \
	signoff run signoff/rsdec_150.toml --record --out build/signoff_full_150 || status=1; \
	for target in handoff-sdc-check handoff-liberty-check; do \
	    $(MAKE) $$target SIGNOFF_RUN=build/signoff_full SIGNOFF_RUN_150=build/signoff_full_150 \
	        || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	$(MAKE) scan-enable SCAN_ENABLE_RUN=build/signoff_full || { echo "signoff: scan-enable failed"; status=1; }; \
	$(MAKE) power-breakdown POWER_RUN=build/signoff_full POWER_HZ=137e6 || { echo "signoff: power-breakdown failed"; status=1; }; \
	$(MAKE) power-breakdown POWER_RUN=build/signoff_full_150 POWER_HZ=150e6 || { echo "signoff: power-breakdown failed"; status=1; }; \
	signoff run signoff/rsdec_compact.toml --record --out build/signoff_full_compact || status=1; \
	for target in handoff-sdc-check handoff-liberty-check; do \
	    $(MAKE) LEVEL=rsdec_compact $$target SIGNOFF_RUN=build/signoff_full_compact \
	        || { echo "signoff: $$target of rsdec_compact failed"; status=1; }; \
	done; \
	$(MAKE) LEVEL=rsdec_compact scan-enable SCAN_ENABLE_RUN=build/signoff_full_compact \
	    || { echo "signoff: scan-enable of rsdec_compact failed"; status=1; }; \
	$(MAKE) LEVEL=rsdec_compact power-breakdown POWER_RUN=build/signoff_full_compact POWER_HZ=137e6 \
	    || { echo "signoff: power-breakdown of rsdec_compact failed"; status=1; }; \
	signoff run signoff/rsdec_sym1024.toml --release --out build/signoff_release_sym1024 || status=1; \
	signoff run signoff/rsdec.toml --release --out build/signoff_release || status=1; \
	signoff run signoff/rsdec_150.toml --release --out build/signoff_release_150 || status=1; \
	signoff run signoff/rsdec_compact.toml --release --out build/signoff_release_compact || status=1; \
	signoff run signoff/rsdec_sky130.toml --record --out build/signoff_full_sky130 || status=1; \
	signoff run signoff/rsdec_sky130.toml --early $(SKY130)/synth/synth.v --out build/signoff_early_sky130 || status=1; \
	exit $$status

FORCE:
