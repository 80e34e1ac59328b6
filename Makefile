# Gimlet-VD build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

# A stage that fails its checks leaves no result behind
.DELETE_ON_ERROR:

# Grade
# GRADE=84 builds the 84 MHz grade gimlet_vd_84 in build/84, and GRADE=c the
# compact derivative gimlet_vd_c in build/c, from the same RTL. GRADE=m
# builds the memory derivative gimlet_vd_m in build/m from the ECO 1 copy of
# the RTL (build/eco1/src), with the define of its design file that selects
# the two-macro survivor map. Every level reads the same constraints, which
# take the detector clock period from DET_PERIOD. The derivatives run at 76
# MHz on outlines and floorplans of their own.
GRADE ?= 76
ifeq ($(GRADE),76)
LEVEL = gimlet_vd
BUILD = build
DET_PERIOD = 13.157
DESIGN_FILE = design.json
else ifeq ($(GRADE),84)
LEVEL = gimlet_vd_84
BUILD = build/84
DET_PERIOD = 11.904
DESIGN_FILE = designs/gimlet_vd_84.json
else ifeq ($(GRADE),c)
LEVEL = gimlet_vd_c
BUILD = build/c
DET_PERIOD = 13.157
DESIGN_FILE = designs/gimlet_vd_c.json
else ifeq ($(GRADE),m)
LEVEL = gimlet_vd_m
BUILD = build/m
DET_PERIOD = 13.157
DESIGN_FILE = designs/gimlet_vd_m.json
else
$(error GRADE is 76, 84, c or m, not $(GRADE))
endif
export DET_PERIOD

# ECO level
# ECO=eco1 builds the grade's ECO 1 level in $(BUILD)/eco1, from the RTL and
# design files that eco-source patches in build/eco1/src and from the base's
# routed database. The layout scripts still take the base's floorplan.
ECO ?=
ifneq ($(ECO),)
BASE_LEVEL := $(LEVEL)
BASE_BUILD := $(BUILD)
BASE_FLOW_DIR := $(BUILD)/flow
LEVEL := $(LEVEL)_$(ECO)
BUILD := $(BUILD)/$(ECO)
ECO_SOURCE = build/$(ECO)/src
DESIGN_FILE := $(ECO_SOURCE)/$(DESIGN_FILE)
export FLOW_LEVEL = $(BASE_LEVEL)
else
export FLOW_LEVEL = $(LEVEL)
endif
CONFIG = signoff/$(LEVEL).toml

# Design sources and defines, as the design file lists them
# The memory derivative reads the ECO 1 copy of the RTL. Its list is made
# here before the sources are globbed: make reads this file again once the
# copy has changed.
ifeq ($(GRADE)$(ECO),m)
-include build/eco1/src/sources.mk
build/eco1/src/sources.mk: FORCE
	$(MAKE) GRADE=76 ECO=eco1 build/eco1/src/patched
	@{ echo "# Written by the Makefile from the ECO 1 copy of the RTL"; \
	  echo "ECO1_SOURCE_SUM = $$(cat build/eco1/src/inputs.sha256 | sha256sum | cut -c1-16)"; } > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endif
RTL_FILES := $(shell python3 -c 'import glob, json; print(" ".join(sorted(f for p in json.load(open("$(DESIGN_FILE)"))["files"] for f in glob.glob(p))))' 2>/dev/null)
export RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("defines", [])))' 2>/dev/null)
FLOW_DIR ?= $(BUILD)/flow
PLACED_NETLIST = $(FLOW_DIR)/place.v

# ECO sources
# A copy of the RTL and the design files with the ECO's patches applied in
# order. The copy is made again when a patch or a copied file changes.
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED = $(shell git ls-files rtl design.json designs)
ifneq ($(ECO),)
$(ECO_SOURCE)/inputs.sha256: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ECO_COPIED) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "stamp: $(ECO) sources changed"; fi

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/inputs.sha256
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in eco/$(ECO)"; exit 1; }
	find $(ECO_SOURCE) -mindepth 1 -maxdepth 1 ! -name inputs.sha256 -exec rm -rf {} +
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do echo "eco-source: $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch; done
	touch $@
endif

eco-source:
	@test -n "$(ECO)" || { echo "eco-source: give ECO, such as ECO=eco1"; exit 1; }
	$(MAKE) ECO=$(ECO) $(ECO_SOURCE)/patched

.PHONY: eco-source

# Release 1.1's sky130 RTL, the reference of release 1.2's proofs
# The second list takes release 1.2's SRAM wrapper in place of release
# 1.1's, so that it differs from release 1.1 only inside the wrappers.
RELEASE_COMMIT = eb67668
RELEASE_RTL_DIR = $(BUILD)/release_1.1
RELEASE_RTL_STAMP = $(RELEASE_RTL_DIR)/extracted
RELEASE_RTL_FILES := $(addprefix $(RELEASE_RTL_DIR)/,$(shell git ls-tree -r --name-only $(RELEASE_COMMIT) rtl | grep -v '^rtl/kit/ihp/'))
RELEASE_OUTSIDE_FILES = $(filter-out %/kit/sky130/sram_2p.sv,$(RELEASE_RTL_FILES)) rtl/kit/sky130/sram_2p.sv rtl/edge_check.sv

# Test generator's results and the netlist that they are made from and
# replayed on, which the hand-off and tools.mk read
ATPG_NAME ?= atpg
ATPG_DIR = $(BUILD)/$(ATPG_NAME)
ATPG_NETLIST ?= $(FLOW_DIR)/final.v
ATPG_SEED = 1
ATPG_THREADS = 4
ATPG_SOURCES = $(sort $(wildcard atpg/*.py atpg/src/*))
ATPG_STIL = $(ATPG_DIR)/$(LEVEL).stil
ATPG_FILES = $(ATPG_STIL) $(ATPG_DIR)/$(LEVEL)_scan_chains.csv $(ATPG_DIR)/faults.tsv $(ATPG_DIR)/report.json
REPLAY_NETLIST ?= $(FLOW_DIR)/final.v

include tools/tools.mk

# Layout inputs and results
# The netlist is set, not defaulted, because it is exported: a grade's make
# called from another grade's would otherwise inherit that grade's netlist.
SYNTH_NETLIST = $(SYNTH_OUT)/gimlet_vd.v
SDC_FILE ?= constraints/func.sdc
STAMPS = $(FLOW_DIR)/stamps
LOGS = $(FLOW_DIR)/logs
export RESULTS_DIR = $(abspath $(FLOW_DIR))
# The netlist keeps its relative name, so that make finds the synthesis rule
# behind it; the layout scripts run from the repository root.
export SYNTH_NETLIST
export SDC_FILE := $(abspath $(SDC_FILE))

SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
VIEW_SOURCES = $(foreach master,$(SRAM_MASTERS),$(SRAM_KIT)/lef/$(master).lef $(SRAM_KIT)/lib/$(master)_TT_1p8V_25C.lib)
FLOORPLAN_SCRIPTS = $(CONFIG_SCRIPTS) flow/netlist.tcl flow/floorplan.tcl flow/scan.tcl \
  flow/sram.tcl flow/macros.tcl flow/macros_compact.tcl flow/fence.tcl flow/pdn.tcl flow/pins.tcl \
  flow/pins_compact.tcl flow/release_pins.csv $(wildcard flow/pins_c.csv flow/pins_m.csv) scripts/def_pins.tcl
PLACE_SCRIPTS = $(CONFIG_SCRIPTS) flow/netlist.tcl flow/place.tcl flow/scan.tcl flow/reset_tree.tcl \
  flow/spares.tcl flow/sram.tcl

# Settings that every layout stage reads: flow/config.tcl, and the
# derivatives' own in flow/compact.tcl and flow/memory.tcl
CONFIG_SCRIPTS = flow/config.tcl flow/compact.tcl flow/memory.tcl

# Content stamps
# A stage runs again only when the content of its inputs changes. Its stamp
# holds their sha256 sums and is rewritten only when a sum differs, so the
# stamp's date follows the content and not the files' dates.
define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

.PHONY: all synth views floorplan place check-floorplan check-final-layout test-floorplan-check picture bench ci clean-flow FORCE

all: place picture check-floorplan routed-picture handoff

# SRAM run-time views
$(eval $(call content_stamp,views,$(CONFIG_SCRIPTS) flow/macro_views.tcl $(VIEW_SOURCES)))
$(FLOW_DIR)/views.done: $(STAMPS)/views.sha256
	tclsh flow/macro_views.tcl
	touch $@

views: $(FLOW_DIR)/views.done

# Constraints of both modes
SHIFT_SDC_FILE ?= constraints/shift.sdc
export SHIFT_SDC_FILE := $(abspath $(SHIFT_SDC_FILE))
MODE_SDC_FILES = $(SDC_FILE) $(SHIFT_SDC_FILE)

ifeq ($(ECO),)
# Floorplan: outline, macros, taps, fences, power grid, pins, scan flops
$(eval $(call content_stamp,floorplan,$(SYNTH_NETLIST) $(SDC_FILE) $(FLOORPLAN_SCRIPTS) $(STAMPS)/views.sha256))
$(FLOW_DIR)/floorplan.def: $(STAMPS)/floorplan.sha256 $(FLOW_DIR)/views.done
	@mkdir -p $(LOGS)
	$(PNR) -exit flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

floorplan: $(FLOW_DIR)/floorplan.def

# Placement: global placement, scan chains, repair, detailed placement
$(eval $(call content_stamp,place,$(FLOW_DIR)/floorplan.def $(SDC_FILE) $(PLACE_SCRIPTS) $(STAMPS)/views.sha256))
$(FLOW_DIR)/place.def: $(STAMPS)/place.sha256
	@mkdir -p $(LOGS)
	$(PNR) -exit flow/place.tcl 2>&1 | tee $(LOGS)/place.log

$(FLOW_DIR)/place.v: $(FLOW_DIR)/place.def

place: $(FLOW_DIR)/place.def

# Clock trees: port buffers, trees, repair in both modes
CTS_SCRIPTS = $(CONFIG_SCRIPTS) flow/stages.tcl flow/cts.tcl
$(eval $(call content_stamp,cts,$(FLOW_DIR)/place.def $(MODE_SDC_FILES) $(CTS_SCRIPTS) $(STAMPS)/views.sha256))
$(FLOW_DIR)/cts.def: $(STAMPS)/cts.sha256
	@mkdir -p $(LOGS)
	$(PNR) -exit flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

cts: $(FLOW_DIR)/cts.def

# Routing: global route, repair, antennas, detailed route, fill
ROUTE_SCRIPTS = $(CONFIG_SCRIPTS) flow/stages.tcl flow/route.tcl
$(eval $(call content_stamp,route,$(FLOW_DIR)/cts.def $(MODE_SDC_FILES) $(ROUTE_SCRIPTS) $(STAMPS)/views.sha256))
$(FLOW_DIR)/route.def: $(STAMPS)/route.sha256
	@mkdir -p $(LOGS)
	$(PNR) -exit flow/route.tcl 2>&1 | tee $(LOGS)/route.log

route: $(FLOW_DIR)/route.def

else
# ECO: the change on the base's routed database, which the base's own rules
# build first
$(BASE_FLOW_DIR)/final.def:
	$(MAKE) ECO= finish

ECO_SCRIPTS = $(CONFIG_SCRIPTS) flow/stages.tcl flow/netlist.tcl flow/$(ECO).tcl
$(eval $(call content_stamp,eco,$(BASE_FLOW_DIR)/final.def $(MODE_SDC_FILES) $(ECO_SCRIPTS) $(STAMPS)/views.sha256))
$(FLOW_DIR)/route.def: $(STAMPS)/eco.sha256 $(FLOW_DIR)/views.done
	@mkdir -p $(LOGS)
	BASE_RESULTS_DIR=$(abspath $(BASE_FLOW_DIR)) $(PNR) -exit flow/$(ECO).tcl 2>&1 | tee $(LOGS)/$(ECO).log

route: $(FLOW_DIR)/route.def
endif

# Final views: DEF, netlist, GDS and extracted timing
FINISH_SCRIPTS = $(CONFIG_SCRIPTS) flow/stages.tcl flow/finish.tcl flow/gds.py
$(eval $(call content_stamp,finish,$(FLOW_DIR)/route.def $(MODE_SDC_FILES) $(FINISH_SCRIPTS) $(STAMPS)/views.sha256))
$(FLOW_DIR)/final.def: $(STAMPS)/finish.sha256
	@mkdir -p $(LOGS)
	$(PNR) -exit flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log

$(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.def

finish: $(FLOW_DIR)/final.def

# Routed picture
$(eval $(call content_stamp,routed_picture,$(FLOW_DIR)/final.def flow/picture.tcl))
$(FLOW_DIR)/final.png: $(STAMPS)/routed_picture.sha256
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl

routed-picture: $(FLOW_DIR)/final.png

# ECO picture: the free spare groups, and the spares and nets that the ECO took
$(FLOW_DIR)/eco.png: $(FLOW_DIR)/final.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py $(FLOW_DIR)/final.def $(FLOW_DIR)/spares_used.txt $@ \
	  $(foreach master,$(SRAM_MASTERS),$(FLOW_DIR)/views/$(master).lef)

eco-picture: $(FLOW_DIR)/eco.png

.PHONY: cts route finish routed-picture eco-picture

# Hand-off views
# The GDS and netlist are copies of the flow's results. The abstract, the
# timing models and the parasitics are written from the final database, the
# constraints from the clock arrival on the final netlist, and the pin order
# is read from the final DEF.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SDC = $(FLOW_DIR)/handoff.sdc
HANDOFF_VIEW_SCRIPTS = $(CONFIG_SCRIPTS) flow/stages.tcl flow/handoff_view.tcl
HANDOFF_ENV = HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) VIEW_SDC=$(abspath $(HANDOFF_SDC))
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,func.sdc shift.sdc) \
  $(addprefix $(HANDOFF_DIR)/gimlet_vd,.gds .v .lef _pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
  $(addprefix $(HANDOFF_DIR)/$(LEVEL),.stil _scan_chains.csv)

handoff: $(HANDOFF_FILES)
	@echo "handoff: $(words $^) views in $(HANDOFF_DIR)"

# Copies of the layout and the netlist
$(HANDOFF_DIR)/gimlet_vd.gds: $(FLOW_DIR)/final.gds
$(HANDOFF_DIR)/gimlet_vd.v: $(FLOW_DIR)/final.v
$(HANDOFF_DIR)/$(LEVEL).stil: $(ATPG_DIR)/$(LEVEL).stil
$(HANDOFF_DIR)/$(LEVEL)_scan_chains.csv: $(ATPG_DIR)/$(LEVEL)_scan_chains.csv
$(addprefix $(HANDOFF_DIR)/,gimlet_vd.gds gimlet_vd.v $(LEVEL).stil $(LEVEL)_scan_chains.csv):
	@mkdir -p $(@D)
	cp $< $@

# Register clock arrival, one session for each mode and corner
# The port budgets of constraints/ count from the mean clock arrival at the
# registers, which at_mean_arrival of the sign-off command finds in the
# timer. Each session reads that arrival on the hand-off netlist and
# parasitics in openroad, whose timer sign-off uses. The layout's own timer
# differs by a few ps and picks other registers.
HANDOFF_MODES = func shift
ARRIVAL_DIR = $(FLOW_DIR)/handoff_arrival
$(eval $(call content_stamp,handoff_arrival,$(MODE_SDC_FILES) $(CONFIG_SCRIPTS) flow/stages.tcl \
  flow/handoff_arrival.tcl $(STAMPS)/views.sha256))
define arrival_rule
$(ARRIVAL_DIR)/$(1)_$(2).txt: $(STAMPS)/handoff_arrival.sha256 $(HANDOFF_DIR)/gimlet_vd.v \
  $(HANDOFF_DIR)/gimlet_vd_$(2).spef
	@mkdir -p $(LOGS)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) ARRIVAL_FILE=$$(abspath $$@) $(HANDOFF_ENV) \
	  openroad -no_init -exit flow/handoff_arrival.tcl 2>&1 | tee $(LOGS)/handoff_arrival_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call arrival_rule,$(mode),$(corner)))))

# Constraints, with the arrival at each corner in place of at_mean_arrival
$(eval $(call content_stamp,handoff_constraints,$(MODE_SDC_FILES) scripts/handoff_sdc.tcl))
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1).sdc: $(STAMPS)/handoff_constraints.sha256 \
  $(foreach corner,$(HANDOFF_CORNERS),$(ARRIVAL_DIR)/$(1)_$(corner).txt)
	tclsh scripts/handoff_sdc.tcl $(2) $$@ $(foreach corner,$(HANDOFF_CORNERS),$(ARRIVAL_DIR)/$(1)_$(corner).txt)
endef
$(eval $(call handoff_sdc_rule,func,$(SDC_FILE)))
$(eval $(call handoff_sdc_rule,shift,$(SHIFT_SDC_FILE)))

# Timing view constraints: the functional ones less the driving cells
$(eval $(call content_stamp,handoff_sdc,$(SDC_FILE) scripts/view_sdc.tcl))
$(HANDOFF_SDC): $(STAMPS)/handoff_sdc.sha256
	tclsh scripts/view_sdc.tcl $(SDC_FILE) $@

# Timing model and parasitics, one corner a session
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call content_stamp,handoff_$(corner),\
  $(FLOW_DIR)/final.def $(HANDOFF_SDC) $(HANDOFF_VIEW_SCRIPTS) \
  $(SC_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib $(STAMPS)/views.sha256)))
$(HANDOFF_DIR)/gimlet_vd_%.lib $(HANDOFF_DIR)/gimlet_vd_%.spef: $(STAMPS)/handoff_%.sha256
	@mkdir -p $(LOGS) $(@D)
	HANDOFF_CORNER=$* $(HANDOFF_ENV) $(PNR) -exit flow/handoff_view.tcl 2>&1 | tee $(LOGS)/handoff_$*.log

# Abstract
$(eval $(call content_stamp,handoff_lef,$(FLOW_DIR)/final.def $(CONFIG_SCRIPTS) flow/handoff_lef.tcl))
$(HANDOFF_DIR)/gimlet_vd.lef: $(STAMPS)/handoff_lef.sha256
	@mkdir -p $(LOGS) $(@D)
	$(HANDOFF_ENV) $(PNR) -exit flow/handoff_lef.tcl 2>&1 | tee $(LOGS)/handoff_lef.log

# Pin order
$(eval $(call content_stamp,handoff_pins,$(FLOW_DIR)/final.def scripts/pin_order.tcl scripts/def_pins.tcl))
$(HANDOFF_DIR)/gimlet_vd_pins.csv: $(STAMPS)/handoff_pins.sha256
	tclsh scripts/pin_order.tcl $(FLOW_DIR)/final.def $@

# Views read back by OpenSTA: the abstract with the technology, each
# timing model in a shell against flat timing of the final netlist, and the
# hand-off constraints in a session without the sign-off procedures against
# constraints/ with them, each mode and corner on its own
HANDOFF_CHECK = $(HANDOFF_ENV) CHECK_DIR=$(abspath $(FLOW_DIR))/handoff_check
SDC_CHECK_DIR = $(abspath $(FLOW_DIR))/handoff_check/sdc
SDC_CHECK = $(HANDOFF_ENV) CHECK_DIR=$(SDC_CHECK_DIR)
check-handoff: handoff
	$(HANDOFF_CHECK) openroad -no_init -exit flow/check_handoff_lef.tcl
	@for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_CHECK) CHECK_CORNER=$$corner CHECK_VIEW=flat sta -no_init -exit flow/check_handoff.tcl && \
	  $(HANDOFF_CHECK) CHECK_CORNER=$$corner CHECK_VIEW=model sta -no_init -exit flow/check_handoff.tcl || exit 1; \
	done
	rm -rf $(SDC_CHECK_DIR)
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(SDC_CHECK) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_VIEW=flat \
	      openroad -no_init -exit flow/check_handoff_sdc.tcl && \
	    $(SDC_CHECK) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_VIEW=handoff \
	      sta -no_init -exit flow/check_handoff_sdc.tcl || exit 1; \
	  done; \
	done
	tclsh scripts/compare_handoff_sdc.tcl $(SDC_CHECK_DIR) $(HANDOFF_MODES) -- $(HANDOFF_CORNERS)

# The hand-off check on a copy of the functional constraints, which still
# source the sign-off procedures: it must refuse them before timing
test-handoff-sdc-check:
	tclsh tests/handoff_sdc/run.tcl $(SDC_FILE) $(FLOW_DIR)/handoff_sdc_test

.PHONY: handoff check-handoff test-handoff-sdc-check

# Floorplan and scan targets
check-floorplan: $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/place.def
	CHECK_DEF=$(FLOW_DIR)/floorplan.def CHECK_STAGE=floorplan openroad -no_init -exit flow/check_floorplan.tcl
	CHECK_DEF=$(FLOW_DIR)/place.def CHECK_STAGE=place openroad -no_init -exit flow/check_floorplan.tcl

# The same targets on the routed layout: outline, utilization, pins, macros,
# supply pins and layers
check-final-layout: $(FLOW_DIR)/final.def
	CHECK_DEF=$(FLOW_DIR)/final.def CHECK_STAGE=final openroad -no_init -exit flow/check_floorplan.tcl

test-floorplan-check: $(FLOW_DIR)/place.def
	tclsh tests/floorplan_check/run.tcl $(FLOW_DIR)/place.def $(FLOW_DIR)/floorplan_check

# Spare groups on the placed layout and, once routed, on the final one,
# against the groups that placement recorded. An ECO level has only its
# routed layout, which is held to its base's record less the spares that
# the ECO took (SPARE_USED). No layout is a prerequisite, so that the check
# never starts one; a missing layout or list fails it.
ifeq ($(ECO),)
SPARE_RECORD = $(FLOW_DIR)/spares.csv
SPARE_USED ?=
SPARE_LAYOUT = $(FLOW_DIR)/place.def
else
SPARE_RECORD = $(BASE_FLOW_DIR)/spares.csv
SPARE_USED ?= $(FLOW_DIR)/spares_used.txt
SPARE_LAYOUT = $(FLOW_DIR)/final.def
endif
SPARE_CHECK = SPARE_RECORD=$(SPARE_RECORD) SPARE_USED=$(SPARE_USED) openroad -no_init -exit scripts/check_spares.tcl
SPARE_TEST_DIR ?= $(FLOW_DIR)/spare_check
check-spares:
	@for file in $(SPARE_LAYOUT) $(SPARE_RECORD) $(SPARE_USED); do \
	  test -f $$file || { echo "check-spares: missing $$file"; exit 1; }; \
	done
	CHECK_DEF=$(SPARE_LAYOUT) $(SPARE_CHECK)
ifeq ($(ECO),)
	if test -f $(FLOW_DIR)/final.def; then \
	  CHECK_DEF=$(FLOW_DIR)/final.def $(SPARE_CHECK); \
	else \
	  echo "check-spares: no $(FLOW_DIR)/final.def yet, so only the placed layout was checked"; \
	fi
endif

# The spare check on the placed layout, which must pass, and on copies with
# one group deleted and with one spare input lifted off its tie
test-spare-check:
	@test -z "$(ECO)" || { echo "test-spare-check: run it on the base level, without ECO"; exit 1; }
	@for file in $(FLOW_DIR)/place.def $(SPARE_RECORD); do \
	  test -f $$file || { echo "test-spare-check: missing $$file"; exit 1; }; \
	done
	CHECK_DEF=$(FLOW_DIR)/place.def SPARE_RECORD=$(SPARE_RECORD) SPARE_TEST_DIR=$(SPARE_TEST_DIR) \
	  openroad -no_init -exit tests/spare_check/run.tcl

.PHONY: check-spares test-spare-check

# Layer comparison of an ECO's GDS with its base, on copies of the base GDS
# with a met2 shape or a via4 cut added, an li1 label renamed or one cell
# moved. The GDS is not a prerequisite, so that the test never starts a
# layout; a missing GDS fails it.
test-gds-compare:
	bash tests/gds_compare/run.sh $(FLOW_DIR)/final.gds $(BUILD)/gds_compare

.PHONY: test-gds-compare

# Pin list of release 1.0.1, which every grade keeps. RELEASE_DEF is the
# final DEF that make signoff builds in a fresh clone of commit bc2fbea.
RELEASE_DEF ?=
release-pins:
	@test -n "$(RELEASE_DEF)" || { echo "release-pins: give RELEASE_DEF, the final DEF of release 1.0.1"; exit 1; }
	tclsh scripts/release_pins.tcl $(RELEASE_DEF) flow/release_pins.csv \
	  "the final DEF of release 1.0.1 (commit bc2fbea, make signoff on a fresh clone)"

# Pin list of the compact derivative, written once from its first accepted
# routed layout. COMPACT_DEF is that layout's final DEF and COMPACT_RUN the
# run that made it.
COMPACT_DEF ?=
COMPACT_RUN ?=
compact-pins:
	@test -n "$(COMPACT_DEF)" -a -n "$(COMPACT_RUN)" || { echo "compact-pins: give COMPACT_DEF and COMPACT_RUN"; exit 1; }
	tclsh scripts/release_pins.tcl $(COMPACT_DEF) flow/pins_c.csv \
	  "the final DEF of gimlet_vd_c in run $(COMPACT_RUN)"

# Pin list of the memory derivative, written once from its first accepted
# routed layout. MEMORY_DEF is that layout's final DEF and MEMORY_RUN the
# run that made it.
MEMORY_DEF ?=
MEMORY_RUN ?=
memory-pins:
	@test -n "$(MEMORY_DEF)" -a -n "$(MEMORY_RUN)" || { echo "memory-pins: give MEMORY_DEF and MEMORY_RUN"; exit 1; }
	tclsh scripts/release_pins.tcl $(MEMORY_DEF) flow/pins_m.csv \
	  "the final DEF of gimlet_vd_m in run $(MEMORY_RUN)"

.PHONY: release-pins compact-pins memory-pins

# Layout picture
$(eval $(call content_stamp,picture,$(FLOW_DIR)/place.def flow/picture.tcl))
$(FLOW_DIR)/place.png: $(STAMPS)/picture.sha256
	PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl

picture: $(FLOW_DIR)/place.png

# Testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench_$(LEVEL)

# Checks that run on every landing
# Each sign-off run gets its own folder, since a run empties the folder first.
# The function checks and the layout through placement run for both grades.
SIGNOFF_CI = build/signoff/ci
ci: tools-check
	signoff run signoff/gimlet_vd.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/function
	signoff run signoff/gimlet_vd_84.toml --only lock,design,bench --out $(SIGNOFF_CI)/function_84
	$(MAKE) eco-source ECO=eco1
	$(MAKE) prove-survivor-map test-survivor-map-proof
	signoff run signoff/gimlet_vd_eco1.toml --only lock,design,bench --out $(SIGNOFF_CI)/function_eco1
	$(MAKE) GRADE=76 test-sram-gate-check check-scan-assertions test-scan-assertions-check
	$(MAKE) GRADE=76 check-reset-domains test-reset-domains-check
	$(MAKE) GRADE=76 ci-layout test-floorplan-check test-spare-check
	$(MAKE) test-atpg ci-patterns
	$(MAKE) GRADE=84 ci-layout
	$(MAKE) GRADE=c ci-layout test-floorplan-check
	signoff run signoff/gimlet_vd_m.toml --only lock,design,bench --out $(SIGNOFF_CI)/function_m
	$(MAKE) GRADE=m test-sram-gate-check check-m-streams test-m-streams-check
	$(MAKE) GRADE=m check-reset-domains test-reset-domains-check
	$(MAKE) GRADE=m ci-layout test-floorplan-check test-spare-check
	@echo "ci: all landing checks passed"

# The test generator on its small netlists, then on the placed netlist of
# gimlet_vd with a replay of its first patterns and the replay's failing tests
CI_ATPG = GRADE=76 ATPG_NAME=atpg_placed ATPG_NETLIST=$(PLACED_NETLIST) REPLAY_NETLIST=$(PLACED_NETLIST)
CI_REPLAY_PATTERNS = 0,1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16,17,18,19

test-atpg:
	python3 tests/atpg/run.py --work $(BUILD)/atpg_test
	python3 tests/atpg/run.py --test --work $(BUILD)/atpg_test_bad

ci-patterns:
	$(MAKE) $(CI_ATPG) atpg-patterns test-coverage-check
	$(MAKE) $(CI_ATPG) REPLAY_PATTERNS=$(CI_REPLAY_PATTERNS) check-patterns
	$(MAKE) $(CI_ATPG) test-patterns-check

.PHONY: test-atpg ci-patterns

ci-layout:
	$(MAKE) synth
	$(MAKE) place check-floorplan check-spares picture
	signoff run $(CONFIG) --early $(FLOW_DIR)/place.def --out $(SIGNOFF_CI)/early_$(LEVEL)
	$(MAKE) equivalence-placed

.PHONY: ci-layout

# Own check scripts: reset from an unknown state, scan shift through every
# chain, and the IHP and sky130 netlists on the same bench runs. Each has a
# test target that shows it failing on a deliberately broken input.
SCAN_NETLIST ?= $(PLACED_NETLIST)
COMPARE_NETLIST ?= $(SYNTH_OUT)/gimlet_vd.v
VERIFY_DIR = $(BUILD)/verify
CHECK_SCRIPT = SIMULATE="$(SIM_CHECK)" VERIFY_DIR=$(VERIFY_DIR) tclsh

.PHONY: check-reset-x check-scan-shift check-ihp-compare test-reset-x-check test-scan-shift-check test-ihp-compare-check \
  test-delay-age-check test-sram-gate-check

check-reset-x:
	$(CHECK_SCRIPT) scripts/check_reset_x.tcl $(RTL_FILES)

check-scan-shift: $(SCAN_NETLIST)
	$(CHECK_SCRIPT) scripts/check_scan_shift.tcl $(SCAN_NETLIST)

# The comparison's clocks follow the grade's clk_det period
check-ihp-compare: $(SYNTH_IHP_OUT)/gimlet_vd.v $(COMPARE_NETLIST)
	$(CHECK_SCRIPT) scripts/check_ihp_compare.tcl --period $(DET_PERIOD) --design $(DESIGN_FILE) $(SYNTH_IHP_OUT)/gimlet_vd.v $(COMPARE_NETLIST)

test-reset-x-check:
	$(CHECK_SCRIPT) scripts/check_reset_x.tcl --test $(RTL_FILES)

test-scan-shift-check: $(SCAN_NETLIST)
	$(CHECK_SCRIPT) scripts/check_scan_shift.tcl --test $(SCAN_NETLIST)

test-ihp-compare-check: $(SYNTH_IHP_OUT)/gimlet_vd.v $(COMPARE_NETLIST)
	$(CHECK_SCRIPT) scripts/check_ihp_compare.tcl --test --period $(DET_PERIOD) $(SYNTH_IHP_OUT)/gimlet_vd.v $(COMPARE_NETLIST)

# IHP reference record
# OpenSTA times the synthesized netlist at the slow and fast corners. The
# record's comparison tables are written from the figures of the last
# check-ihp-compare, which must have run on a clean checkout.
IHP_TIMING_DIR = $(BUILD)/timing_ihp
IHP_COMPARE_FIGURES = $(VERIFY_DIR)/ihp_compare_$(DET_PERIOD)/figures.json

.PHONY: timing-ihp record-ihp-compare

timing-ihp: $(SYNTH_IHP_OUT)/gimlet_vd.v
	for corner in slow fast; do \
	  IHP_NETLIST=$< IHP_CORNER=$$corner IHP_TIMING_DIR=$(IHP_TIMING_DIR) sta -no_init -no_splash -exit scripts/ihp_timing.tcl; \
	done

record-ihp-compare:
	tclsh scripts/ihp_compare_record.tcl $(IHP_COMPARE_FIGURES) runs/ihp_reference.rst

# Reset domains: every asynchronous clear or set of the synthesized netlist
# comes from the reset port of its register's own clock domain. The test
# crosses one register of each domain to the other domain's port in a copy
# of the netlist, as tests/reset_domains/crossed_resets.tsv lists them.
.PHONY: check-reset-domains test-reset-domains-check check-scan-assertions test-scan-assertions-check

RESET_DOMAINS_NETLIST ?= $(SYNTH_OUT)/gimlet_vd.v

check-reset-domains: $(RESET_DOMAINS_NETLIST)
	tclsh scripts/check_reset_domains.tcl $(RESET_DOMAINS_NETLIST)

test-reset-domains-check: $(RESET_DOMAINS_NETLIST)
	tclsh scripts/check_reset_domains.tcl --test $(VERIFY_DIR)/reset_domains $(RESET_DOMAINS_NETLIST)

# Assertions of the RTL through traffic, the scan procedures, a functional
# reset and traffic again. The test takes the test-mode terms out of edge_rule,
# write_order and read_age in a copy of the RTL.
check-scan-assertions:
	$(CHECK_SCRIPT) scripts/check_scan_assertions.tcl --period $(DET_PERIOD) $(RTL_FILES)

test-scan-assertions-check:
	$(CHECK_SCRIPT) scripts/check_scan_assertions.tcl --test --period $(DET_PERIOD) $(RTL_FILES)

# The delay-line age assertion of the RTL, on a copy with the write a step early
test-delay-age-check:
	$(CHECK_SCRIPT) tests/delay_age/run.tcl $(RTL_FILES)

# The SRAM port edge and capture edge assertions, on a copy whose port gates
# drop the deselected edge and on one that captures a survivor word late
test-sram-gate-check:
	$(CHECK_SCRIPT) tests/sram_gate/run.tcl $(RTL_FILES)

# No-neighbor flag: the probe on every bench run of the RTL, and the
# flowing-drop cases on copies whose flag rises one pair late or early
.PHONY: check-no-neighbor check-no-neighbor-both test-no-neighbor-check

# Each grade runs the probe at its own period, and check-no-neighbor-both at both.
check-no-neighbor:
	$(CHECK_SCRIPT) tests/no_neighbor/run.tcl --period $(DET_PERIOD) --design $(DESIGN_FILE) $(RTL_FILES)

check-no-neighbor-both:
	failed=0; for period in 13.157 11.904; do \
	  $(CHECK_SCRIPT) tests/no_neighbor/run.tcl --period $$period --design $(DESIGN_FILE) $(RTL_FILES) || failed=1; \
	done; exit $$failed

test-no-neighbor-check:
	failed=0; for period in 13.157 11.904; do \
	  $(CHECK_SCRIPT) tests/no_neighbor/run.tcl --test --period $$period $(RTL_FILES) || failed=1; \
	done; exit $$failed

# ECO 1 cases: each fails on the base RTL and on the base level's routed
# netlist, on exactly the pairs that the released rule decides otherwise, and
# passes on the patched RTL. The test swaps the two RTLs. The netlist is not a
# prerequisite, so that the check never starts a layout.
.PHONY: check-eco1-cases test-eco1-cases-check

ECO1_CASES_NETLIST ?= $(FLOW_DIR)/final.v
ECO1_CASES = tests/eco1_cases/run.tcl --period $(DET_PERIOD)

check-eco1-cases:
	@test -z "$(ECO)" || { echo "check-eco1-cases: run it on the base level, without ECO"; exit 1; }
	$(MAKE) eco-source ECO=eco1
	$(CHECK_SCRIPT) $(ECO1_CASES) --netlist $(ECO1_CASES_NETLIST) $(DESIGN_FILE) build/eco1/src/$(DESIGN_FILE)

test-eco1-cases-check:
	@test -z "$(ECO)" || { echo "test-eco1-cases-check: run it on the base level, without ECO"; exit 1; }
	$(MAKE) eco-source ECO=eco1
	$(CHECK_SCRIPT) $(ECO1_CASES) --test $(DESIGN_FILE) build/eco1/src/$(DESIGN_FILE)

# Memory derivative against gimlet_vd_eco1
# Every bench run of the design file on both RTLs, traced port by port and
# cycle by cycle, and the derivative's netlist in place of its RTL. The test
# target breaks copies of the derivative's RTL.
.PHONY: check-m-streams check-m-streams-netlist test-m-streams-check

M_STREAMS = tests/m_streams/run.tcl
M_STREAMS_DESIGNS = $(DESIGN_FILE) build/eco1/src/design.json

check-m-streams:
	@test "$(LEVEL)" = gimlet_vd_m || { echo "check-m-streams: run it with GRADE=m"; exit 1; }
	$(CHECK_SCRIPT) $(M_STREAMS) $(M_STREAMS_DESIGNS)

check-m-streams-netlist: $(COMPARE_NETLIST)
	@test "$(LEVEL)" = gimlet_vd_m || { echo "check-m-streams-netlist: run it with GRADE=m"; exit 1; }
	$(CHECK_SCRIPT) $(M_STREAMS) --netlist $(COMPARE_NETLIST) $(M_STREAMS_DESIGNS)

test-m-streams-check:
	@test "$(LEVEL)" = gimlet_vd_m || { echo "test-m-streams-check: run it with GRADE=m"; exit 1; }
	$(CHECK_SCRIPT) $(M_STREAMS) --test $(M_STREAMS_DESIGNS)

# Release 1.1's RTL, taken from git
$(RELEASE_RTL_STAMP):
	rm -rf $(RELEASE_RTL_DIR)
	mkdir -p $(RELEASE_RTL_DIR)
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_RTL_DIR)
	touch $@

# Edge rule of the sky130 SRAM wrapper for all inputs, with every other
# macro pin equal to release 1.1's, and both proofs failing on broken inputs
.PHONY: prove-sram-edges test-sram-edges-proof

prove-sram-edges: $(RELEASE_RTL_STAMP)
	RELEASE_RTL_DIR=$(RELEASE_RTL_DIR) tclsh tests/sram_edges/run.tcl

test-sram-edges-proof: $(RELEASE_RTL_STAMP)
	RELEASE_RTL_DIR=$(RELEASE_RTL_DIR) tclsh tests/sram_edges/run.tcl --test

# Proof of a free bank and no configuration transfer at each packet header,
# which shows mutant 110 of the second draw to be equivalent
.PHONY: prove-header-ready test-header-ready-proof

prove-header-ready:
	tclsh tests/header_ready/run.tcl

test-header-ready-proof:
	tclsh tests/header_ready/run.tcl --test

# Proof that the memory derivative's survivor map returns the released
# map's words and never reads and writes one row in a cycle, and its
# failure on a copy with one macro's read half bit inverted
.PHONY: prove-survivor-map test-survivor-map-proof

prove-survivor-map:
	$(MAKE) eco-source ECO=eco1
	tclsh tests/survivor_map/run.tcl

test-survivor-map-proof:
	$(MAKE) eco-source ECO=eco1
	tclsh tests/survivor_map/run.tcl --test

# Limiting paths of the routed layout, timed on the parasitics that sign-off
# extracted, in both modes at the three corners, and each clock's worst
# setup and hold slack
PATHS_DIR = $(FLOW_DIR)/limiting_paths
PATHS_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics

.PHONY: limiting-paths

limiting-paths: $(FLOW_DIR)/final.v
	@mkdir -p $(PATHS_DIR)
	for mode in func shift; do for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_NETLIST=$(FLOW_DIR)/final.v \
	  PATHS_SPEF=$(PATHS_SPEF_DIR)/$$corner.spef PATHS_OUT=$(PATHS_DIR)/$${mode}_$$corner.tsv \
	  sta -no_init -exit -threads 4 flow/limiting_paths.tcl || exit 1; \
	done; done
	tclsh scripts/clock_slack.tcl $(PATHS_DIR)

# Sign-off from an empty build folder
# Every level is rebuilt from the committed files, each in its own build
# folder. The four grades run side by side, 76, 84 and c each with its ECO
# level after the base whose routed layout it changes, and each writes its
# log to build/signoff/grade_GRADE.log. The memory derivative has no ECO
# level. For each level, the sign-off command and the own
# check scripts then run, each of them even after another failed, and the
# level fails on any failure or on a verdict other than SIGNOFF PASS or
# SIGNOFF OPEN. The steps name make plainly, so that make -n prints them
# rather than starting a sign-off run.
SIGNOFF_OUT = build/signoff/$(LEVEL)
# SIGNOFF_FLAGS=--record writes the figures of every run to runs/signoff.csv.
# make signoff runs each sign-off command in one of three slots
# (scripts/signoff_slot.sh) on four cores each. Each sign-off times three
# modes at three corners, one timer of about 1.8 GB each, and three sign-offs
# with a timer per core ran out of memory.
SIGNOFF_FLAGS ?=
SIGNOFF_SLOT ?=
SIGNOFF_CORES ?=
FINAL_NETLISTS = SCAN_NETLIST=$(FLOW_DIR)/final.v COMPARE_NETLIST=$(FLOW_DIR)/final.v

SIGNOFF_GRADES = 76 84 c m
ECO_GRADES = 76 84 c

signoff:
	@mkdir -p build/signoff
	$(MAKE) eco-source ECO=eco1
	status=0; pids=""; \
	for grade in $(SIGNOFF_GRADES); do \
	  ( code=0; \
	    $(MAKE) GRADE=$$grade SIGNOFF_SLOT=scripts/signoff_slot.sh SIGNOFF_CORES=4 signoff-level || code=1; \
	    case " $(ECO_GRADES) " in *" $$grade "*) \
	      $(MAKE) GRADE=$$grade ECO=eco1 SIGNOFF_SLOT=scripts/signoff_slot.sh SIGNOFF_CORES=4 signoff-level || code=1;; \
	    esac; \
	    exit $$code ) > build/signoff/grade_$$grade.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "signoff: grade $$grade, log build/signoff/grade_$$grade.log"; \
	  grep -E '^(SIGNOFF|signoff_steps: (PASS|FAIL|OPEN)|  (pass|FAIL|OPEN) )' build/signoff/grade_$$grade.log || status=1; \
	done; \
	exit $$status

# A base level starts from its synthesized netlist and is checked from its
# floorplan on. An ECO level patches a copy of the RTL, changes the base's
# routed layout, and is checked from its routed layout, its spares against
# the base's and its GDS layer by layer against the base's.
ifeq ($(ECO),)
LEVEL_PICTURES = picture routed-picture
LEVEL_MAKE = make GRADE=$(GRADE)
LEVEL_LAYOUT_CHECKS = "$(LEVEL_MAKE) check-floorplan" "$(LEVEL_MAKE) check-final-layout" "$(LEVEL_MAKE) check-spares"
else
LEVEL_PICTURES = routed-picture eco-picture
LEVEL_MAKE = make GRADE=$(GRADE) ECO=$(ECO)
LEVEL_LAYOUT_CHECKS = "$(LEVEL_MAKE) check-final-layout" "$(LEVEL_MAKE) check-spares" "$(LEVEL_MAKE) check-eco-layers"
endif

# The memory derivative's streams against gimlet_vd_eco1's, on its RTL and
# its routed netlist
LEVEL_OWN_CHECKS = $(if $(filter m,$(GRADE)),"$(LEVEL_MAKE) check-m-streams" \
  "$(LEVEL_MAKE) check-m-streams-netlist $(FINAL_NETLISTS)")

signoff-level:
	@test "$(FLOW_DIR)" = $(BUILD)/flow || { echo "signoff: the configuration reads $(BUILD)/flow, not $(FLOW_DIR)"; exit 1; }
	rm -rf $(SYNTH_OUT) $(SYNTH_IHP_OUT) $(FLOW_DIR) $(HANDOFF_DIR) $(VERIFY_DIR) $(ATPG_DIR)
	$(if $(ECO),$(MAKE) eco-source)
	$(MAKE) synth synth-ihp
	$(MAKE) $(LEVEL_PICTURES) handoff
	tclsh scripts/signoff_steps.tcl --pending own_pending.tsv $(LEVEL) --verdict $(SIGNOFF_OUT)/report.json \
	  "$(SIGNOFF_SLOT) signoff run $(CONFIG)$(if $(SIGNOFF_CORES), -j $(SIGNOFF_CORES)) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)" \
	  $(LEVEL_LAYOUT_CHECKS) \
	  "$(LEVEL_MAKE) check-reset-x" \
	  "$(LEVEL_MAKE) check-reset-domains" \
	  "$(LEVEL_MAKE) check-no-neighbor" \
	  "$(LEVEL_MAKE) check-scan-shift $(FINAL_NETLISTS)" \
	  "$(LEVEL_MAKE) check-scan-assertions" \
	  "$(LEVEL_MAKE) check-ihp-compare $(FINAL_NETLISTS)" \
	  "$(LEVEL_MAKE) check-handoff" \
	  "$(LEVEL_MAKE) limiting-paths" \
	  "$(LEVEL_MAKE) timing-ihp" \
	  "$(LEVEL_MAKE) check-scan-enable" \
	  "$(LEVEL_MAKE) atpg" \
	  "$(LEVEL_MAKE) check-patterns" \
	  "$(LEVEL_MAKE) prove-redundant" \
	  $(LEVEL_OWN_CHECKS)

# Manufacturing test
# The test generator (atpg/) writes the level's patterns as STIL, its chain
# table, fault list and report from the final netlist, with a fixed seed and
# thread count so that the patterns repeat bit for bit. ATPG_NAME and
# ATPG_NETLIST let make ci run it on the placed netlist in a folder of its
# own (defined with the layout's results). atpg also judges the test coverage
# against the target.
$(eval $(call content_stamp,$(ATPG_NAME),$(ATPG_NETLIST) $(ATPG_SOURCES)))
$(ATPG_STIL): $(STAMPS)/$(ATPG_NAME).sha256
	@mkdir -p $(ATPG_DIR)
	python3 atpg/atpg.py --netlist $(ATPG_NETLIST) --level $(LEVEL) --out $(ATPG_DIR) \
	  --build $(ATPG_DIR)/engine --seed $(ATPG_SEED) --threads $(ATPG_THREADS) 2>&1 | tee $(ATPG_DIR)/atpg.log

$(filter-out $(ATPG_STIL),$(ATPG_FILES)): $(ATPG_STIL)

.PHONY: atpg atpg-patterns test-coverage-check check-patterns test-patterns-check

atpg-patterns: $(ATPG_FILES)

atpg: $(ATPG_FILES)
	python3 scripts/check_coverage.py $(ATPG_DIR)/report.json

test-coverage-check: $(ATPG_DIR)/report.json
	python3 scripts/check_coverage.py --test $(ATPG_DIR)/report.json

# Replay of the patterns on the netlist in the simulator, the chain test
# first, and the replay's failing tests on faulty copies of the netlist and
# broken copies of the patterns
REPLAY_PATTERNS ?= all
REPLAY_CHUNKS ?= 4

check-patterns: $(ATPG_STIL)
	$(CHECK_SCRIPT) scripts/check_patterns.tcl --level $(LEVEL) --patterns $(REPLAY_PATTERNS) \
	  --chunks $(REPLAY_CHUNKS) --work $(VERIFY_DIR)/$(ATPG_NAME)_replay $(ATPG_STIL) $(REPLAY_NETLIST)

test-patterns-check: $(ATPG_FILES)
	$(CHECK_SCRIPT) tests/patterns/run.tcl --level $(LEVEL) $(ATPG_STIL) $(ATPG_DIR)/faults.tsv $(REPLAY_NETLIST)

# Scan enable tree at ss on the routed layout and the sign-off parasitics,
# against the time that the test protocol leaves between a change of
# scan_en and the next clock pulse
SCAN_ENABLE_SPEF ?= $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef

.PHONY: check-scan-enable test-scan-enable-check

check-scan-enable:
	tclsh scripts/scan_enable_tree.tcl $(LEVEL) $(FLOW_DIR)/final.v $(SCAN_ENABLE_SPEF)

test-scan-enable-check:
	tclsh scripts/scan_enable_tree.tcl --test $(LEVEL) $(FLOW_DIR)/final.v $(SCAN_ENABLE_SPEF)

# Layers that an ECO changed, against the base's GDS, written as the
# hand-off's mask list, and the ECO's abstract against the base's
check-eco-layers: $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/gimlet_vd.lef
	@test -n "$(ECO)" || { echo "check-eco-layers: give ECO, such as ECO=eco1"; exit 1; }
	$(MAKE) ECO= $(BASE_BUILD)/handoff/gimlet_vd.lef
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(BASE_FLOW_DIR)/final.gds $(FLOW_DIR)/final.gds \
	  --top gimlet_vd --masks $(HANDOFF_DIR)/gimlet_vd_masks.txt
	cmp $(HANDOFF_DIR)/gimlet_vd.lef $(BASE_BUILD)/handoff/gimlet_vd.lef
	@echo "check-eco-layers: the abstract equals the base's"

.PHONY: check-eco-layers

.PHONY: signoff signoff-level

# Power breakdown of a sign-off run folder, also written as tables to
# $(BUILD)/power
SIGNOFF_RUN ?= $(SIGNOFF_OUT)

.PHONY: power-breakdown

power-breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_RUN) --rst $(BUILD)/power/$(notdir $(SIGNOFF_RUN)).rst

clean-flow:
	rm -rf $(FLOW_DIR)
