# ==============================================================================
# Makefile : caulk_zf synthesis, floorplan and placement
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD    := build
SYNTH    := $(BUILD)/synth
PNR      := $(BUILD)/pnr
STAMPS   := $(BUILD)/stamps
ORFS     := $(BUILD)/orfs
THREADS  := 8

SDC      ?= constraints/caulk_zf.sdc
NETLIST  := $(SYNTH)/caulk_zf.v
RTL      := $(sort $(wildcard rtl/*.v))
SDCS     := $(sort $(wildcard constraints/*.sdc))

ORFS_RESULTS := $(ORFS)/results/ihp-sg13g2/caulk_zf/base
ORFS_REPORTS := $(ORFS)/reports/ihp-sg13g2/caulk_zf/base

export PNR_DIR       := $(CURDIR)/$(PNR)
export FLOW_SDC      := $(abspath $(SDC))
export SYNTH_NETLIST := $(abspath $(NETLIST))

OPENROAD := openroad -threads $(THREADS) -no_init -exit
TIMED     = /usr/bin/time -f "%e s, %M kB" -o $(PNR)/$(1).time

.PHONY: all synth floorplan scan pdn slices gpl place check-targets ci clean-flow FORCE
.DELETE_ON_ERROR:
all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and never on a touched date.
define stamp
$(STAMPS)/$(1).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3); echo "sdc $(SDC)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) changed"; fi
endef

$(eval $(call stamp,synth,$(RTL) $(SDCS) flow/config.mk,))
$(eval $(call stamp,floorplan,$(SDCS) flow/common.tcl flow/floorplan.tcl,$(NETLIST)))
$(eval $(call stamp,scan,flow/common.tcl flow/scan.tcl $(STAMPS)/floorplan.sha256,$(PNR)/2_1_floorplan.odb))
$(eval $(call stamp,pdn,flow/common.tcl flow/pdn.tcl $(STAMPS)/scan.sha256,$(PNR)/2_2_scan.odb))
$(eval $(call stamp,slices,flow/common.tcl flow/slices.tcl $(STAMPS)/pdn.sha256,$(PNR)/2_3_pdn.odb))
$(eval $(call stamp,gpl,flow/common.tcl flow/global_place.tcl flow/chains.tcl $(STAMPS)/slices.sha256,$(PNR)/3_1_slices.odb))
$(eval $(call stamp,place,flow/common.tcl flow/detail_place.tcl flow/report.tcl flow/image.tcl $(STAMPS)/gpl.sha256,$(PNR)/3_2_gpl.odb))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH) $(PNR)
	env MAKEFLAGS= make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(CURDIR)/$(ORFS) SDC_FILE=$(FLOW_SDC) clean_synth $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(SYNTH)/synth_stat.txt

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

floorplan: $(PNR)/2_1_floorplan.odb
scan: $(PNR)/2_2_scan.odb
pdn: $(PNR)/2_3_pdn.odb

$(PNR)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(PNR)
	$(call TIMED,2_1_floorplan) $(OPENROAD) -log $(PNR)/2_1_floorplan.log flow/floorplan.tcl

$(PNR)/2_2_scan.odb: $(STAMPS)/scan.sha256
	$(call TIMED,2_2_scan) $(OPENROAD) -log $(PNR)/2_2_scan.log flow/scan.tcl

$(PNR)/2_3_pdn.odb: $(STAMPS)/pdn.sha256
	$(call TIMED,2_3_pdn) $(OPENROAD) -log $(PNR)/2_3_pdn.log flow/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

slices: $(PNR)/3_1_slices.odb
gpl: $(PNR)/3_2_gpl.odb
place: $(PNR)/3_place.odb

$(PNR)/3_1_slices.odb: $(STAMPS)/slices.sha256
	$(call TIMED,3_1_slices) $(OPENROAD) -log $(PNR)/3_1_slices.log flow/slices.tcl

$(PNR)/3_2_gpl.odb: $(STAMPS)/gpl.sha256
	$(call TIMED,3_2_gpl) $(OPENROAD) -log $(PNR)/3_2_gpl.log flow/global_place.tcl

$(PNR)/3_place.odb: $(STAMPS)/place.sha256
	$(call TIMED,3_place) $(OPENROAD) -log $(PNR)/3_place.log flow/detail_place.tcl
	REPORT_STAGE=3_place FLOW_SDC="$(abspath constraints/func.sdc $(SDC))" \
	    $(OPENROAD) -log $(PNR)/3_place_func.log flow/report.tcl
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -gui flow/image.tcl \
	    > $(PNR)/3_place_image.log 2>&1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-targets: $(PNR)/3_place.odb
	$(OPENROAD) -log $(PNR)/check_targets.log flow/check_targets.tcl

ci:
	signoff run signoff/caulk_zf.toml --only lock,design,bench,coverage,mutants -j $(THREADS)
	$(MAKE) place
	signoff run signoff/caulk_zf.toml --early $(PNR)/3_place.odb
	$(MAKE) check-targets

clean-flow:
	rm -rf $(SYNTH) $(PNR) $(STAMPS) $(ORFS)
