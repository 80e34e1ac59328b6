# Tool commands

# Synthesis
# The including Makefile sets RTL_FILES to the sky130 file list of design.json,
# and BUILD to the grade's build folder.
SYNTH ?= gatesyn
export SYNTH_OUT = $(BUILD)/synth
export SYNTH_IHP_OUT = $(BUILD)/synth_ihp
RTL_FILES_IHP = $(subst rtl/kit/sky130/,rtl/kit/ihp/,$(RTL_FILES))

# Layout, through OpenROAD-flow-scripts
PNR ?= laypnr
PNR_EXE = $(shell command -v $(PNR))
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE)

# Four-state simulation
SIM ?= poppy
SIM_RUN = $(SIM) sim
SIM_SEED ?= 1
SIM_FLAGS = --threads 4 --seed $(SIM_SEED)
SIM_RANDOM_START = --two-state=random:$(SIM_SEED) --two-state-module gimlet_vd
SIM_VERILATE = $(SIM) verilate

# Simulator call of the check scripts in scripts/
SIM_CHECK = tclsh tools/simulate.tcl $(SIM)

# Equivalence
EQCHECK ?= eqcheck
SKY130_LIBS = \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
EQCHECK_JOB = SYNTH="$(SYNTH)" EQCHECK="$(EQCHECK)" EQCHECK_DIR=$(BUILD)/eqcheck tclsh tools/eqcheck_job.tcl

.PHONY: synth synth-ihp equivalence-synth equivalence-placed

# sky130 netlist
synth: $(SYNTH_OUT)/gimlet_vd.v

# Synthesis runs again only when the content of its inputs changes
SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc tools/synth_sky130.tcl tools/unit_cells.tcl
$(SYNTH_OUT)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "DET_PERIOD $(DET_PERIOD)"; $(if $(RTL_DEFINES),echo "DEFINES $(RTL_DEFINES)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: synthesis inputs changed"; fi

$(SYNTH_OUT)/gimlet_vd.v: $(SYNTH_OUT)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "tools.mk: RTL_FILES is empty"; exit 1; }
	mkdir -p $(SYNTH_OUT)
	bash -o pipefail -c '$(SYNTH) tools/synth_sky130.tcl $(RTL_FILES) 2>&1 | tee $(SYNTH_OUT)/synth.log'

# IHP reference netlist
synth-ihp: $(SYNTH_IHP_OUT)/gimlet_vd.v

SYNTH_IHP_INPUTS = $(RTL_FILES_IHP) constraints/func.sdc tools/synth_ihp.tcl tools/unit_cells.tcl
$(SYNTH_IHP_OUT)/inputs.sha256: $(SYNTH_IHP_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_IHP_INPUTS); echo "DET_PERIOD $(DET_PERIOD)"; $(if $(RTL_DEFINES),echo "DEFINES $(RTL_DEFINES)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: IHP synthesis inputs changed"; fi

$(SYNTH_IHP_OUT)/gimlet_vd.v: $(SYNTH_IHP_OUT)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "tools.mk: RTL_FILES is empty"; exit 1; }
	mkdir -p $(SYNTH_IHP_OUT)
	bash -o pipefail -c '$(SYNTH) tools/synth_ihp.tcl $(RTL_FILES_IHP) 2>&1 | tee $(SYNTH_IHP_OUT)/synth.log'

# Proofs against the RTL
# The including Makefile sets PLACED_NETLIST to the layout's Verilog.
equivalence-synth: $(SYNTH_OUT)/gimlet_vd.v
	$(EQCHECK_JOB) synth $< $(SYNTH_OUT)/stages $(SKY130_LIBS) -- $(RTL_FILES)

equivalence-placed: $(PLACED_NETLIST)
	@test -n "$(PLACED_NETLIST)" || { echo "tools.mk: PLACED_NETLIST is empty"; exit 1; }
	$(EQCHECK_JOB) placed $(PLACED_NETLIST) $(SYNTH_OUT)/stages $(SKY130_LIBS) -- $(RTL_FILES)

# Proofs against release 1.1
# The including Makefile sets RELEASE_RTL_FILES to release 1.1's RTL, and
# RELEASE_OUTSIDE_FILES to the same with release 1.2's SRAM wrapper. Each
# clock gate stands for the enable of the flip-flops behind it. The whole
# design cannot pass, because the SRAM clock pins are now gated and the
# macros are compared at their pins; its job shows where it differs.
.PHONY: equivalence-release equivalence-release-whole

equivalence-release: $(SYNTH_OUT)/gimlet_vd.v $(RELEASE_RTL_STAMP)
	$(EQCHECK_JOB) -clock_gates as_enables release_outside $< $(SYNTH_OUT)/stages $(SKY130_LIBS) \
	  -- $(RELEASE_OUTSIDE_FILES)

equivalence-release-whole: $(SYNTH_OUT)/gimlet_vd.v $(RELEASE_RTL_STAMP)
	$(EQCHECK_JOB) -clock_gates as_enables release_whole $< $(SYNTH_OUT)/stages $(SKY130_LIBS) \
	  -- $(RELEASE_RTL_FILES)

# Proofs of the test generator's redundant faults
# A drawn sample of the faults that the generator books RE is proved on
# copies of the netlist with the fault inserted, against the netlist, with
# scan_en held at 0 and the macros compared at their pins. The test draws
# faults that the patterns detect, each of which must be proved different.
# The including Makefile sets ATPG_DIR to the generator's results and
# REPLAY_NETLIST to the netlist that they were made from.
REDUNDANT_SEED ?= 1
FAULT_PROOF = EQCHECK="$(EQCHECK)" EQCHECK_DIR=$(BUILD)/eqcheck tclsh tools/eqcheck_fault.tcl
.PHONY: prove-redundant test-redundant-proof

prove-redundant: $(ATPG_DIR)/faults.tsv
	$(FAULT_PROOF) -faults $(ATPG_DIR)/faults.tsv -class RE -count 10 -seed $(REDUNDANT_SEED) \
	  redundant $(REPLAY_NETLIST) $(SKY130_LIBS)

test-redundant-proof: $(ATPG_DIR)/faults.tsv
	$(FAULT_PROOF) -test -faults $(ATPG_DIR)/faults.tsv -class DT -count 3 -seed $(REDUNDANT_SEED) \
	  redundant_test $(REPLAY_NETLIST) $(SKY130_LIBS)

# Installed tools
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK); do \
	  command -v $$tool >/dev/null || { echo "tools.mk: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools.mk: all tools present"
