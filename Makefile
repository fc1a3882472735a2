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

# Outline from the first synthesis of the full RTL at 56% expected utilization and 1.2:1. It is held here so that
# the bump map and the power sources stay put while the RTL changes; the outline is frozen with the RTL.
CORE_SIZE ?= 356.724 297.27

# Registers whose placement density is held below the average
SPARSE_REGISTERS := u_doorbell.* u_remap.port_map* u_event.moderation*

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
	$(call stamp,flow/place.tcl flow/platform.tcl flow/scan_stitch.tcl flow/pins.tcl flow/reports.tcl \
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

check-floorplan: $(PLACE_DB)
	CHECK_DB=$(PLACE_DB) SPARSE_REGISTERS="$(SPARSE_REGISTERS)" $(OPENROAD) scripts/check_floorplan.tcl

early: $(PLACE_DB)
	signoff run $(CONFIG) --early $(PLACE_DB) --out $(BUILD)/signoff/early -j $(THREADS)

ci:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/function -j $(THREADS)
	$(MAKE) place
	tclsh scripts/power_sources.tcl $(BUILD)/pdn/bumps.csv $(BUILD)/pdn/straps.csv signoff/$(TOP).power.toml --check
	$(MAKE) early
	$(MAKE) check-floorplan

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/signoff
