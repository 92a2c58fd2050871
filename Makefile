# Potomac-VSA build

include tools/tools.mk
# The ECO's point proofs read their command from a file of their own, because tools.mk is in
# the key of every stage
include tools/equiv_point.mk

DESIGN := potomac
BUTTERFLIES ?= 1
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
BUILD_DIR ?= build/$(DESIGN)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 4
# Extra sign-off options for the whole run, such as --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

# Functional ECO of release 1.0.1, built and judged in a folder of its own
ECO_DIR := build/eco
ECO_PATCHES := eco/dead_neighbor.patch eco/case_folder.patch eco/held_read.patch eco/exact_store.patch \
	eco/small_estimates.patch
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)-eco.toml

# Metal-only fix of release 1.2's final layout (release 1.3), built and judged in a folder of
# its own
METAL_DIR := build/metal
METAL_PATCHES := $(ECO_PATCHES) eco/flat_floor.patch eco/flat_floor_bench.patch
METAL_SIGNOFF_CONFIG := signoff/$(DESIGN)-metal.toml
METAL_SIGNOFF_OUT := build/signoff/$(DESIGN)-metal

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

# Rebuild everything, ECO included, and run each sign-off configuration and the project's own
# checks on its layout. A run's exit status goes through a file, because a pipe into tee would
# hand make the status of tee.
SIGNOFF_OUT := build/signoff/$(DESIGN)
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)-eco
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

# The released layout first, then the functional ECO, which starts from its database and
# parasitics
signoff: eco
	@status=0; \
	$(call signoff_run,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(BUILD_DIR),\
		CHECK_NETLIST=$(BUILD_DIR)/11_eco.v CHECK_DEF=$(BUILD_DIR)/11_eco.def CTS_DEF=$(BUILD_DIR)/11_eco.def \
		SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef SPEF_TT=$(SIGNOFF_OUT)/parasitics/TT.spef \
		SPEF_FF=$(SIGNOFF_OUT)/parasitics/FF.spef); \
	if $(MAKE) eco-spares; then \
		$(call signoff_run,$(ECO_SIGNOFF_CONFIG),$(ECO_SIGNOFF_OUT),$(ECO_DIR),\
			BUILD_DIR=$(ECO_DIR) CHECK_STAGE= CHECK_CTS_STAGE= CHECK_RTL=$(ECO_DIR)/rtl \
			CHECK_NETLIST=$(ECO_DIR)/13_spares.v CHECK_DEF=$(ECO_DIR)/13_spares.def CTS_DEF=$(ECO_DIR)/13_spares.def \
			SPEF_SS=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef SPEF_TT=$(ECO_SIGNOFF_OUT)/parasitics/TT.spef \
			SPEF_FF=$(ECO_SIGNOFF_OUT)/parasitics/FF.spef IR_FOLDER=$(ECO_SIGNOFF_OUT)/ir); \
	else \
		echo "signoff: the ECO layout or its spares failed, so $(ECO_SIGNOFF_CONFIG) was not run"; status=1; \
	fi; \
	if $(MAKE) metal-masks; then \
		$(call signoff_run,$(METAL_SIGNOFF_CONFIG),$(METAL_SIGNOFF_OUT),$(METAL_DIR),\
			BUILD_DIR=$(METAL_DIR) CHECK_STAGE= CHECK_CTS_STAGE= CHECK_RTL=$(METAL_DIR)/rtl \
			CHECK_NETLIST=$(METAL_DIR)/14_metal.v CHECK_DEF=$(METAL_DIR)/14_metal.def CTS_DEF=$(METAL_DIR)/14_metal.def \
			SPEF_SS=$(METAL_SIGNOFF_OUT)/parasitics/SS.spef SPEF_TT=$(METAL_SIGNOFF_OUT)/parasitics/TT.spef \
			SPEF_FF=$(METAL_SIGNOFF_OUT)/parasitics/FF.spef IR_FOLDER=$(METAL_SIGNOFF_OUT)/ir); \
	else \
		echo "signoff: the metal-only fix's layout failed, so $(METAL_SIGNOFF_CONFIG) was not run"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "signoff: every configuration and own check passed"; fi; \
	exit $$status

# Release 1.3's whole sign-off run and own checks alone, on the fix's layout
.PHONY: metal-signoff
metal-signoff: metal-masks
	@status=0; \
	$(call signoff_run,$(METAL_SIGNOFF_CONFIG),$(METAL_SIGNOFF_OUT),$(METAL_DIR),\
		BUILD_DIR=$(METAL_DIR) CHECK_STAGE= CHECK_CTS_STAGE= CHECK_RTL=$(METAL_DIR)/rtl \
		CHECK_NETLIST=$(METAL_DIR)/14_metal.v CHECK_DEF=$(METAL_DIR)/14_metal.def CTS_DEF=$(METAL_DIR)/14_metal.def \
		SPEF_SS=$(METAL_SIGNOFF_OUT)/parasitics/SS.spef SPEF_TT=$(METAL_SIGNOFF_OUT)/parasitics/TT.spef \
		SPEF_FF=$(METAL_SIGNOFF_OUT)/parasitics/FF.spef IR_FOLDER=$(METAL_SIGNOFF_OUT)/ir); \
	exit $$status

# Write the hand-off views from a final layout and its whole sign-off run, then load each back
PYTHON_EXE ?= python3
VIEWS_RUN := $(SIGNOFF_OUT)/report.json $(foreach corner,SS TT FF,$(SIGNOFF_OUT)/parasitics/$(corner).spef) \
	$(foreach net,VDD VSS,$(SIGNOFF_OUT)/ir/$(net).voltage.csv $(SIGNOFF_OUT)/ir/$(net).current.csv) \
	$(foreach mode,func shift,$(foreach corner,SS TT FF,$(foreach file,effective.sdc sta.tsv,\
		$(SIGNOFF_OUT)/timing/$(mode)/$(corner)/$(file))))
ECO_VIEWS_RUN := $(subst $(SIGNOFF_OUT)/,$(ECO_SIGNOFF_OUT)/,$(VIEWS_RUN))
METAL_VIEWS_RUN := $(subst $(SIGNOFF_OUT)/,$(METAL_SIGNOFF_OUT)/,$(VIEWS_RUN))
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

# Release 1.3 hands off the metal-only fix's layout, and the views of release 1.0.1 and 1.2
# stay buildable. The views sessions are short reads of the final database, so two threads
# serve. The setting is private, because the stages before keep their own thread count in
# their keys.
.PHONY: release-views eco-views metal-views
views: release-views eco-views metal-views

release-views: private LAYOUT_THREADS = 2
release-views: eco
	$(call write_views,views,$(BUILD_DIR)/eco.key,11_eco,$(SIGNOFF_OUT),$(VIEWS_RUN))

eco-views: private LAYOUT_THREADS = 2
eco-views: private BUILD_DIR := $(ECO_DIR)
eco-views: eco-spares
	$(call write_views,eco-views,$(ECO_DIR)/eco-spares.key,13_spares,$(ECO_SIGNOFF_OUT),$(ECO_VIEWS_RUN))

metal-views: private LAYOUT_THREADS = 2
metal-views: private BUILD_DIR := $(METAL_DIR)
metal-views: metal-layout eco-views
	$(call write_views,metal-views,$(METAL_DIR)/metal-layout.key,14_metal,$(METAL_SIGNOFF_OUT),$(METAL_VIEWS_RUN))
	@if cmp -s $(METAL_DIR)/views/$(DESIGN).lef $(ECO_DIR)/views/$(DESIGN).lef; then \
		echo "metal-views: the abstract equals release 1.2's"; \
	else \
		diff $(ECO_DIR)/views/$(DESIGN).lef $(METAL_DIR)/views/$(DESIGN).lef | head -20; \
		echo "metal-views: the abstract differs from release 1.2's"; exit 1; \
	fi

# Write the integration notes' tables, the README's layout picture and the IR maps from the
# views of release 1.3, and release 1.2's beside them with the suffix _1.2. A views stage's key
# exists only after its check passed.
.PHONY: handoff-docs
handoff-docs:
	@test -s $(METAL_DIR)/metal-views.key || { echo "handoff-docs: no checked views in $(METAL_DIR)/views, run make views"; exit 1; }
	@test -s $(ECO_DIR)/eco-views.key || { echo "handoff-docs: no checked views in $(ECO_DIR)/views, run make views"; exit 1; }
	python3 scripts/handoff_docs.py --views $(METAL_DIR)/views --out doc
	python3 scripts/handoff_docs.py --views $(ECO_DIR)/views --out doc --suffix _1.2


# Functional ECO of release 1.0.1: the frozen RTL and testbench are copied and the patches
# in eco/ applied to the copy. A hunk that needs an offset or fuzz stops the stage, because
# the patches must match the frozen files line for line.

.PHONY: eco-rtl eco-bench

# Copy the frozen RTL and testbench into folder $(1) and apply the patches $(2) to the copy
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


eco-rtl: private BUILD_DIR := $(ECO_DIR)
eco-rtl:
	$(call stage,eco-rtl,$(sort $(wildcard rtl/*.v tb/*.sv)) $(ECO_PATCHES),$(call patched_copy,$(ECO_DIR),$(ECO_PATCHES)))

# Synthesize the patched copy with the release's settings
ECO_RTL_FILES = $(sort $(wildcard $(ECO_DIR)/rtl/*.v))

.PHONY: eco-synth
eco-synth: private BUILD_DIR := $(ECO_DIR)
eco-synth: private RTL_FILES = $(ECO_RTL_FILES)
eco-synth: eco-rtl
	$(call stage,eco-synth,$(ECO_DIR)/eco-rtl.key tools/synth.tcl flow/platform.tcl constraints/func.sdc tools/tools.mk,\
		mkdir -p $(ECO_DIR)/synth && SYNTH_DIR=$(ECO_DIR)/synth $(SYNTHESIZE))
	@grep -h "cells," $(ECO_DIR)/eco-synth.log | tail -1

# Layout ECO on a copy of the released database. The release build holds 11_eco.odb and
# 11_eco.v, and its whole sign-off run the parasitics. The default is expanded here, because
# the ECO targets set their own BUILD_DIR.
RELEASE_BUILD_DIR := $(BUILD_DIR)
ECO_RELEASE_DIR ?= $(RELEASE_BUILD_DIR)
ECO_RELEASE_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
ECO_RELEASE_FILES = $(foreach file,11_eco.odb 11_eco.def 11_eco.v reports/scan_chains.txt,$(ECO_RELEASE_DIR)/$(file)) \
	$(foreach corner,SS TT FF,$(ECO_RELEASE_PARASITICS)/$(corner).spef)
ECO_LEFS = $(shell echo 'source flow/platform.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)
ECO_LIBS = $(shell echo 'source flow/platform.tcl; puts [corner_libs SS]' | tclsh)

.PHONY: eco-points eco-points-bad-inputs eco-layout
eco-points: private BUILD_DIR := $(ECO_DIR)
eco-points: eco-synth
	$(call stage,eco-points,$(ECO_DIR)/eco-synth.key $(ECO_RELEASE_FILES) scripts/eco_points.py scripts/eco_cones.py $(EQUIVALENCE_POINT_FILES),\
		mkdir -p $(ECO_DIR)/release/parasitics $(ECO_DIR)/reports && \
		cp $(ECO_RELEASE_DIR)/11_eco.odb $(ECO_RELEASE_DIR)/11_eco.def $(ECO_RELEASE_DIR)/11_eco.v $(ECO_DIR)/release/ && \
		cp $(ECO_RELEASE_DIR)/reports/scan_chains.txt $(ECO_DIR)/reports/ && \
		cp $(ECO_RELEASE_PARASITICS)/SS.spef $(ECO_RELEASE_PARASITICS)/TT.spef $(ECO_RELEASE_PARASITICS)/FF.spef $(ECO_DIR)/release/parasitics/ && \
		rm -rf $(ECO_DIR)/points && \
		python3 scripts/eco_points.py --old $(ECO_DIR)/release/11_eco.v --new $(ECO_DIR)/synth/$(DESIGN).v \
			--lef $(ECO_LEFS) --liberty $(ECO_LIBS) --work $(ECO_DIR)/points --tcl $(ECO_DIR)/eco_patch.tcl \
			--prove "$(EQUIVALENCE_POINT)")
	@grep -h "^eco_points:" $(ECO_DIR)/eco-points.log

# Run the point proofs on bad inputs, each of which must stop them
eco-points-bad-inputs: eco-points
	PYTHONPATH=scripts python3 scripts/eco_points_bad_inputs.py --work $(ECO_DIR)/points_bad \
		--old $(ECO_DIR)/release/11_eco.v --new $(ECO_DIR)/synth/$(DESIGN).v \
		--lef $(ECO_LEFS) --liberty $(ECO_LIBS) --prove "$(EQUIVALENCE_POINT)"

eco-layout: private BUILD_DIR := $(ECO_DIR)
eco-layout: eco-points
	$(call stage,eco-layout,$(ECO_DIR)/eco-points.key flow/eco_function.tcl flow/settings/route.tcl flow/settings/cts.tcl flow/settings/finish.tcl flow/settings/global_place.tcl $(LAYOUT_HOOKS) $(COMMON),\
		ROUTE_THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/eco_function.tcl)
	@grep -h "^ECO:" $(ECO_DIR)/eco-layout.log
	@head -4 $(ECO_DIR)/reports/12_eco_timing.txt

# Spare cells for metal-only fixes, in free sites of the ECO's routed layout
.PHONY: eco-spares eco-spares-image
eco-spares: private BUILD_DIR := $(ECO_DIR)
eco-spares: eco-layout
	$(call stage,eco-spares,$(ECO_DIR)/12_eco.odb flow/eco_spares.tcl flow/spare_cells.tcl flow/gds_merge.py flow/settings/spares.tcl flow/settings/floorplan.tcl flow/settings/route.tcl flow/settings/cts.tcl flow/settings/finish.tcl flow/settings/global_place.tcl $(LAYOUT_HOOKS) $(COMMON),\
		ROUTE_THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/eco_spares.tcl)
	@grep -h "^Spares:" $(ECO_DIR)/eco-spares.log

# Picture of the spare clusters over the placed cells
eco-spares-image: eco-spares
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_DIR)/13_spares.def IMAGE=$(ECO_DIR)/spares_full.png WIDTH=2400 \
		openroad -threads 1 -no_init -exit scripts/spare_image.tcl
	convert $(ECO_DIR)/spares_full.png -resize 800x $(ECO_DIR)/spares.png

# Decap cells and their capacitance between VDD and VSS, before and after the spares, with the
# report of removed fill checked against both layouts. Clear DECAP_BEFORE_DEF and DECAP_FILLERS
# to count one layout alone. Each corner's voltage and temperature come from its Liberty.
DECAP_DEF ?= $(ECO_DIR)/13_spares.def
DECAP_BEFORE_DEF ?= $(ECO_DIR)/12_eco.def
DECAP_FILLERS ?= $(ECO_DIR)/reports/13_spares_fillers.txt
DECAP_DIR ?= $(ECO_DIR)/decap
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

# Layout picture of the ECO's final cells, without the wiring
eco-image: eco-layout
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_DIR)/12_eco.def IMAGE=$(ECO_DIR)/layout_full.png WIDTH=2400 \
		openroad -no_init -exit scripts/layout_image.tcl
	convert $(ECO_DIR)/layout_full.png -resize 800x $(ECO_DIR)/layout.png

# Run the testbench on the patched copy with the ECO cases
eco-bench: eco-rtl
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/$(DESIGN)-eco


clean:
	rm -rf $(BUILD_DIR)


# Release 1.3, the flatness floor as a metal-only fix on release 1.2's final layout. The frozen
# RTL and testbench take release 1.2's patches and the floor's, in a folder of their own.
METAL_RTL_FILES = $(sort $(wildcard $(METAL_DIR)/rtl/*.v))

.PHONY: metal-rtl metal-synth metal-bench
metal-rtl: private BUILD_DIR := $(METAL_DIR)
metal-rtl:
	$(call stage,metal-rtl,$(sort $(wildcard rtl/*.v tb/*.sv)) $(METAL_PATCHES),$(call patched_copy,$(METAL_DIR),$(METAL_PATCHES)))

metal-synth: private BUILD_DIR := $(METAL_DIR)
metal-synth: private RTL_FILES = $(METAL_RTL_FILES)
metal-synth: metal-rtl
	$(call stage,metal-synth,$(METAL_DIR)/metal-rtl.key tools/synth.tcl flow/platform.tcl constraints/func.sdc tools/tools.mk,\
		mkdir -p $(METAL_DIR)/synth && SYNTH_DIR=$(METAL_DIR)/synth $(SYNTHESIZE))
	@grep -h "cells," $(METAL_DIR)/metal-synth.log | tail -1

# Points of the fix on release 1.2's final layout. The stage copies that layout, its scan chains
# and the parasitics of its whole sign-off run into the fix's folder, as eco-points does for
# release 1.1's, and keys on their content.
METAL_RELEASE_DIR ?= $(ECO_DIR)
METAL_RELEASE_PARASITICS ?= $(ECO_SIGNOFF_OUT)/parasitics
METAL_RELEASE_FILES = $(foreach file,13_spares.odb 13_spares.def 13_spares.v reports/scan_chains.txt,$(METAL_RELEASE_DIR)/$(file)) \
	$(foreach corner,SS TT FF,$(METAL_RELEASE_PARASITICS)/$(corner).spef)
# The patch as reviewed, which the stage's own output must match
METAL_PATCH := eco/metal_patch.tcl
METAL_POINTS_ARGS = --old $(METAL_DIR)/release/13_spares.v --new $(METAL_DIR)/synth/$(DESIGN).v \
	--lef $(ECO_LEFS) --liberty $(ECO_LIBS) --kit flow/settings/spares.tcl --prove "$(EQUIVALENCE_POINT)"

.PHONY: metal-points metal-points-bad-inputs
metal-points: private BUILD_DIR := $(METAL_DIR)
metal-points: metal-synth
	$(call stage,metal-points,$(METAL_DIR)/metal-synth.key $(METAL_RELEASE_FILES) flow/settings/spares.tcl scripts/metal_points.py scripts/eco_points.py scripts/eco_cones.py $(EQUIVALENCE_POINT_FILES),\
		mkdir -p $(METAL_DIR)/release/parasitics $(METAL_DIR)/reports && \
		cp $(METAL_RELEASE_DIR)/13_spares.odb $(METAL_RELEASE_DIR)/13_spares.def $(METAL_RELEASE_DIR)/13_spares.v $(METAL_DIR)/release/ && \
		cp $(METAL_RELEASE_DIR)/reports/scan_chains.txt $(METAL_DIR)/reports/ && \
		cp $(METAL_RELEASE_PARASITICS)/SS.spef $(METAL_RELEASE_PARASITICS)/TT.spef $(METAL_RELEASE_PARASITICS)/FF.spef $(METAL_DIR)/release/parasitics/ && \
		rm -rf $(METAL_DIR)/points $(METAL_DIR)/metal_patch.tcl && \
		python3 scripts/metal_points.py $(METAL_POINTS_ARGS) --work $(METAL_DIR)/points --tcl $(METAL_DIR)/metal_patch.tcl)
	@grep -h "^metal_points:" $(METAL_DIR)/metal-points.log
	@cmp -s $(METAL_DIR)/metal_patch.tcl $(METAL_PATCH) || \
		{ echo "metal-points: the patch differs from $(METAL_PATCH); copy the new file after review"; exit 1; }

# Time the patch on the nearest free spares of release 1.2's layout, rewired in memory and on
# placement estimates, ahead of the fix's own layout
.PHONY: metal-patch-timing
metal-patch-timing: private BUILD_DIR := $(METAL_DIR)
metal-patch-timing: metal-points
	$(LAYOUT) scripts/metal_patch_timing.tcl > $(METAL_DIR)/metal_patch_timing.log 2>&1 || \
		{ tail -5 $(METAL_DIR)/metal_patch_timing.log; echo "metal-patch-timing: FAILED"; exit 1; }
	@grep -h "^metal_patch_timing:" $(METAL_DIR)/metal_patch_timing.log

# Run the fix's point proofs on bad inputs, each of which must stop them
metal-points-bad-inputs: metal-points
	PYTHONPATH=scripts python3 scripts/metal_points_bad_inputs.py --work $(METAL_DIR)/points_bad $(METAL_POINTS_ARGS)

# Run the testbench on the fix's copy with its cases
metal-bench: metal-rtl
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out $(METAL_SIGNOFF_OUT)-bench

# Layout of the fix on release 1.2's final database: each patch cell takes a free spare of its
# master, and only the changed nets are routed, below the held layers. The stage copies the
# start from METAL_RELEASE_DIR into release/, where the sign-off configuration reads it, so that
# a new run of eco-spares leaves it alone, and reads the patch that METAL_PATCH names.
METAL_START_FILES = $(foreach type,odb def v gds,$(METAL_RELEASE_DIR)/13_spares.$(type))
METAL_LAYOUT_FILES := flow/eco_metal.tcl flow/eco_metal_route.tcl flow/eco_metal_finish.tcl flow/metal_timing.tcl \
	flow/def_splice.py flow/via_corners.py flow/gds_merge.py flow/settings/metal.tcl flow/settings/spares.tcl flow/settings/route.tcl \
	flow/settings/cts.tcl flow/settings/finish.tcl flow/settings/global_place.tcl $(LAYOUT_HOOKS) $(COMMON)
# Rip-up passes for routed nets that fail the rule check
METAL_RIPUP_PASSES := 1 2

# Splice the routed wiring of the nets in $(2) into the DEF $(1), with the report $(3)
metal_splice = python3 flow/def_splice.py --patched $(1) --routed $(METAL_DIR)/14_metal_routed.def --nets $(2) \
	--out $(METAL_DIR)/14_metal_spliced.def --branch-suffix $(METAL_BRANCH_SUFFIX) --report $(3)
METAL_BRANCH_SUFFIX = $(shell echo 'source flow/settings/metal.tcl; puts $$metal_branch_suffix' | tclsh)
METAL_HELD_LAYERS = $(shell echo 'source flow/settings/metal.tcl; puts $$metal_held_layers' | tclsh)
METAL_LAYER_NAMES = $(shell echo 'source flow/platform.tcl; puts $$platform_dir/KLayout/asap7.lyp' | tclsh)

.PHONY: metal-layout metal-masks
metal-layout: private BUILD_DIR := $(METAL_DIR)
metal-layout: metal-points
	@for file in $(METAL_START_FILES) $(METAL_PATCH); do \
		test -s $$file || { echo "metal-layout: $$file is missing"; exit 1; }; \
	done
	$(call stage,metal-layout,$(METAL_START_FILES) $(METAL_PATCH) $(METAL_LAYOUT_FILES),\
		rm -f $(METAL_DIR)/14_metal* $(METAL_DIR)/reports/14_metal* && \
		mkdir -p $(METAL_DIR)/release && cp $(METAL_START_FILES) $(METAL_DIR)/release/ && \
		METAL_PATCH=$(METAL_PATCH) $(LAYOUT) flow/eco_metal.tcl && \
		ROUTE_THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/eco_metal_route.tcl && \
		$(call metal_splice,$(METAL_DIR)/14_metal_patched.def,$(METAL_DIR)/reports/14_metal_nets.tsv,$(METAL_DIR)/reports/14_metal_wiring.tsv) && \
		for pass in $(METAL_RIPUP_PASSES) done; do \
			$(LAYOUT) flow/eco_metal_finish.tcl && break; \
			test $$pass != done -a -s $(METAL_DIR)/reports/14_metal_ripup.tsv || exit 1; \
			echo "Metal: rip-up pass $$pass"; \
			mv $(METAL_DIR)/reports/14_metal_ripup.tsv $(METAL_DIR)/reports/14_metal_ripup_$$pass.tsv && \
			cp $(METAL_DIR)/14_metal_spliced.def $(METAL_DIR)/14_metal_before_ripup.def && \
			awk -F'\t' '$$2 == "branch" {print $$1 "\twhole"}' $(METAL_DIR)/reports/14_metal_ripup_$$pass.tsv \
				> $(METAL_DIR)/reports/14_metal_restore_$$pass.tsv && \
			if [ -s $(METAL_DIR)/reports/14_metal_restore_$$pass.tsv ]; then \
				python3 flow/def_splice.py --patched $(METAL_DIR)/14_metal_before_ripup.def --routed $(METAL_DIR)/14_metal_patched.def \
					--nets $(METAL_DIR)/reports/14_metal_restore_$$pass.tsv --out $(METAL_DIR)/14_metal_spliced.def \
					--branch-suffix $(METAL_BRANCH_SUFFIX) --report $(METAL_DIR)/reports/14_metal_restore_wiring_$$pass.tsv && \
				cp $(METAL_DIR)/14_metal_spliced.def $(METAL_DIR)/14_metal_before_ripup.def; \
			fi && \
			METAL_RIPUP=$(METAL_DIR)/reports/14_metal_ripup_$$pass.tsv ROUTE_THREADS=$(LAYOUT_THREADS) \
				$(LAYOUT) flow/eco_metal_route.tcl && \
			$(call metal_splice,$(METAL_DIR)/14_metal_before_ripup.def,$(METAL_DIR)/reports/14_metal_ripup_$$pass.tsv,$(METAL_DIR)/reports/14_metal_ripup_wiring_$$pass.tsv) || exit 1; \
		done)
	@grep -h "^Metal:" $(METAL_DIR)/metal-layout.log

# Compare the masks of release 1.2 and the fix, layer by layer. A base layer or a held layer
# that changed fails.
metal-masks: private BUILD_DIR := $(METAL_DIR)
metal-masks: metal-layout
	$(call stage,metal-masks,$(METAL_DIR)/release/13_spares.gds $(METAL_DIR)/14_metal.gds scripts/gds_layers.py flow/settings/metal.tcl,\
		python3 scripts/gds_layers.py --old $(METAL_DIR)/release/13_spares.gds --new $(METAL_DIR)/14_metal.gds \
			--layers $(METAL_LAYER_NAMES) --held $(METAL_HELD_LAYERS) --out $(METAL_DIR)/reports/14_metal_masks.tsv)
	@grep -h "^gds_layers:" $(METAL_DIR)/metal-masks.log

# Run the orders run of the fix's bench, which ends with small_estimates, on release 1.2's cases and
# on the fix's. The first must fail on the floored fields alone and the second pass, so the sign-off
# run's own verdict is left to the judging step.
.PHONY: metal-bench-old-cases
metal-bench-old-cases: metal-rtl
	python3 scripts/metal_old_cases.py configure --design eco/design_metal.json --config $(METAL_SIGNOFF_CONFIG) \
		--work $(METAL_DIR)/old_cases
	-signoff run $(METAL_DIR)/old_cases/$(notdir $(METAL_SIGNOFF_CONFIG)) -j $(SIGNOFF_CORES) --only bench \
		--out $(METAL_SIGNOFF_OUT)-old-cases
	python3 scripts/metal_old_cases.py judge --bench $(METAL_SIGNOFF_OUT)-old-cases/bench


# Two-butterfly derivative: release 1.2's function, the frozen RTL and testbench with the ECO's
# patches, and the top's butterfly count at 2. It has its own build folder, settings file and
# sign-off configuration, and runs the release's stage targets through a second make.
B2_DIR := build/potomac_b2
B2_PATCHES = $(ECO_PATCHES) derivative/two_butterflies.patch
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

# Synthesize each top-level unit alone, at one and two butterflies, for the size by unit
UNITS := capture derotator fft tone tone_store sequencer summary regs ahb_port
unit-cells: eco-rtl b2-rtl
	@mkdir -p build/units
	@for count in 1 2; do \
		folder=$$( [ $$count = 1 ] && echo $(ECO_DIR)/rtl || echo $(B2_DIR)/rtl ); \
		for unit in $(UNITS); do \
			UNIT=$$unit BUTTERFLIES=$$count RTL_FILES="$$(ls $$folder/*.v | tr '\n' ' ')" \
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
