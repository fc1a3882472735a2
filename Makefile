SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := alshain_xhci
BUILD ?= build
DESIGN_JSON ?= design.json
THREADS ?= 8
CONFIG := signoff/$(TOP).toml

# Yosys's ABC hangs with a long TMPDIR or no terminal type
export TMPDIR := /tmp
export TERM ?= xterm

export FLOW_HOME ?= /opt/orfs/flow

OPENROAD := openroad -no_init -exit -threads $(THREADS)
RTL_FILES = $(shell tclsh scripts/design_files.tcl $(DESIGN_JSON))

NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
PDN_DB := $(BUILD)/pdn/$(TOP).odb
PLACE_DB := $(BUILD)/place/$(TOP).odb

# Outline at 1.2:1 for 56% utilization, from the routed area of the frozen RTL (35,547 um2 of cells with taps and
# 11,877 um2 of macros in the sign-off run of d976c83). It is fixed with the RTL, and the power sources follow it.
CORE_SIZE ?= 318.816 265.68

# Registers whose placement density is held below the average. The doorbell's own registers are named from a to s;
# the restart pool under it is left out, because its words are clock-gated and quiet under the power-virus load.
SPARSE_REGISTERS := u_doorbell.a* u_doorbell.d* u_doorbell.g* u_doorbell.o* u_doorbell.p* u_doorbell.q* \
  u_doorbell.r* u_doorbell.s* u_remap.port_map* u_event.g_moderation*

.PHONY: all synth floorplan pdn place ci early check-floorplan power-sources model clean FORCE
all: place

# INPUT STAMPS
# A stage runs again when the content of its inputs changes, not their dates: each stamp is rewritten only
# when the hash of the files and settings that it lists differs from the one it holds.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,flow/synth.tcl flow/abc.script $(DESIGN_JSON) $(RTL_FILES),1176)

$(BUILD)/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call stamp,flow/floorplan.tcl flow/platform.tcl flow/scan_swap.tcl flow/pins.tcl $(NETLIST),$(CORE_SIZE))

$(BUILD)/pdn/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,flow/pdn.tcl flow/platform.tcl $(FLOORPLAN_DB),)

$(BUILD)/place/inputs.sha: $(PDN_DB) FORCE
	$(call stamp,flow/place.tcl flow/platform.tcl flow/common.tcl flow/scan_stitch.tcl flow/pins.tcl flow/reports.tcl \
	  constraints/func.sdc constraints/common.sdc $(PDN_DB),$(SPARSE_REGISTERS))

# STAGES
synth: $(NETLIST)
$(NETLIST): $(BUILD)/synth/inputs.sha
	@echo "synth: $(DESIGN_JSON) -> $@"
	@DESIGN_JSON=$(DESIGN_JSON) SYNTH_DIR=$(@D) CORE_PERIOD_PS=1176 ABC_SCRIPT=flow/abc.script \
	  yosys -c flow/synth.tcl > $(@D)/log 2>&1 || { tail -30 $(@D)/log; exit 1; }
	@grep -E "Chip area|cells$$" $(@D)/stat.rpt | tail -3

floorplan: $(FLOORPLAN_DB)
$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha
	@echo "floorplan: $(NETLIST) -> $@"
	@STAGE_DIR=$(@D) SYNTH_NETLIST=$(NETLIST) $(if $(CORE_SIZE),CORE_SIZE="$(CORE_SIZE)") \
	  $(OPENROAD) flow/floorplan.tcl > $(@D)/log 2>&1 || { tail -30 $(@D)/log; exit 1; }
	@grep "^floorplan:" $(@D)/log

pdn: $(PDN_DB)
$(PDN_DB): $(BUILD)/pdn/inputs.sha
	@echo "pdn: $(FLOORPLAN_DB) -> $@"
	@STAGE_DIR=$(@D) FLOORPLAN_DB=$(FLOORPLAN_DB) \
	  $(OPENROAD) flow/pdn.tcl > $(@D)/log 2>&1 || { tail -30 $(@D)/log; exit 1; }
	@grep -E "^pdn:|PSM-0040" $(@D)/log

place: $(PLACE_DB)
$(PLACE_DB): $(BUILD)/place/inputs.sha
	@echo "place: $(PDN_DB) -> $@"
	@STAGE_DIR=$(@D) PDN_DB=$(PDN_DB) SPARSE_REGISTERS="$(SPARSE_REGISTERS)" \
	  $(OPENROAD) flow/place.tcl > $(@D)/log 2>&1 || { tail -30 $(@D)/log; exit 1; }
	@sed -n '/^reports/,$$p' $(@D)/log
	@IMAGE_DB=$@ IMAGE_PNG=$(@D)/$(TOP).png openroad -python -no_init scripts/layout_image.py > $(@D)/image.log 2>&1 \
	  || { tail -20 $(@D)/image.log; exit 1; }

# CHECKS
power-sources: $(PDN_DB)
	tclsh scripts/power_sources.tcl $(BUILD)/pdn/bumps.csv $(BUILD)/pdn/straps.csv signoff/$(TOP).power.toml

# The floorplan check reads the placed database in CI and the final one in make signoff, with the power grid's
# bump file
CHECK_FLOORPLAN_DB ?= $(PLACE_DB)
CHECK_BUMPS ?= $(BUILD)/pdn/bumps.csv
check-floorplan: $(CHECK_FLOORPLAN_DB)
	CHECK_DB=$(CHECK_FLOORPLAN_DB) CHECK_BUMPS=$(CHECK_BUMPS) SPARSE_REGISTERS="$(SPARSE_REGISTERS)" \
	  $(OPENROAD) scripts/check_floorplan.tcl

early: $(PLACE_DB)
	signoff run $(CONFIG) --early $(PLACE_DB) --out $(BUILD)/signoff/early -j $(THREADS)

ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function -j $(THREADS)
	$(MAKE) place
	tclsh scripts/power_sources.tcl $(BUILD)/pdn/bumps.csv $(BUILD)/pdn/straps.csv signoff/$(TOP).power.toml --check
	$(MAKE) early
	$(MAKE) check-floorplan

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/signoff $(BUILD)/cts $(BUILD)/route \
	  $(BUILD)/grt $(BUILD)/final $(BUILD)/gds $(BUILD)/views $(BUILD)/checks

# LAYOUT AFTER PLACEMENT
CTS_DB := $(BUILD)/cts/$(TOP).odb
GRT_DB := $(BUILD)/grt/$(TOP).odb
ROUTE_DB := $(BUILD)/route/$(TOP).odb
FINAL_DB := $(BUILD)/final/$(TOP).odb
GDS := $(BUILD)/gds/$(TOP).gds
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEWS := $(addprefix $(VIEW_DIR)/$(TOP),.lef .v .spef .sdc) $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
STAGE_SDC := constraints/func.sdc constraints/common.sdc

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
STAGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Wall time and peak memory of each stage, beside its log
TIMED = /usr/bin/time -o $(@D)/time.log -f "%e s, %M kB peak"

# Detailed-routing passes, of the six in flow/route.tcl
DRT_STEPS ?= 6

# Own checks that make signoff runs after the sign-off command
PROJECT_CHECKS := check-floorplan scan-shift reset-check check-clock

.PHONY: cts grt route final gds views signoff scan-shift reset-check check-clock ir-maps

$(BUILD)/cts/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,flow/cts.tcl flow/scan_reorder.tcl flow/common.tcl flow/platform.tcl flow/reports.tcl $(STAGE_SDC) $(PLACE_DB),)

$(BUILD)/grt/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,flow/global_route.tcl flow/common.tcl flow/platform.tcl $(STAGE_SDC) $(CTS_DB),)

$(BUILD)/route/inputs.sha: $(GRT_DB) FORCE
	$(call stamp,flow/route.tcl flow/common.tcl flow/platform.tcl flow/reports.tcl $(STAGE_SDC) $(GRT_DB),$(DRT_STEPS))

$(BUILD)/final/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,flow/final.tcl flow/common.tcl $(ROUTE_DB),)

$(BUILD)/gds/inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,$(BUILD)/final/$(TOP).def $(PLATFORM_DIR)/KLayout/asap7.lyt $(STAGE_LEFS) $(CELL_GDS),)

$(BUILD)/views/inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,flow/views.tcl flow/timing_model.tcl flow/platform.tcl $(STAGE_SDC) $(FINAL_DB),$(VIEW_CORNERS))

cts: $(CTS_DB)
$(CTS_DB): $(BUILD)/cts/inputs.sha
	@echo "cts: $(PLACE_DB) -> $@"
	@STAGE_DIR=$(@D) PLACE_DB=$(PLACE_DB) $(TIMED) $(OPENROAD) flow/cts.tcl > $(@D)/log 2>&1 || { tail -30 $(@D)/log; exit 1; }
	@sed -n '/^reports/,$$p' $(@D)/log
	@cat $(@D)/clock_tree.rpt $(@D)/time.log

grt: $(GRT_DB)
$(GRT_DB): $(BUILD)/grt/inputs.sha
	@echo "grt: $(CTS_DB) -> $@"
	@STAGE_DIR=$(@D) CTS_DB=$(CTS_DB) $(TIMED) $(OPENROAD) flow/global_route.tcl > $(@D)/log 2>&1 || { tail -30 $(@D)/log; exit 1; }
	@sed -n '/GRT-0096/,/GRT-0018/p' $(@D)/log
	@grep -A4 "^grt:" $(@D)/log
	@cat $(@D)/time.log

route: $(ROUTE_DB)
$(ROUTE_DB): $(BUILD)/route/inputs.sha
	@echo "route: $(GRT_DB) -> $@"
	@STAGE_DIR=$(@D) GRT_DB=$(GRT_DB) DRT_STEPS=$(DRT_STEPS) $(TIMED) $(OPENROAD) flow/route.tcl > $(@D)/log 2>&1 || { tail -30 $(@D)/log; exit 1; }
	@grep -A1 "^route:" $(@D)/log
	@sed -n '/^reports (route)/,$$p' $(@D)/log
	@cat $(@D)/clock_tree.rpt $(@D)/time.log

final: $(FINAL_DB)
$(FINAL_DB): $(BUILD)/final/inputs.sha
	@echo "final: $(ROUTE_DB) -> $@"
	@STAGE_DIR=$(@D) ROUTE_DB=$(ROUTE_DB) $(TIMED) $(OPENROAD) flow/final.tcl > $(@D)/log 2>&1 || { tail -30 $(@D)/log; exit 1; }
	@grep "^final:" $(@D)/log
	@cat $(@D)/time.log

# GDS
# The technology file is written next to the DEF, because KLayout reads its LEF paths relative to the
# DEF's folder. The fakeram macros come without layout and stay empty cells in the stream.
gds: $(GDS)
$(GDS): $(BUILD)/gds/inputs.sha
	@echo "gds: $(BUILD)/final/$(TOP).def -> $@"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/final/klayout.lyt --reference-dir $(BUILD)/final --lef-files $(STAGE_LEFS)
	@GDS_ALLOW_EMPTY='fake.*' $(TIMED) klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/final/$(TOP).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/final/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(@D)/log 2>&1 || { tail -30 $(@D)/log; exit 1; }
	@grep -E "ERROR|WARNING" $(@D)/log | sort | uniq -c | head -20
	@cat $(@D)/time.log

# HAND-OFF VIEWS
# Each timing model is written in a session that holds its corner alone
views: $(VIEWS)
$(VIEW_DIR)/$(TOP).lef: $(BUILD)/views/inputs.sha
	@echo "views: $(FINAL_DB) -> $(VIEW_DIR)"
	@STAGE_DIR=$(@D) FINAL_DB=$(FINAL_DB) $(TIMED) $(OPENROAD) flow/views.tcl > $(@D)/log 2>&1 || { tail -30 $(@D)/log; exit 1; }
	@grep "^views:" $(@D)/log

$(addprefix $(VIEW_DIR)/$(TOP),.v .spef .sdc): $(VIEW_DIR)/$(TOP).lef ;

$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/$(TOP).spef
	@STAGE_DIR=$(@D) FINAL_DB=$(FINAL_DB) SPEF=$< CORNER=$* \
	  /usr/bin/time -o $(@D)/time_$*.log -f "%e s, %M kB peak" $(OPENROAD) flow/timing_model.tcl > $(@D)/log_$* 2>&1 \
	  || { tail -30 $(@D)/log_$*; exit 1; }
	@grep "^views:" $(@D)/log_$*

# OWN CHECKS ON THE ROUTED DESIGN
scan-shift: $(FINAL_DB)
	THREADS=4 scripts/scan_shift.sh $(FINAL_DB) $(BUILD)/checks/scan_shift

reset-check: $(VIEW_DIR)/$(TOP).v
	scripts/reset_check.sh $(VIEW_DIR)/$(TOP).v $(BUILD)/checks/reset

check-clock: $(ROUTE_DB)
	CHECK_DB=$(ROUTE_DB) CHECK_SPEF=$(VIEW_DIR)/$(TOP).spef $(OPENROAD) scripts/check_clock.tcl

# IR MAPS
# One picture a rail from the sign-off run's node voltages, at the typical corner's 0.7 V
IR_DIR := $(BUILD)/signoff/$(TOP)/ir
DIE_WIDTH := $(shell echo $(CORE_SIZE) | awk '{print $$1 + 2.16}')
ir-maps:
	$(PYTHON_EXE) scripts/ir_map.py $(IR_DIR)/VDD.voltage.csv 0.7 0.7 $(DIE_WIDTH) $(BUILD)/signoff/ir_VDD.png
	$(PYTHON_EXE) scripts/ir_map.py $(IR_DIR)/VSS.voltage.csv 0.0 0.7 $(DIE_WIDTH) $(BUILD)/signoff/ir_VSS.png

# SIGN-OFF
# Rebuilds every stage whose inputs changed, then runs the sign-off command, each own check and the IR maps,
# and fails if any of them failed. SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(GDS) $(VIEWS)
	@status=0; \
	signoff run $(CONFIG) --out $(BUILD)/signoff/$(TOP) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(PROJECT_CHECKS) ir-maps; do \
	  $(MAKE) --no-print-directory $$check CHECK_FLOORPLAN_DB=$(FINAL_DB) || status=1; \
	done; \
	exit $$status
