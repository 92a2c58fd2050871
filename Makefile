# Potomac-VSA build

include tools/tools.mk

DESIGN := potomac
BUTTERFLIES ?= 1
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
BUILD_DIR ?= build/$(DESIGN)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 4
# Extra sign-off options for the whole run, such as --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

# The frozen RTL and testbench are release 1.0.1's. Later releases apply these patches to a copy,
# release 1.2's first and then release 1.3's.
ECO_PATCHES := eco/dead_neighbor.patch eco/case_folder.patch eco/held_read.patch eco/exact_store.patch \
	eco/small_estimates.patch
METAL_PATCHES := $(ECO_PATCHES) eco/flat_floor.patch eco/flat_floor_bench.patch

export DESIGN BUTTERFLIES BUILD_DIR RTL_FILES SYNTH_THREADS EQUIV_THREADS

SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl flow/platform.tcl constraints/func.sdc tools/tools.mk
# A derivative's settings file, read by every stage after the stage's own settings
VARIANT_SETTINGS ?=
export VARIANT_SETTINGS
COMMON := flow/platform.tcl flow/common.tcl constraints/func.sdc constraints/scan.sdc tools/tools.mk $(VARIANT_SETTINGS)
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

.PHONY: all synth floorplan pdn scan global_place stitch place ci-flow equivalence early \
        check-floorplan image eco-image cts route gds routed-signoff eco signoff views clean

all: place

# Run a stage unless the hash of its inputs, its command and the tool versions equals the one
# that its last good run left: $(1) stage, $(2) input files, $(3) command. Parasitics are hashed
# without the date that each extraction writes into them.
define stage
	@mkdir -p $(BUILD_DIR)
	@key=$$( { for file in $(2); do case $$file in \
		*.spef) echo "$$(grep -v '^\*DATE ' $$file | sha256sum | cut -c1-64)  $$file" ;; \
		*) sha256sum $$file ;; esac; done; echo '$(3) $(TOOL_VERSIONS) BUTTERFLIES=$(BUTTERFLIES)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(BUILD_DIR)/$(1).key ] && [ "$$(cat $(BUILD_DIR)/$(1).key)" = "$$key" ]; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(BUILD_DIR)/$(1).key; \
		echo "$(1): running, log in $(BUILD_DIR)/$(1).log"; \
		start=$$(date +%s); \
		if ! ( $(3) ) > $(BUILD_DIR)/$(1).log 2>&1; then \
			tail -20 $(BUILD_DIR)/$(1).log; \
			echo "$(1): FAILED"; \
			exit 1; \
		fi; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
		echo $$key > $(BUILD_DIR)/$(1).key; \
	fi
endef

synth:
	$(call stage,synth,$(SYNTH_INPUTS),\
		mkdir -p $(SYNTH_DIR) && SYNTH_DIR=$(SYNTH_DIR) $(SYNTHESIZE))
	@grep -h "cells," $(BUILD_DIR)/synth.log | tail -1

floorplan: synth
	$(call stage,floorplan,$(BUILD_DIR)/synth.key flow/floorplan.tcl flow/settings/floorplan.tcl $(COMMON),\
		NETLIST=$(NETLIST) $(LAYOUT) flow/floorplan.tcl)
	@grep -h "^Floorplan:" $(BUILD_DIR)/floorplan.log

# The bump sources that the grid stage writes, as the sign-off configuration includes them
POWER_SOURCES ?= signoff/power_sources.toml

pdn: floorplan
	$(call stage,pdn,$(BUILD_DIR)/floorplan.key flow/pdn.tcl flow/settings/pdn.tcl flow/settings/floorplan.tcl $(COMMON),\
		$(LAYOUT) flow/pdn.tcl)
	@cmp -s $(BUILD_DIR)/reports/power_sources.toml $(POWER_SOURCES) || \
		{ echo "pdn: the bump sources differ from $(POWER_SOURCES); copy the new file after review"; exit 1; }

scan: pdn
	$(call stage,scan,$(BUILD_DIR)/pdn.key flow/scan_swap.tcl flow/settings/scan.tcl $(COMMON),\
		$(LAYOUT) flow/scan_swap.tcl)

global_place: scan
	$(call stage,global_place,$(BUILD_DIR)/scan.key flow/global_place.tcl flow/settings/global_place.tcl $(COMMON),\
		$(LAYOUT) flow/global_place.tcl)

stitch: global_place
	$(call stage,stitch,$(BUILD_DIR)/global_place.key flow/stitch.tcl flow/settings/scan.tcl flow/settings/global_place.tcl $(COMMON),\
		$(LAYOUT) flow/stitch.tcl)

place: stitch
	$(call stage,place,$(BUILD_DIR)/stitch.key flow/detail_place.tcl flow/place_spares.tcl flow/spare_cells.tcl flow/settings/detail_place.tcl flow/settings/global_place.tcl flow/settings/floorplan.tcl flow/settings/spares.tcl $(COMMON),\
		$(LAYOUT) flow/detail_place.tcl)
	@cat $(BUILD_DIR)/reports/6_place_timing.txt | head -4

# Continuous integration goes through global placement, stitching and legalization
ci-flow: place

# Prove the last netlist equal to the RTL
equivalence: place
	$(call stage,equivalence,$(BUILD_DIR)/place.key $(BUILD_DIR)/synth.key tools/equiv.sh tools/equiv.yaml flow/platform.tcl $(RTL_FILES),\
		NETLIST=$(BUILD_DIR)/6_place.v STAGES=$(SYNTH_DIR)/stages OUT=$(BUILD_DIR)/equivalence $(EQUIVALENCE))
	@tail -1 $(BUILD_DIR)/equivalence.log

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD_DIR)/6_place.def

check-floorplan: place
	DEF=$(BUILD_DIR)/6_place.def $(LAYOUT) scripts/check_floorplan.tcl

image: place
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD_DIR)/6_place.def IMAGE=$(BUILD_DIR)/layout_full.png WIDTH=2400 \
		openroad -no_init -exit scripts/layout_image.tcl
	convert $(BUILD_DIR)/layout_full.png -resize 800x $(BUILD_DIR)/layout.png

# Global-route overflow of the routing stage by unit, layer and strap, and hold at the capture and
# result inputs at FF, on the sign-off parasitics of PARASITICS or on the flow's estimates
.PHONY: route-overflow hold-trace
route-overflow: route
	@mkdir -p $(BUILD_DIR)/overflow
	STAGE_ODB=$(BUILD_DIR)/8_global_route.odb CONGESTION=$(BUILD_DIR)/reports/8_congestion.rpt \
		OUT=$(BUILD_DIR)/overflow/edges.tsv $(LAYOUT) scripts/route_overflow.tcl > $(BUILD_DIR)/overflow/edges.log 2>&1 || \
		{ tail -5 $(BUILD_DIR)/overflow/edges.log; exit 1; }
	python3 scripts/route_overflow.py --edges $(BUILD_DIR)/overflow/edges.tsv --def $(BUILD_DIR)/8_global_route.def

HOLD_STAGE ?= 7_cts
HOLD_PARASITICS ?= placement
hold-trace:
	@mkdir -p $(BUILD_DIR)/hold
	STAGE_ODB=$(BUILD_DIR)/$(HOLD_STAGE).odb PARASITICS=$(HOLD_PARASITICS) OUT=$(BUILD_DIR)/hold/$(HOLD_STAGE).rpt \
		$(LAYOUT) scripts/hold_trace.tcl > $(BUILD_DIR)/hold/$(HOLD_STAGE).log 2>&1 || \
		{ tail -5 $(BUILD_DIR)/hold/$(HOLD_STAGE).log; exit 1; }
	python3 scripts/hold_trace.py $(BUILD_DIR)/hold/$(HOLD_STAGE).rpt

# Own checks: unknown outputs after reset, scan flush, Vt share, clock-gated share, clock tree, IR map.
# CHECK_STAGE and CHECK_CTS_STAGE name the flow stages that the checks need, and are left
# empty for a layout that another stage built.
CHECK_NETLIST ?= $(BUILD_DIR)/6_place.v
CHECK_DEF ?= $(BUILD_DIR)/6_place.def
CTS_DEF ?= $(BUILD_DIR)/7_cts.def
SPEF ?=
CHECK_STAGE ?= place
CHECK_CTS_STAGE ?= cts
CHECK_RTL ?= rtl
IR_FOLDER ?= build/signoff/$(DESIGN)/ir

.PHONY: reset-x reset-x-netlist scan-shift vt-share clock-tree ir-map capture-figures

reset-x: $(RTL_FILES) tb/reset_x_tb.sv tb/models/fakeram7_2048x39.v tb/models/fakeram7_256x256.v
	SIM_FOURSTATE=$(SIM_FOURSTATE) python3 scripts/reset_x_check.py --rtl $(CHECK_RTL) --seed 1 --work $(BUILD_DIR)/reset_x

reset-x-netlist: $(CHECK_STAGE)
	SIM_FOURSTATE=$(SIM_FOURSTATE) python3 scripts/reset_x_check.py $(CHECK_NETLIST) --seed 1 --work $(BUILD_DIR)/reset_x_netlist

scan-shift: $(CHECK_STAGE)
	SIM_FOURSTATE=$(SIM_FOURSTATE) python3 scripts/scan_shift_check.py $(CHECK_NETLIST) \
		--chains $(BUILD_DIR)/reports/scan_chains.txt --seed 1 --work $(BUILD_DIR)/scan_shift

vt-share: $(CHECK_STAGE)
	python3 scripts/vt_share_check.py $(CHECK_DEF)

clock-gate-share: $(CHECK_STAGE)
	python3 scripts/clock_gate_share.py $(CHECK_NETLIST)

clock-tree: $(CHECK_CTS_STAGE)
	LAYOUT=$(CTS_DEF) $(if $(SPEF),SPEF=$(SPEF)) $(if $(SPEF_SS),SPEF_SS=$(SPEF_SS) SPEF_TT=$(SPEF_TT) SPEF_FF=$(SPEF_FF)) \
		openroad -threads 4 -no_init -exit scripts/clock_tree_check.tcl

ir-map:
	python3 scripts/ir_map.py --folder $(IR_FOLDER) --out $(BUILD_DIR)/ir_map

# Capture placement figures at placement, and on a global route of the clock tree stage
capture-figures: cts
	@for stage in 6_place 7_cts; do \
		STAGE=$$stage $(LAYOUT) scripts/capture_figures.tcl > $(BUILD_DIR)/capture_figures_$$stage.log 2>&1 || \
			{ tail -5 $(BUILD_DIR)/capture_figures_$$stage.log; echo "capture-figures: $$stage FAILED"; exit 1; }; \
		echo "capture-figures: $$stage"; cat $(BUILD_DIR)/reports/capture_figures_$$stage.txt; \
	done

cts: place
	$(call stage,cts,$(BUILD_DIR)/place.key flow/cts.tcl flow/settings/cts.tcl flow/settings/global_place.tcl $(LAYOUT_HOOKS) $(COMMON),\
		$(LAYOUT) flow/cts.tcl)
	@head -4 $(BUILD_DIR)/reports/7_cts_timing.txt

route: cts
	$(call stage,route,$(BUILD_DIR)/cts.key flow/route.tcl flow/settings/route.tcl flow/settings/cts.tcl flow/settings/global_place.tcl $(LAYOUT_HOOKS) $(COMMON),\
		$(LAYOUT) flow/route.tcl)
	@head -4 $(BUILD_DIR)/reports/9_route_timing.txt

gds: route
	$(call stage,gds,$(BUILD_DIR)/route.key flow/finish.tcl flow/gds_merge.py flow/settings/finish.tcl flow/settings/cts.tcl $(COMMON),\
		$(LAYOUT) flow/finish.tcl)

# Extract and time the routed design once, for the ECO's parasitics. The number of sign-off jobs
# changes no result, so it is read from the environment and stays out of the stage's key:
# otherwise make views after make signoff with another SIGNOFF_CORES would rerun this stage and
# the ECO, and write a new GDS (with a new time stamp) under the finished sign-off run.
ROUTED_SIGNOFF := build/signoff/$(DESIGN)-routed
export SIGNOFF_CORES
routed-signoff: gds
	$(call stage,routed-signoff,$(BUILD_DIR)/gds.key $(SIGNOFF_CONFIG) constraints/func.sdc constraints/shift.sdc,\
		signoff run $(SIGNOFF_CONFIG) -D final=10_final -j $$SIGNOFF_CORES --only slack --out $(ROUTED_SIGNOFF); \
		test -f $(ROUTED_SIGNOFF)/parasitics/SS.spef -a -f $(ROUTED_SIGNOFF)/parasitics/TT.spef -a -f $(ROUTED_SIGNOFF)/parasitics/FF.spef)

eco: routed-signoff
	$(call stage,eco,$(BUILD_DIR)/routed-signoff.key flow/eco.tcl flow/gds_merge.py flow/settings/route.tcl flow/settings/cts.tcl flow/settings/finish.tcl flow/settings/global_place.tcl $(LAYOUT_HOOKS) $(COMMON),\
		PARASITICS=$(ROUTED_SIGNOFF)/parasitics $(LAYOUT) flow/eco.tcl)
	@head -4 $(BUILD_DIR)/reports/11_eco_timing.txt

# Run the release's whole sign-off and the project's own checks on its layout. A run's exit
# status goes through a file, because a pipe into tee would hand make the status of tee.
SIGNOFF_OUT := build/signoff/$(DESIGN)
OWN_CHECKS ?= reset-x reset-x-netlist scan-shift vt-share clock-gate-share clock-tree ir-map

# Run one configuration and the own checks: $(1) configuration, $(2) its output folder, $(3)
# the build folder for its log and status, $(4) the own checks' settings
define signoff_run
	mkdir -p $(2) $(3); rm -f $(3)/signoff.status; \
	{ signoff run $(1) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(2); \
		echo $$? > $(3)/signoff.status; } 2>&1 | tee $(3)/signoff.log; \
	run_status=$$(cat $(3)/signoff.status 2>/dev/null || echo missing); \
	verdict=$$(grep -h "^SIGNOFF " $(3)/signoff.log | tail -1 | cut -d' ' -f2); \
	$(MAKE) $(OWN_CHECKS) $(4) || { echo "signoff: an own check failed on the layout of $(1)"; status=1; }; \
	case "$$run_status:$$verdict" in \
		0:PASS) echo "signoff: $(1) SIGNOFF PASS" ;; \
		0:OPEN) echo "signoff: $(1) SIGNOFF OPEN, every failure is in signoff/pending" ;; \
		*) echo "signoff: $(1) failed or could not be read (exit $$run_status, verdict '$$verdict')"; status=1 ;; \
	esac
endef

# Release 1.4 is built from the patched copy, from synthesis to the ECO stage
signoff: exact-eco
	@status=0; \
	$(call signoff_run,$(EXACT_SIGNOFF_CONFIG),$(EXACT_SIGNOFF_OUT),$(EXACT_DIR),$(EXACT_VARS) \
		CHECK_NETLIST=$(EXACT_DIR)/11_eco.v CHECK_DEF=$(EXACT_DIR)/11_eco.def CTS_DEF=$(EXACT_DIR)/11_eco.def \
		SPEF_SS=$(EXACT_SIGNOFF_OUT)/parasitics/SS.spef SPEF_TT=$(EXACT_SIGNOFF_OUT)/parasitics/TT.spef \
		SPEF_FF=$(EXACT_SIGNOFF_OUT)/parasitics/FF.spef); \
	if [ $$status -eq 0 ]; then echo "signoff: the configuration and every own check passed"; fi; \
	exit $$status

# Write the hand-off views from a final layout and its whole sign-off run, then load each back
PYTHON_EXE ?= python3
VIEWS_RUN := $(SIGNOFF_OUT)/report.json $(foreach corner,SS TT FF,$(SIGNOFF_OUT)/parasitics/$(corner).spef) \
	$(foreach net,VDD VSS,$(SIGNOFF_OUT)/ir/$(net).voltage.csv $(SIGNOFF_OUT)/ir/$(net).current.csv) \
	$(foreach mode,func shift,$(foreach corner,SS TT FF,$(foreach file,effective.sdc sta.tsv,\
		$(SIGNOFF_OUT)/timing/$(mode)/$(corner)/$(file))))
VIEWS_SCRIPTS := flow/views.tcl scripts/resolve_sdc.tcl scripts/latency_free_arcs.py scripts/ir_map.py scripts/views_check.py scripts/views_check.tcl \
	constraints/shift.sdc $(COMMON)

# $(1) stage, $(2) the layout's stage key, $(3) the layout's file stem, $(4) its sign-off run,
# $(5) that run's files
define write_views
	@for file in $(5); do \
		test -s $$file || { echo "$(1): $$file is missing, make signoff writes it"; exit 1; }; \
	done
	$(call stage,$(1),$(2) $(5) $(VIEWS_SCRIPTS),\
		rm -rf $(BUILD_DIR)/views $(BUILD_DIR)/views_work && \
		for corner in SS TT FF; do for mode in func shift; do \
			CORNER=$$corner MODE=$$mode LAYOUT_STEM=$(3) SIGNOFF_RUN=$(4) $(LAYOUT) flow/views.tcl || exit 1; \
		done; done && \
		python3 scripts/ir_map.py --folder $(4)/ir --out $(BUILD_DIR)/views && \
		VIEWS_TIMER="$(LAYOUT)" $(PYTHON_EXE) scripts/views_check.py --views $(BUILD_DIR)/views --work $(BUILD_DIR)/views_work --signoff $(4))
	@cat $(BUILD_DIR)/views/model_vs_layout.txt
endef

# The views sessions are short reads of the final database, so two threads serve. The setting
# is private, because the stages before keep their own thread count in their keys.
.PHONY: release-views
views: exact-release-views

release-views: private LAYOUT_THREADS = 2
release-views: eco
	$(call write_views,views,$(BUILD_DIR)/eco.key,11_eco,$(SIGNOFF_OUT),$(VIEWS_RUN))

# Write the integration notes' tables, pins and scan chains among them, the README's layout
# picture and the IR maps from the release's views. A views stage's key exists only after its
# check passed.
.PHONY: handoff-docs
handoff-docs:
	@test -s $(EXACT_DIR)/views.key || { echo "handoff-docs: no checked views in $(EXACT_DIR)/views, run make views"; exit 1; }
	python3 scripts/handoff_docs.py --views $(EXACT_DIR)/views --out doc --pins-and-chains

# Copy the frozen RTL and testbench into folder $(1) and apply the patches $(2) to the copy. A
# hunk that needs an offset or fuzz stops the stage, because the patches must match the frozen
# files line for line.
define patched_copy
		rm -rf $(1)/rtl $(1)/tb && mkdir -p $(1)/rtl $(1)/tb && \
		cp rtl/*.v $(1)/rtl/ && cp tb/*.sv $(1)/tb/ && \
		for patch in $(2); do \
			echo "applying $$patch"; \
			patch -p1 -F0 --batch --no-backup-if-mismatch -d $(1) -i "$$PWD/$$patch" > $(1)/patch.out; \
			status=$$?; cat $(1)/patch.out; \
			if [ $$status -ne 0 ] || grep -q -i "offset\|fuzz" $(1)/patch.out; then \
				echo "$$patch does not apply cleanly to the frozen files"; exit 1; \
			fi; \
		done
endef

# Decap cells and their capacitance between VDD and VSS in a final layout. Set DECAP_BEFORE_DEF
# and DECAP_FILLERS to compare it with a layout before spares and check the report of removed
# fill against both. Each corner's voltage and temperature come from its Liberty.
DECAP_DEF ?= build/exact/11_eco.def
DECAP_BEFORE_DEF ?=
DECAP_FILLERS ?=
DECAP_DIR ?= build/exact/decap
DECAP_MASTERS := $(foreach size,1 2 4 6 10,$(foreach flavour,L R SL,DECAPx$(size)_ASAP7_75t_$(flavour)))
DECAP_CORNERS = $(foreach corner,TT SS FF,$(corner)=$(shell echo 'source flow/platform.tcl; puts [lindex [corner_libs $(corner)] 0]' | tclsh))

.PHONY: decap-figures
decap-figures:
	@for file in $(DECAP_DEF) $(DECAP_BEFORE_DEF) $(DECAP_FILLERS); do \
		test -s $$file || { echo "decap-figures: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(DECAP_DIR)
	python3 scripts/decap_capacitance.py $(DECAP_MASTERS) $(addprefix --corner ,$(DECAP_CORNERS)) \
		--work $(DECAP_DIR) --out $(DECAP_DIR)/capacitance.tsv
	python3 scripts/decap_count.py --def $(DECAP_DEF) $(if $(DECAP_BEFORE_DEF),--before $(DECAP_BEFORE_DEF)) \
		$(if $(DECAP_FILLERS),--fillers $(DECAP_FILLERS)) --capacitance $(DECAP_DIR)/capacitance.tsv \
		--out $(DECAP_DIR)/figures.tsv

clean:
	rm -rf $(BUILD_DIR)


# Two-butterfly derivative: release 1.2's function with release 1.4's exact error sum, the frozen
# RTL and testbench with the ECO's patches, the top's butterfly count at 2, release 1.4's RTL
# mend and the derivative's test of it. It has its own build folder, settings file and sign-off
# configuration, and runs the release's stage targets through a second make.
B2_DIR := build/potomac_b2
B2_PATCHES = $(ECO_PATCHES) derivative/two_butterflies.patch eco/exact_error.patch derivative/exact_error_bench.patch
B2_SETTINGS := flow/settings/potomac_b2.tcl
B2_SIGNOFF_CONFIG := signoff/potomac_b2.toml
B2_SIGNOFF_OUT := build/signoff/potomac_b2
B2_RTL_FILES := $(addprefix $(B2_DIR)/,$(sort $(wildcard rtl/*.v)))
B2_VARS = BUILD_DIR=$(B2_DIR) BUTTERFLIES=2 RTL_FILES="$(B2_RTL_FILES)" VARIANT_SETTINGS=$(B2_SETTINGS) \
	SIGNOFF_CONFIG=$(B2_SIGNOFF_CONFIG) SIGNOFF_OUT=$(B2_SIGNOFF_OUT) ROUTED_SIGNOFF=$(B2_SIGNOFF_OUT)-routed \
	CHECK_RTL=$(B2_DIR)/rtl IR_FOLDER=$(B2_SIGNOFF_OUT)/ir POWER_SOURCES=signoff/potomac_b2.power_sources.toml

.PHONY: b2-rtl b2-signoff b2-bench unit-cells

# Decaps of the derivative's final layout alone
B2_DECAP_DEF ?= $(B2_DIR)/11_eco.def
.PHONY: b2-decap-figures
b2-decap-figures:
	@$(MAKE) --no-print-directory decap-figures DECAP_DEF=$(B2_DECAP_DEF) DECAP_BEFORE_DEF= DECAP_FILLERS= \
		DECAP_DIR=$(B2_DIR)/decap

# Synthesize each top-level unit of the derivative's RTL alone, at one and two butterflies, for
# the size by unit
UNITS := capture derotator fft tone tone_store sequencer summary regs ahb_port
unit-cells: b2-rtl
	@mkdir -p build/units
	@for count in 1 2; do \
		for unit in $(UNITS); do \
			UNIT=$$unit BUTTERFLIES=$$count RTL_FILES="$$(ls $(B2_DIR)/rtl/*.v | tr '\n' ' ')" \
				$(UNIT_SYNTHESIZE) > build/units/$$unit.$$count.log 2>&1 || \
				{ echo "unit-cells: $$unit at $$count butterflies FAILED, see build/units/$$unit.$$count.log"; exit 1; }; \
			cells=$$(awk '$$1 == "cells" {print $$2}' build/units/$$unit.$$count.log); \
			test -n "$$cells" || { echo "unit-cells: no cell count in build/units/$$unit.$$count.log"; exit 1; }; \
			echo "unit-cells: butterflies $$count $$unit $$cells cells, $$(awk '$$1 == "registers" {print $$2}' build/units/$$unit.$$count.log) registers, $$(awk '$$1 == "area" {print $$2}' build/units/$$unit.$$count.log) um2 with macros"; \
		done; \
	done

# Copy the frozen files and apply the patches, as for the ECO
b2-rtl: private BUILD_DIR := $(B2_DIR)
b2-rtl:
	$(call stage,b2-rtl,$(sort $(wildcard rtl/*.v tb/*.sv)) $(B2_PATCHES),$(call patched_copy,$(B2_DIR),$(B2_PATCHES)))

# Any stage target of the release on the derivative: make b2-synth, b2-place, b2-route, b2-eco
b2-%: b2-rtl
	@$(MAKE) --no-print-directory $* $(B2_VARS)

b2-bench: b2-rtl
	signoff run $(B2_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out $(B2_SIGNOFF_OUT)-bench

# Run the derivative's error_sum on its RTL without release 1.4's mend, with its own testbench. It
# must fail, and on word 3 alone, so the sign-off run's own verdict is left to the judging step.
B2_OLD_DIR := $(B2_DIR)/old_rtl
B2_OLD_PATCHES := $(filter-out eco/exact_error.patch,$(B2_PATCHES))
B2_ERROR_SUM_RUN := +test=error_sum +cases=derivative/cases
.PHONY: b2-bench-old-rtl
b2-bench-old-rtl: b2-rtl
	@$(call patched_copy,$(B2_OLD_DIR),$(B2_OLD_PATCHES))
	python3 scripts/exact_old_rtl.py configure --design derivative/design.json --config $(B2_SIGNOFF_CONFIG) \
		--source $(B2_DIR) --copy $(B2_OLD_DIR) --work $(B2_OLD_DIR) --run "$(B2_ERROR_SUM_RUN)"
	-signoff run $(B2_OLD_DIR)/$(notdir $(B2_SIGNOFF_CONFIG)) -j $(SIGNOFF_CORES) --only design,bench \
		--out $(B2_SIGNOFF_OUT)-old-rtl
	python3 scripts/exact_old_rtl.py judge --bench $(B2_SIGNOFF_OUT)-old-rtl/bench --run "$(B2_ERROR_SUM_RUN)" \
		--label "the derivative's RTL without the mend"

# The whole sign-off run on the derivative's final layout, and the own checks on it
b2-signoff: b2-eco
	@status=0; \
	$(call signoff_run,$(B2_SIGNOFF_CONFIG),$(B2_SIGNOFF_OUT),$(B2_DIR),$(B2_VARS) \
		CHECK_NETLIST=$(B2_DIR)/11_eco.v CHECK_DEF=$(B2_DIR)/11_eco.def CTS_DEF=$(B2_DIR)/11_eco.def \
		SPEF_SS=$(B2_SIGNOFF_OUT)/parasitics/SS.spef SPEF_TT=$(B2_SIGNOFF_OUT)/parasitics/TT.spef \
		SPEF_FF=$(B2_SIGNOFF_OUT)/parasitics/FF.spef); \
	exit $$status

# The derivative's tables, layout picture and IR maps, from the views that make b2-release-views
# writes and checks. Its pin and scan chain tables are generated as well, because its pins and
# chains differ from those that the release's notes give by hand.
.PHONY: handoff-docs-b2
handoff-docs-b2:
	@test -s $(B2_DIR)/views.key || { echo "handoff-docs-b2: no checked views in $(B2_DIR)/views, run make b2-release-views"; exit 1; }
	python3 scripts/handoff_docs.py --views $(B2_DIR)/views --out doc --suffix _b2 --pins-and-chains \
		--target handoff-docs-b2 --views-target b2-release-views


# Release 1.4, word 3's exact error sum, laid out anew: the frozen RTL and testbench take
# release 1.3's patches and the mend's, in a folder of their own, and the release's stage
# targets run on that copy through a second make
EXACT_DIR := build/exact
EXACT_PATCHES := $(METAL_PATCHES) eco/exact_error.patch eco/exact_error_bench.patch
EXACT_SETTINGS := flow/settings/potomac_exact.tcl
EXACT_SIGNOFF_CONFIG := signoff/potomac-exact.toml
EXACT_SIGNOFF_OUT := build/signoff/potomac-exact
EXACT_RTL_FILES := $(addprefix $(EXACT_DIR)/,$(sort $(wildcard rtl/*.v)))
EXACT_VARS = BUILD_DIR=$(EXACT_DIR) RTL_FILES="$(EXACT_RTL_FILES)" VARIANT_SETTINGS=$(EXACT_SETTINGS) \
	SIGNOFF_CONFIG=$(EXACT_SIGNOFF_CONFIG) SIGNOFF_OUT=$(EXACT_SIGNOFF_OUT) ROUTED_SIGNOFF=$(EXACT_SIGNOFF_OUT)-routed \
	CHECK_RTL=$(EXACT_DIR)/rtl IR_FOLDER=$(EXACT_SIGNOFF_OUT)/ir

.PHONY: exact-rtl exact-bench

exact-rtl: private BUILD_DIR := $(EXACT_DIR)
exact-rtl:
	$(call stage,exact-rtl,$(sort $(wildcard rtl/*.v tb/*.sv)) $(EXACT_PATCHES),$(call patched_copy,$(EXACT_DIR),$(EXACT_PATCHES)))

# Any stage target of the release on the copy: make exact-synth, exact-place, exact-eco
exact-%: exact-rtl
	@$(MAKE) --no-print-directory $* $(EXACT_VARS)

exact-bench: exact-rtl
	signoff run $(EXACT_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out $(EXACT_SIGNOFF_OUT)-bench

# Run error_sum on release 1.3's RTL with release 1.4's testbench. It must fail, and on word 3
# alone, so the sign-off run's own verdict is left to the judging step.
EXACT_OLD_DIR := $(EXACT_DIR)/old_rtl
.PHONY: exact-bench-old-rtl
exact-bench-old-rtl: exact-rtl
	@$(call patched_copy,$(EXACT_OLD_DIR),$(METAL_PATCHES) eco/exact_error_bench.patch)
	python3 scripts/exact_old_rtl.py configure --design eco/design_exact.json --config $(EXACT_SIGNOFF_CONFIG) \
		--source $(EXACT_DIR) --copy $(EXACT_OLD_DIR) --work $(EXACT_OLD_DIR)
	-signoff run $(EXACT_OLD_DIR)/$(notdir $(EXACT_SIGNOFF_CONFIG)) -j $(SIGNOFF_CORES) --only design,bench \
		--out $(EXACT_SIGNOFF_OUT)-old-rtl
	python3 scripts/exact_old_rtl.py judge --bench $(EXACT_SIGNOFF_OUT)-old-rtl/bench
