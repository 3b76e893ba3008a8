# ==============================================================================
# Makefile : caulk_zf synthesis, floorplan and placement
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD    := build
THREADS  := 8
CPUS     ?= 0-7

SDC      ?= constraints/caulk_zf.sdc
ECO      := $(BUILD)/eco
ECO_SRC  := $(ECO)/src
LP_SRC   := $(BUILD)/lp/src
RTL      := $(sort $(wildcard rtl/*.v))
SDCS     := $(sort $(wildcard constraints/*.sdc))

# ------------------------------------------------------------------------------
# Derivatives
# ------------------------------------------------------------------------------

# DERIVATIVE=150 builds the 150 MHz grade of revision 1.1 through the same
# stages, in a folder of its own, from the patched sources that make
# eco-src writes (the g150-* targets run that first). DERIVATIVE=compact
# places and routes revision 1.1's netlist, as the ECO synthesizes it, in
# the compact slot (the compact-* targets run eco-synth first). Each keeps
# its own thread count and cores, so that its runs repeat and can stand
# beside a build of 1.0 on cores 0 to 7. GRADE=150 is the older name of
# DERIVATIVE=150.
#
# MACRO_DIODES = 1 gives a level a diode beside each SRAM signal input and
# each gate that an SRAM drives (flow/macro_diodes.tcl): the levels
# caulk_zf, caulk_zf_eco (which keeps those of caulk_zf), caulk_zf_compact
# and caulk_zf_lp. The 150 MHz grade and revision 1.2 build as before.
# ROUTE_CHAIN_REMOVAL = 1 removes the buffer chains of the repair at
# global route (flow/global_route.tcl), at the compact and the low-power
# level, where that repair strings them.
GRADE      ?=
DERIVATIVE ?= $(GRADE)
SLICE_REFERENCE :=
ifeq ($(DERIVATIVE),)
LEVEL_BUILD  := $(BUILD)
SYNTH_CONFIG := flow/config.mk
SYNTH_FILES  := flow/config.mk
SYNTH_RTL     = $(RTL)
GRADE_SDC    :=
UTILIZATION  := 52.0
GRADE_CHECKS :=
export MACRO_DIODES := 1
export ROUTE_CHAIN_REMOVAL := 0
else ifeq ($(DERIVATIVE),150)
LEVEL_BUILD  := $(BUILD)/g150
SYNTH_CONFIG := flow/grade_150.mk
SYNTH_FILES  := flow/config.mk flow/grade_150.mk flow/grade_synth.tcl
SYNTH_RTL     = $(addprefix $(ECO_SRC)/,$(RTL))
GRADE_SDC    := constraints/grade_150.sdc
UTILIZATION  := 53.0
GRADE_CHECKS := pin-check
export MACRO_DIODES := 0
export ROUTE_CHAIN_REMOVAL := 0
override THREADS := 7
override CPUS    := 8-14
export REVISION  := 1.1

# ideal-clock margin of the register paths (Caulk-ZF specification,
# section 11.4), repaired at placement
export PLACE_SETUP_MARGIN := 0.45

# setup on global route estimates that detailed routing starts from
# (flow/detail_route.tcl)
export ROUTE_SETUP_GATE := -0.4
else ifeq ($(DERIVATIVE),compact)
LEVEL_BUILD  := $(BUILD)/compact
GRADE_SDC    :=
GRADE_CHECKS :=
export MACRO_DIODES := 1
export ROUTE_CHAIN_REMOVAL := 1
LEVEL_SETTINGS := flow/compact.mk
include $(LEVEL_SETTINGS)
export REVISION  := 1.1

# starting utilization and the ceilings after placement and routing, from
# the snapped core (Caulk-ZF specification, section 12.5)
UTILIZATION  := 59.6
export UTILIZATION_PLACED_MAX := 70.0
export UTILIZATION_FINAL_MAX  := 75.0

# the compact's own slice sites, committed as written by its slice stage
SLICE_REFERENCE := tests/slices/compact_slice_sites.txt

PIN_TABLE_LEF := views/compact/caulk_zf.lef
PIN_TABLE_DOC := doc/pins_compact.rst
else ifeq ($(DERIVATIVE),lp)
LEVEL_BUILD  := $(BUILD)/lp
SYNTH_CONFIG := flow/config.mk
SYNTH_FILES  := flow/config.mk
SYNTH_RTL     = $(addprefix $(LP_SRC)/,$(RTL))
GRADE_SDC    :=
GRADE_CHECKS := pin-check count-check
export MACRO_DIODES := 1
export ROUTE_CHAIN_REMOVAL := 1
LEVEL_SETTINGS := flow/lp.mk
include $(LEVEL_SETTINGS)
export REVISION  := 1.1

# 1.0's clock budgets (Caulk-ZF specification, section 9.2)
CLOCK_BUDGET_SET :=

# the routed ECO stage trims single branches after the tap balance
# (flow/eco.tcl), as at revision 1.2, in a window of 0.33 / 0.14 ns at
# slow / fast, 0.06 / 0.03 ns inside the budgets, since the full reroute
# after it moves the sinks
export ECO_BRANCH_TRIM := 1
export ECO_TRIM_BUDGET := 0.33 0.14

# 1.0's slice sites with the bank registers that the low-power RTL adds
SLICE_REFERENCE := tests/slices/lp_slice_sites.txt
else ifeq ($(DERIVATIVE),mbist)
LEVEL_BUILD  := $(BUILD)/mbist
SYNTH_CONFIG := flow/config.mk
SYNTH_FILES  := flow/config.mk
SYNTH_RTL     = $(addprefix $(LEVEL_BUILD)/src/,$(MBIST_RTL))
GRADE_SDC    :=
GRADE_CHECKS := pin-check count-check reset-check
export MACRO_DIODES := 0
export ROUTE_CHAIN_REMOVAL := 0
LEVEL_SETTINGS := flow/mbist.mk
include $(LEVEL_SETTINGS)
export REVISION  := 1.2

# 1.0's files and the self-test's modules, which mbist/rtl.patch adds
MBIST_RTL := $(sort $(RTL) rtl/czf_mbist.v rtl/czf_mbist_column.v rtl/czf_mbist_bank.v)

# 1.0's clock budgets (Caulk-ZF specification, section 9.2)
CLOCK_BUDGET_SET :=

# the low-power level's slice sites with the self-test's bank registers
SLICE_REFERENCE := tests/slices/mbist_slice_sites.txt

# buffers that the routed ECO stage inserts take at least sg13g2_buf_4
# (flow/eco.tcl)
export ECO_FANOUT_CELL := sg13g2_buf_4
export ECO_BRANCH_TRIM := 1
else
$(error DERIVATIVE is empty, 150, compact, lp or mbist, not $(DERIVATIVE))
endif
CLOCK_BUDGET_SET ?= $(DERIVATIVE)

SYNTH    := $(LEVEL_BUILD)/synth
PNR      := $(LEVEL_BUILD)/pnr
STAMPS   := $(LEVEL_BUILD)/stamps
ORFS     := $(LEVEL_BUILD)/orfs
NETLIST  := $(SYNTH)/caulk_zf.v

# The compact takes the netlist of the 1.1 ECO's synthesis itself, the
# file that the sign-off level caulk_zf_eco names, so it has no synthesis
# of its own.
ifeq ($(DERIVATIVE),compact)
NETLIST  := $(ECO)/synth/caulk_zf.v
endif

ORFS_RESULTS := $(ORFS)/results/ihp-sg13g2/caulk_zf/base
ORFS_REPORTS := $(ORFS)/reports/ihp-sg13g2/caulk_zf/base

export PNR_DIR       := $(CURDIR)/$(PNR)
export FLOW_SDC      := $(abspath $(GRADE_SDC) $(SDC))
export SYNTH_NETLIST := $(abspath $(NETLIST))
export GRADE_SDC

OPENROAD := openroad -threads $(THREADS) -no_init -exit
TIMED     = /usr/bin/time -f "%e s, %M kB" -o $(PNR)/$(1).time

.PHONY: all synth floorplan scan pdn slices gpl place cts grt route eco final views pin-table power-shift power-corners clock-diagnosis check-targets ci clean-flow FORCE
.DELETE_ON_ERROR:
all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and never on a touched date. A derivative's
# settings file (LEVEL_SETTINGS) is an input of every stage, and a setting
# that only some stages read is written into their stamps (the fourth
# argument). The scratch
# file carries the shell's process number, since the two lanes of make
# signoff look at the same stamps at once.
define stamp
$(STAMPS)/$(1).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@scratch=$$@.new.$$$$$$$$; { sha256sum $(2) $(3) $(LEVEL_SETTINGS); echo "sdc $(SDC)"; $(if $(4),echo "$(4)";) } > $$$$scratch; \
	if cmp -s $$$$scratch $$@; then rm $$$$scratch; else mv $$$$scratch $$@; echo "stamp: $(1) changed"; fi
endef

$(eval $(call stamp,synth,$(SYNTH_RTL) $(SDCS) $(SYNTH_FILES),))
$(eval $(call stamp,floorplan,$(SDCS) flow/common.tcl flow/floorplan.tcl,$(NETLIST)))
$(eval $(call stamp,scan,flow/common.tcl flow/scan.tcl $(STAMPS)/floorplan.sha256,$(PNR)/2_1_floorplan.odb))
$(eval $(call stamp,pdn,flow/common.tcl flow/pdn.tcl $(STAMPS)/scan.sha256,$(PNR)/2_2_scan.odb))
$(eval $(call stamp,slices,flow/common.tcl flow/slices.tcl $(STAMPS)/pdn.sha256,$(PNR)/2_3_pdn.odb))
$(eval $(call stamp,gpl,flow/common.tcl flow/global_place.tcl flow/chains.tcl flow/macro_diodes.tcl $(STAMPS)/slices.sha256,$(PNR)/3_1_slices.odb,macro_diodes $(MACRO_DIODES)))
$(eval $(call stamp,place,flow/common.tcl flow/detail_place.tcl flow/report.tcl flow/image.tcl $(STAMPS)/gpl.sha256,$(PNR)/3_2_gpl.odb))
$(eval $(call stamp,cts,flow/common.tcl flow/cts.tcl flow/clock_tree.tcl flow/clock_report.tcl $(STAMPS)/place.sha256,$(PNR)/3_place.odb))
$(eval $(call stamp,grt,flow/common.tcl flow/global_route.tcl flow/macro_diodes.tcl $(STAMPS)/cts.sha256,$(PNR)/4_cts.odb,macro_diodes $(MACRO_DIODES) chain_removal $(ROUTE_CHAIN_REMOVAL)))
$(eval $(call stamp,route,flow/common.tcl flow/routing.tcl flow/detail_route.tcl $(STAMPS)/grt.sha256,$(PNR)/5_1_grt.odb))
$(eval $(call stamp,eco,flow/common.tcl flow/extraction.tcl flow/extract.tcl flow/routing.tcl flow/eco.tcl flow/macro_diodes.tcl $(STAMPS)/route.sha256,$(PNR)/5_2_route.odb,macro_diodes $(MACRO_DIODES)$(if $(ECO_BRANCH_TRIM), branch_trim $(ECO_BRANCH_TRIM))$(if $(ECO_TRIM_BUDGET), trim_budget $(ECO_TRIM_BUDGET))))
$(eval $(call stamp,final,flow/common.tcl flow/extraction.tcl flow/final.tcl flow/clock_tree.tcl flow/clock_report.tcl $(STAMPS)/eco.sha256,$(PNR)/5_3_eco.odb))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(NETLIST)

ifneq ($(DERIVATIVE),compact)
$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH) $(PNR)
	env MAKEFLAGS= make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SYNTH_CONFIG) \
	    WORK_HOME=$(CURDIR)/$(ORFS) SDC_FILE=$(abspath $(SDC)) $(if $(DERIVATIVE),VERILOG_FILES="$(abspath $(SYNTH_RTL))") \
	    clean_synth $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(SYNTH)/synth_stat.txt
endif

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
	REPORT_STAGE=3_place FLOW_SDC="$(abspath constraints/func.sdc $(GRADE_SDC) $(SDC))" \
	    $(OPENROAD) -log $(PNR)/3_place_func.log flow/report.tcl
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -gui flow/image.tcl \
	    > $(PNR)/3_place_image.log 2>&1

# ------------------------------------------------------------------------------
# Clock tree, routing and layout
# ------------------------------------------------------------------------------

# Stages after placement run on cores of their own (CPUS), so their run
# times compare between runs.
OPENROAD_PINNED = taskset -c $(CPUS) $(OPENROAD)

cts: $(PNR)/4_cts.odb
grt: $(PNR)/5_1_grt.odb
route: $(PNR)/5_2_route.odb
eco: $(PNR)/5_3_eco.odb
final: $(PNR)/6_final.gds

$(PNR)/4_cts.odb: $(STAMPS)/cts.sha256
	$(call TIMED,4_cts) $(OPENROAD_PINNED) -log $(PNR)/4_cts.log flow/cts.tcl
	REPORT_STAGE=4_cts $(OPENROAD_PINNED) -log $(PNR)/4_cts_clocks.log flow/clock_report.tcl

$(PNR)/5_1_grt.odb: $(STAMPS)/grt.sha256
	$(call TIMED,5_1_grt) $(OPENROAD_PINNED) -log $(PNR)/5_1_grt.log flow/global_route.tcl

$(PNR)/5_2_route.odb: $(STAMPS)/route.sha256
	$(call TIMED,5_2_route) $(OPENROAD_PINNED) -log $(PNR)/5_2_route.log flow/detail_route.tcl

# hold and slew repaired on the extracted wires of the routed database
$(PNR)/5_3_eco.odb: $(STAMPS)/eco.sha256
	EXTRACT_STAGE=5_2_route $(call TIMED,5_2_extract) $(OPENROAD_PINNED) -log $(PNR)/5_2_extract.log flow/extract.tcl
	$(call TIMED,5_3_eco) $(OPENROAD_PINNED) -log $(PNR)/5_3_eco.log flow/eco.tcl

$(PNR)/6_final.odb: $(STAMPS)/final.sha256
	$(call TIMED,6_final) $(OPENROAD_PINNED) -log $(PNR)/6_final.log flow/final.tcl
	REPORT_STAGE=6_final $(OPENROAD_PINNED) -log $(PNR)/6_final_clocks.log flow/clock_report.tcl
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -gui flow/layout_image.tcl \
	    > $(PNR)/6_final_image.log 2>&1

# The platform's layer technology, with LEF paths counted from the folder of
# the DEF, as KLayout reads them
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
GDS_CELLS    := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS := $(LEVEL_BUILD)/views

# One mode and one corner a session, so that each timing view has its own
# corner's delays. Each mode gets its constraints (sdc), func its timing
# views at slow, typical and fast, and shift those of the scan timing:
# slow for setup and fast for hold. A func session extracts the corner's
# parasitics, which the shift session of that corner reads.
VIEW_SESSIONS := func:sdc shift:sdc func:slow func:typ func:fast shift:slow shift:fast

views: $(PNR)/6_final.odb $(PNR)/6_final.gds
	rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)
	for session in $(VIEW_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session##*:}; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) $(OPENROAD_PINNED) \
	        -log $(VIEWS)/views_$${mode}_$$corner.log flow/views.tcl || exit 1; \
	done
	cp $(PNR)/6_final.gds $(VIEWS)/caulk_zf.gds

# Picture and table of the global route congestion, for the run records
# (flow/congestion_image.tcl); no stage reads them.
congestion-image: $(PNR)/5_1_grt.odb
	QT_QPA_PLATFORM=offscreen timeout 900 taskset -c $(CPUS) openroad -threads $(THREADS) -no_init -gui flow/congestion_image.tcl \
	    > $(PNR)/5_1_grt_congestion.log 2>&1

# Pin and supply tables of the integration notes, from the committed LEF
# (the compact derivative's from its own).
PIN_TABLE_LEF ?= views/caulk_zf.lef
PIN_TABLE_DOC ?= doc/pins.rst

pin-table: $(PIN_TABLE_LEF) flow/pin_table.py
	python3 flow/pin_table.py $(PIN_TABLE_LEF) $(PIN_TABLE_DOC)

# Where the clk tree's insertion and skew come from, slow and fast
# (flow/clock_diagnosis.tcl), on the final database.
clock-diagnosis: $(PNR)/6_final.odb
	@mkdir -p $(CHECKS)
	for corner in slow fast; do \
	    DIAG_DB=$(PNR)/6_final.odb DIAG_SPEF=$(PNR)/6_final_$$corner.spef DIAG_CORNER=$$corner \
	    DIAG_REPORT=$(CHECKS)/clock_diagnosis_$$corner.rpt \
	        $(OPENROAD_PINNED) -log $(CHECKS)/clock_diagnosis_$$corner.log flow/clock_diagnosis.tcl || exit 1; \
	done

# Estimate of the scan shift power, typical corner (flow/power_shift.tcl).
power-shift: $(VIEWS)/caulk_zf_typ.spef
	@mkdir -p $(CHECKS)
	POWER_SPEF=$(VIEWS)/caulk_zf_typ.spef POWER_REPORT=$(CHECKS)/power_shift.rpt \
	    $(OPENROAD_PINNED) -log $(CHECKS)/power_shift.log flow/power_shift.tcl

# Power of the func workload at the slow and fast corners, by sign-off's
# power check with its corner set. Sign-off's own power figure, which the
# recorded run judges, is that of the typical corner. LEVEL is caulk_zf
# or caulk_zf_eco; the level's sign-off run comes first.
POWER_CORNERS := slow_1p08V_125C fast_1p32V_m40C
LEVEL         ?= caulk_zf

power-corners:
	@mkdir -p $(BUILD)/power
	for corner in $(POWER_CORNERS); do \
	    config=$(BUILD)/power/$(LEVEL)_$$corner.toml; \
	    printf 'include = "signoff/%s.toml"\n\n[power]\ncorner = "%s"\n' $(LEVEL) $$corner > $$config; \
	    signoff run $$config --only power -j $(THREADS) --out $(BUILD)/power/$(LEVEL)_$$corner \
	        > $(BUILD)/power/$(LEVEL)_$$corner.log 2>&1 || exit 1; \
	    grep -a -H '^figures:' $(BUILD)/power/$(LEVEL)_$$corner.log; \
	done

$(PNR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(GDS_LEFS) --reference-dir $(PNR) --map-files $(PLATFORM_DIR)/sg13g2.map

# The macro's GDS leaves some of its bit-cell views empty, as the platform
# notes for every SRAM of the kit.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(PNR)/6_final.gds: $(PNR)/6_final.odb $(PNR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(call TIMED,6_gds) taskset -c $(CPUS) klayout -zz -rd design_name=caulk_zf \
	    -rd in_def=$(PNR)/6_final.def -rd out_file=$@ -rd seal_file= \
	    -rd tech_file=$(PNR)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd in_files="$(GDS_CELLS)" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(PNR)/6_gds.log 2>&1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-targets: $(PNR)/3_place.odb
	UTILIZATION_TARGET=$(UTILIZATION) $(OPENROAD) -log $(PNR)/check_targets.log flow/check_targets.tcl

# The flows of 1.0, the grade, the compact, the low-power level and
# revision 1.2 through placement run in five lanes beside the testbench
# checks, each into a log of its own, which is printed when all have
# ended. The low-power and 1.2 lanes also run their level's lock, design,
# testbench and mutant checks, and the 1.2 lane the reset capture check on
# its placed block. The patched sources are written first, so that no two
# lanes write them at once.
CI_LOGS := $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory eco-src lp-src mbist-src
	@bash -c 'status=0; \
	    $(MAKE) --no-print-directory antenna-probe || status=1; \
	    $(MAKE) --no-print-directory place || status=1; \
	    signoff run signoff/caulk_zf.toml --early $(PNR)/3_place.odb || status=1; \
	    $(MAKE) --no-print-directory check-targets || status=1; \
	    exit $$status' > $(CI_LOGS)/caulk_zf.log 2>&1 & first=$$!; \
	bash -c 'status=0; \
	    $(MAKE) --no-print-directory g150-place || status=1; \
	    signoff run signoff/caulk_zf_150.toml --early $(BUILD)/g150/pnr/3_place.odb || status=1; \
	    $(MAKE) --no-print-directory g150-check-targets || status=1; \
	    exit $$status' > $(CI_LOGS)/caulk_zf_150.log 2>&1 & grade=$$!; \
	bash -c 'status=0; \
	    $(MAKE) --no-print-directory compact-place || status=1; \
	    signoff run signoff/caulk_zf_compact.toml --early $(BUILD)/compact/pnr/3_place.odb || status=1; \
	    $(MAKE) --no-print-directory compact-check-targets || status=1; \
	    exit $$status' > $(CI_LOGS)/caulk_zf_compact.log 2>&1 & compact=$$!; \
	bash -c 'status=0; \
	    $(MAKE) --no-print-directory lp-place || status=1; \
	    signoff run signoff/caulk_zf_lp.toml --early $(BUILD)/lp/pnr/3_place.odb || status=1; \
	    $(MAKE) --no-print-directory lp-check-targets || status=1; \
	    signoff run signoff/caulk_zf_lp.toml --only lock,design,bench,mutants -j 4 || status=1; \
	    exit $$status' > $(CI_LOGS)/caulk_zf_lp.log 2>&1 & lowpower=$$!; \
	bash -c 'status=0; \
	    $(MAKE) --no-print-directory mbist-place || status=1; \
	    signoff run signoff/caulk_zf_mbist.toml --early $(BUILD)/mbist/pnr/3_place.odb || status=1; \
	    $(MAKE) --no-print-directory mbist-check-targets || status=1; \
	    $(MAKE) --no-print-directory mbist-reset-check RESET_ODB=$(BUILD)/mbist/pnr/3_place.odb || status=1; \
	    signoff run signoff/caulk_zf_mbist.toml --only lock,design,bench,mutants -j 4 || status=1; \
	    exit $$status' > $(CI_LOGS)/caulk_zf_mbist.log 2>&1 & selftest=$$!; \
	status=0; \
	signoff run signoff/caulk_zf.toml --only lock,design,bench,coverage,mutants -j $(THREADS) || status=1; \
	signoff run signoff/caulk_zf_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) || status=1; \
	signoff run signoff/caulk_zf_150.toml --only lock,design -j $(THREADS) || status=1; \
	signoff run signoff/caulk_zf_compact.toml --only lock,design -j $(THREADS) || status=1; \
	wait $$first || status=1; \
	wait $$grade || status=1; \
	wait $$compact || status=1; \
	wait $$lowpower || status=1; \
	wait $$selftest || status=1; \
	for level in caulk_zf caulk_zf_150 caulk_zf_compact caulk_zf_lp caulk_zf_mbist; do \
	    echo "== flow of $$level through placement"; cat $(CI_LOGS)/$$level.log; \
	done; \
	for level in caulk_zf caulk_zf_150 caulk_zf_compact caulk_zf_lp caulk_zf_mbist; do \
	    echo "== $$level"; grep -a -E "^(PASS|FAIL|ERROR|SIGNOFF|check_targets|reset_capture:|antenna-probe:)" $(CI_LOGS)/$$level.log; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/stamps $(BUILD)/orfs $(BUILD)/views $(BUILD)/sims \
	    $(BUILD)/checks $(ECO) $(BUILD)/g150 $(BUILD)/compact $(BUILD)/lp $(BUILD)/mbist

# ------------------------------------------------------------------------------
# Revision 1.1: patched sources and their synthesis
# ------------------------------------------------------------------------------

# The 1.0 sources stay as they are. The patches of eco/ are applied to a
# copy of them, and the copy is synthesized with the 1.0 settings.
ECO_PNR      := $(ECO)/pnr
ECO_PATCHES  := eco/rtl.patch eco/model.patch eco/tb.patch eco/cases.patch
ECO_NETLIST  := $(ECO)/synth/caulk_zf.v
ECO_ORFS     := $(ECO)/orfs
ECO_RTL       = $(addprefix $(CURDIR)/$(ECO_SRC)/,$(RTL))
ECO_COPIED   := $(RTL) $(sort $(wildcard model/*.tcl tb/*.sv tests/cases/*))

.PHONY: eco-src eco-synth eco-cases

$(eval $(call stamp,eco_src,$(ECO_COPIED) $(ECO_PATCHES),))
$(eval $(call stamp,eco_synth,$(SDCS) flow/config.mk $(addprefix $(ECO_SRC)/,$(RTL)),$(ECO_SRC)/applied))

eco-src: $(ECO_SRC)/applied

# The compact derivative reads the netlist that eco-synth writes, which
# compact-TARGET brings up to date first, so it has no rule for it here.
ifneq ($(DERIVATIVE),compact)
$(ECO_SRC)/applied: $(STAMPS)/eco_src.sha256
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	touch $@

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(STAMPS)/eco_synth.sha256
	@mkdir -p $(ECO)/synth
	env MAKEFLAGS= make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(CURDIR)/$(ECO_ORFS) SDC_FILE=$(FLOW_SDC) VERILOG_FILES="$(ECO_RTL)" \
	    clean_synth $(CURDIR)/$(ECO_ORFS)/results/ihp-sg13g2/caulk_zf/base/1_2_yosys.v
	cp $(ECO_ORFS)/results/ihp-sg13g2/caulk_zf/base/1_2_yosys.v $@
	cp $(ECO_ORFS)/reports/ihp-sg13g2/caulk_zf/base/synth_stat.txt $(ECO)/synth/synth_stat.txt
endif

# The result files of the 1.1 cases come from the patched model. This
# target writes them again and renews eco/cases.patch from them.
eco-cases:
	rm -rf $(ECO)/cases
	@mkdir -p $(ECO)/cases/a/tests $(ECO)/cases/b/tests $(ECO)/cases/model
	cp -r model/. $(ECO)/cases/model/
	patch -d $(ECO)/cases -p1 --no-backup-if-mismatch -s < eco/model.patch
	tclsh $(ECO)/cases/model/gen_cases.tcl $(ECO)/cases/b/tests/cases > $(ECO)/cases/gen_cases.log
	cp -r tests/cases $(ECO)/cases/a/tests/
	{ echo "eco/cases.patch : 1.1 case results, written by make eco-cases"; \
	  cd $(ECO)/cases && diff -ruN a/tests/cases b/tests/cases; test $$? -le 1; } \
	    | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*$$/\1 \2/' > eco/cases.patch

# ------------------------------------------------------------------------------
# Low-power implementation: patched sources
# ------------------------------------------------------------------------------

# The low-power RTL is revision 1.1's patched sources with the patches of
# lp/ applied on top, in a copy of their own.
LP_PATCHES := lp/rtl.patch

.PHONY: lp-src

ifeq ($(DERIVATIVE),)
$(eval $(call stamp,lp_src,$(LP_PATCHES) $(STAMPS)/eco_src.sha256,))

lp-src: $(LP_SRC)/applied

$(LP_SRC)/applied: $(STAMPS)/lp_src.sha256 $(ECO_SRC)/applied
	rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	    patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	touch $@
endif

# ------------------------------------------------------------------------------
# Revision 1.2, memory self-test: patched sources
# ------------------------------------------------------------------------------

# Revision 1.2 is the low-power sources with the patches of mbist/ applied
# on top, in a copy of their own: RTL, model, testbench and case results.
MBIST_SRC     := $(BUILD)/mbist/src
MBIST_PATCHES := $(wildcard mbist/rtl.patch mbist/model.patch mbist/tb.patch mbist/cases.patch)

.PHONY: mbist-src mbist-cases

ifeq ($(DERIVATIVE),)
$(eval $(call stamp,mbist_src,$(MBIST_PATCHES) $(STAMPS)/lp_src.sha256,))

mbist-src: $(MBIST_SRC)/applied

$(MBIST_SRC)/applied: $(STAMPS)/mbist_src.sha256 $(LP_SRC)/applied
	rm -rf $(MBIST_SRC)
	@mkdir -p $(MBIST_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/model $(LP_SRC)/tb $(LP_SRC)/tests $(MBIST_SRC)/
	for patch in $(MBIST_PATCHES); do \
	    patch -d $(MBIST_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	touch $@

# The self-test cases, the heavy tracks and the lone tracks' histograms
# come from the patched model, once its hand-worked checks pass. This
# target writes them again and renews mbist/cases.patch from them.
MBIST_CASES := $(BUILD)/mbist/cases

mbist-cases: $(LP_SRC)/applied
	rm -rf $(MBIST_CASES)
	@mkdir -p $(MBIST_CASES)/a/tests $(MBIST_CASES)/b/tests $(MBIST_CASES)/model
	cp -r $(LP_SRC)/model/. $(MBIST_CASES)/model/
	patch -d $(MBIST_CASES) -p1 --no-backup-if-mismatch -s < mbist/model.patch
	tclsh $(MBIST_CASES)/model/check_model.tcl > $(MBIST_CASES)/check_model.log
	tclsh $(MBIST_CASES)/model/gen_cases.tcl $(MBIST_CASES)/b/tests/cases > $(MBIST_CASES)/gen_cases.log
	cp -r $(LP_SRC)/tests/cases $(MBIST_CASES)/a/tests/
	{ echo "mbist/cases.patch : 1.2 self-test, heavy-track and histogram cases, written by make mbist-cases"; \
	  cd $(MBIST_CASES) && diff -ruN a/tests/cases b/tests/cases; test $$? -le 1; } \
	    | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*$$/\1 \2/' > mbist/cases.patch
endif

# ------------------------------------------------------------------------------
# Revision 1.1: ECO stages on the routed 1.0 block
# ------------------------------------------------------------------------------

# Each stage saves its database in build/eco/pnr, the last as 6_final, so
# that the views, the picture and the own checks read it as they read the
# 1.0 block.
ECO_ENV = PNR_DIR=$(CURDIR)/$(ECO_PNR) ECO_CONES=$(ECO_PNR)/cones.tcl \
          ECO_START=$(PNR)/6_final.odb ECO_START_SPEF=$(PNR)/6_final.spef \
          ECO_START_CHAINS=$(PNR)/scan_chains.txt
ECO_TIMED = /usr/bin/time -f "%e s, %M kB" -o $(ECO_PNR)/$(1).time

.PHONY: eco-cones eco-open eco-patch eco-route eco-repair eco-final eco eco-views

$(eval $(call stamp,eco_cones,eco/cones.tcl flow/common.tcl $(STAMPS)/eco_synth.sha256,$(ECO_NETLIST) $(PNR)/6_final.v))
$(eval $(call stamp,eco_open,eco/open.tcl flow/common.tcl,$(PNR)/6_final.odb))
$(eval $(call stamp,eco_patch,eco/patch.tcl eco/common.tcl flow/common.tcl flow/extraction.tcl flow/clock_tree.tcl,$(ECO_PNR)/cones.tcl $(ECO_PNR)/e1_open.odb $(PNR)/6_final_slow.spef $(PNR)/scan_chains.txt))
$(eval $(call stamp,eco_route,eco/route.tcl eco/common.tcl,$(ECO_PNR)/e2_patch.odb))
$(eval $(call stamp,eco_repair,eco/repair.tcl eco/common.tcl flow/extract.tcl flow/extraction.tcl,$(ECO_PNR)/e3_route.odb))
$(eval $(call stamp,eco_final,eco/final.tcl flow/routing.tcl flow/extraction.tcl,$(ECO_PNR)/e5_repair.odb))

eco-cones: $(ECO_PNR)/cones.tcl
eco-open: $(ECO_PNR)/e1_open.odb
eco-patch: $(ECO_PNR)/e2_patch.odb
eco-route: $(ECO_PNR)/e3_route.odb
eco-repair: $(ECO_PNR)/e5_repair.odb
eco-final: $(ECO_PNR)/6_final.gds
eco: eco-final

$(ECO_PNR)/cones.tcl: $(STAMPS)/eco_cones.sha256
	@mkdir -p $(ECO_PNR)
	$(ECO_ENV) ECO_NETLIST=$(ECO_NETLIST) BASE_NETLIST=$(PNR)/6_final.v \
	    $(OPENROAD) -log $(ECO_PNR)/cones.log eco/cones.tcl

$(ECO_PNR)/e1_open.odb: $(STAMPS)/eco_open.sha256
	@mkdir -p $(ECO_PNR)
	cp $(PNR)/2_1_floorplan.figures $(ECO_PNR)/
	$(ECO_ENV) $(call ECO_TIMED,e1_open) $(OPENROAD_PINNED) -log $(ECO_PNR)/e1_open.log eco/open.tcl

$(ECO_PNR)/e2_patch.odb: $(STAMPS)/eco_patch.sha256
	$(ECO_ENV) $(call ECO_TIMED,e2_patch) $(OPENROAD_PINNED) -log $(ECO_PNR)/e2_patch.log eco/patch.tcl

$(ECO_PNR)/e3_route.odb: $(STAMPS)/eco_route.sha256
	$(ECO_ENV) $(call ECO_TIMED,e3_route) $(OPENROAD_PINNED) -log $(ECO_PNR)/e3_route.log eco/route.tcl

$(ECO_PNR)/e5_repair.odb: $(STAMPS)/eco_repair.sha256
	$(ECO_ENV) EXTRACT_STAGE=e3_route $(call ECO_TIMED,e4_extract) $(OPENROAD_PINNED) \
	    -log $(ECO_PNR)/e4_extract.log flow/extract.tcl
	$(ECO_ENV) $(call ECO_TIMED,e5_repair) $(OPENROAD_PINNED) -log $(ECO_PNR)/e5_repair.log eco/repair.tcl

$(ECO_PNR)/6_final.odb: $(STAMPS)/eco_final.sha256
	$(ECO_ENV) $(call ECO_TIMED,6_final) $(OPENROAD_PINNED) -log $(ECO_PNR)/6_final.log eco/final.tcl
	$(ECO_ENV) REPORT_STAGE=6_final $(OPENROAD_PINNED) -log $(ECO_PNR)/6_final_clocks.log flow/clock_report.tcl
	$(ECO_ENV) QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -gui flow/layout_image.tcl \
	    > $(ECO_PNR)/6_final_image.log 2>&1

$(ECO_PNR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $(ECO_PNR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(GDS_LEFS) --reference-dir $(ECO_PNR) --map-files $(PLATFORM_DIR)/sg13g2.map

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/6_final.odb $(ECO_PNR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(call ECO_TIMED,6_gds) taskset -c $(CPUS) klayout -zz -rd design_name=caulk_zf \
	    -rd in_def=$(ECO_PNR)/6_final.def -rd out_file=$@ -rd seal_file= \
	    -rd tech_file=$(ECO_PNR)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd in_files="$(GDS_CELLS)" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_PNR)/6_gds.log 2>&1

# The views of 1.1 beside those of 1.0, in sessions of one mode and one
# corner as for 1.0.
ECO_VIEWS := $(ECO)/views

eco-views: $(ECO_PNR)/6_final.odb $(ECO_PNR)/6_final.gds
	rm -rf $(ECO_VIEWS)
	@mkdir -p $(ECO_VIEWS)
	for session in $(VIEW_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session##*:}; \
	    PNR_DIR=$(CURDIR)/$(ECO_PNR) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(ECO_VIEWS) \
	        $(OPENROAD_PINNED) -log $(ECO_VIEWS)/views_$${mode}_$$corner.log flow/views.tcl || exit 1; \
	done
	cp $(ECO_PNR)/6_final.gds $(ECO_VIEWS)/caulk_zf.gds

# ------------------------------------------------------------------------------
# Netlist simulations
# ------------------------------------------------------------------------------

SIM_ODB   ?= $(PNR)/3_place.odb
SIM_STAGE := $(basename $(notdir $(SIM_ODB)))

.PHONY: scan-sim xcheck-sim

SIMS      ?= $(LEVEL_BUILD)/sims

scan-sim: $(SIM_ODB)
	tclsh tests/scan/scan_sim.tcl $(SIM_ODB) $(SIMS)/scan_$(SIM_STAGE)

xcheck-sim: $(SIM_ODB)
	tclsh tests/xcheck/xcheck_sim.tcl $(SIM_ODB) $(SIMS)/xcheck_$(SIM_STAGE)

# Macro accesses and gated clock edges of the workload run, on the RTL
# (COUNT_RTL) and on the netlist of SIM_ODB, each in lock step with the
# RTL of revision 1.1 and against the model's figures of COUNT_LEVEL (1.1,
# lp or mbist).
ifeq ($(DERIVATIVE),lp)
COUNT_LEVEL ?= lp
else ifeq ($(DERIVATIVE),mbist)
COUNT_LEVEL ?= mbist
else
COUNT_LEVEL ?= 1.1
endif
ifeq ($(COUNT_LEVEL),lp)
COUNT_RTL ?= $(LP_SRC)/rtl
else ifeq ($(COUNT_LEVEL),mbist)
COUNT_RTL ?= $(MBIST_SRC)/rtl
else
COUNT_RTL ?= $(ECO_SRC)/rtl
endif

.PHONY: count-check

count-check: $(SIM_ODB) $(ECO_SRC)/applied
	@status=0; \
	tclsh tests/power/count_check.tcl $(COUNT_LEVEL) $(COUNT_RTL) $(ECO_SRC) \
	    $(SIMS)/count_rtl || status=1; \
	tclsh tests/power/count_check.tcl $(COUNT_LEVEL) $(SIM_ODB) $(ECO_SRC) \
	    $(SIMS)/count_$(SIM_STAGE) || status=1; \
	if [ $$status -ne 0 ]; then echo "count-check: FAIL at level $(COUNT_LEVEL), RTL $(COUNT_RTL) or $(SIM_ODB)"; exit 1; fi; \
	echo "count-check: PASS at level $(COUNT_LEVEL), RTL $(COUNT_RTL) and $(SIM_ODB)"

# ------------------------------------------------------------------------------
# Own checks of the final layout
# ------------------------------------------------------------------------------

FINAL_ODB := $(PNR)/6_final.odb
CHECKS    := $(LEVEL_BUILD)/checks

.PHONY: slice-check clock-check final-targets reset-check checks signoff

slice-check: $(FINAL_ODB)
	@mkdir -p $(CHECKS)
	SLICE_DB=$(FINAL_ODB) SLICE_SITES=$(PNR)/slice_sites.txt SLICE_REFERENCE=$(SLICE_REFERENCE) \
	    $(OPENROAD) -log $(CHECKS)/slice_check.log tests/slices/slice_check.tcl

clock-check: $(FINAL_ODB)
	CLOCK_BUDGETS=$(CLOCK_BUDGET_SET) tclsh tests/clocks/clock_checks.tcl $(FINAL_ODB) $(dir $(FINAL_ODB))6_final.spef \
	    $(CHECKS)/clocks

final-targets: $(FINAL_ODB)
	@mkdir -p $(CHECKS)
	CHECK_DB=$(FINAL_ODB) UTILIZATION_TARGET=$(UTILIZATION) $(OPENROAD) -log $(CHECKS)/final_targets.log \
	    flow/check_targets.tcl

# A register that the other domain's reset clears may feed one register
# at most, so that its asynchronous fall is taken once (revision 1.2).
RESET_ODB ?= $(FINAL_ODB)

reset-check: $(RESET_ODB)
	@mkdir -p $(CHECKS)
	RESET_DB=$(RESET_ODB) RESET_REPORT=$(CHECKS)/reset_capture.txt $(OPENROAD) -log $(CHECKS)/reset_capture.log \
	    tests/crossings/reset_capture.tcl

# The kit's antenna rules on the final GDS, with the SRAMs' own metal and
# gates, a diode or driver counting only from the metal that joins it
# (tests/antenna/strict_antenna.py). Sign-off's antenna check reads the
# SRAMs as abstracts, so this check stands in for that part. It runs at
# every level, with or without MACRO_DIODES.
ANTENNA_GDS ?= $(dir $(FINAL_ODB))6_final.gds

.PHONY: antenna-check antenna-probe

antenna-check: $(ANTENNA_GDS)
	@mkdir -p $(CHECKS)
	python3 tests/antenna/strict_antenna.py $(ANTENNA_GDS) caulk_zf $(CHECKS)/antenna --threads $(THREADS)

# The check on its two probe layouts (tests/antenna/antenna_probe.py): a
# victim inverter whose input carries a Metal3 plate, joined to a driving
# inverter's output only through Metal4 (bad) or on Metal3 (good). The
# check must fail the bad one on Metal3 and pass the good one, and the
# kit's deck as it stands must pass the bad one, so that the probe fails
# only where the strict reading is in force.
ANTENNA_PROBE := $(BUILD)/antenna_probe

antenna-probe:
	@rm -rf $(ANTENNA_PROBE) && mkdir -p $(ANTENNA_PROBE)
	python3 tests/antenna/antenna_probe.py $(ANTENNA_PROBE)
	@if python3 tests/antenna/strict_antenna.py $(ANTENNA_PROBE)/antenna_bad.gds antenna_probe \
	    $(ANTENNA_PROBE)/bad --threads 1 > $(ANTENNA_PROBE)/bad.log; then \
	    cat $(ANTENNA_PROBE)/bad.log; echo "antenna-probe: FAIL: the check passed the bad probe"; exit 1; fi; \
	cat $(ANTENNA_PROBE)/bad.log; \
	if ! grep -q '^strict-antenna: fails: .* on Metal3 ' $(ANTENNA_PROBE)/bad.log; then \
	    echo "antenna-probe: FAIL: the check failed the bad probe, but not on its Metal3 plate"; exit 1; fi
	python3 tests/antenna/strict_antenna.py $(ANTENNA_PROBE)/antenna_good.gds antenna_probe \
	    $(ANTENNA_PROBE)/good --threads 1
	@if ! python3 tests/antenna/strict_antenna.py $(ANTENNA_PROBE)/antenna_bad.gds antenna_probe \
	    $(ANTENNA_PROBE)/kit --threads 1 --kit-deck; then \
	    echo "antenna-probe: FAIL: the kit's deck fails the bad probe too, so the probe does not show the strict reading"; exit 1; fi
	@echo "antenna-probe: PASS: the check fails the bad probe on Metal3 and passes the good one, and the kit's deck passes the bad one"


# Every check runs, and the target fails at the end if one failed. LEVEL
# eco runs them on the 1.1 block: its database, its chains and the 1.0
# slice sites, which the ECO keeps.
OWN_CHECKS := scan-sim xcheck-sim slice-check clock-check final-targets $(GRADE_CHECKS) antenna-check

# The grade's pins and supplies against those of revision 1.1, table by
# table as the integration notes give them (the first line names the LEF).
PIN_REFERENCE := views/1.1/caulk_zf.lef

pin-check: $(VIEWS)/caulk_zf.lef $(PIN_REFERENCE)
	@mkdir -p $(CHECKS)
	python3 flow/pin_table.py $(VIEWS)/caulk_zf.lef $(CHECKS)/pins.rst
	python3 flow/pin_table.py $(PIN_REFERENCE) $(CHECKS)/pins_reference.rst
	diff <(tail -n +2 $(CHECKS)/pins.rst) <(tail -n +2 $(CHECKS)/pins_reference.rst)
	@echo "pin-check: the pin and supply tables equal those of $(PIN_REFERENCE)"

checks: $(FINAL_ODB)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SIM_ODB=$(FINAL_ODB) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

eco-checks: $(ECO_PNR)/6_final.odb
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    REVISION=1.1 $(MAKE) --no-print-directory $$check FINAL_ODB=$(ECO_PNR)/6_final.odb \
	        SIM_ODB=$(ECO_PNR)/6_final.odb CHECKS=$(ECO)/checks SIMS=$(ECO)/sims || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco checks failed:$$failed"; exit 1; fi; \
	echo "eco checks: all passed"

# From a clean build, six lanes run side by side. The patched sources
# are written first, so that no two lanes write them at once. The grade's
# lane (cores 8 to 14) builds the 150 MHz grade to GDS, its views, its
# sign-off run, recorded, its own checks and power corners. The compact's
# lane does the same for the compact derivative, with 7 threads on any
# core, after the synthesis of the patched RTL that the ECO shares, the
# low-power lane for the low-power implementation and the self-test lane
# for revision 1.2, each also with 7 threads on any core. The sixth lane
# (cores 0 to 7) builds 1.0 to GDS and its views, then splits in two: the
# sign-off run of 1.0, recorded, its own checks and power corners on
# cores 0 to 3; and the ECO of 1.1, its views, its sign-off run,
# recorded, its own checks and power corners on cores 4 to 7. Every level
# keeps the thread count of its release build, so that it repeats. The
# six sign-off runs each take one of two slots (flow/signoff_slot.sh), so
# that at most two stand at once: a sign-off run took up to 14 GB in its
# DRC step (r88, r89), five at once ran out of the machine's 48 GB in r51
# and the kernel ended three of them, and with one lock for the four
# derivatives' runs, beside the unlocked runs of 1.0 and 1.1, the last of
# them started 283 minutes in (r73). Every run and check goes ahead when
# one fails, and the target fails at the end.
LOGS := $(BUILD)/logs
SIGNOFF_SLOT := flow/signoff_slot.sh $(LOGS) 2

signoff:
	$(MAKE) clean-flow
	@mkdir -p $(LOGS)
	$(MAKE) --no-print-directory eco-src lp-src mbist-src
	@taskset -c 8-14 bash -c 'status=0; \
	    $(MAKE) --no-print-directory g150-final g150-views g150-power-shift || status=1; \
	    $(SIGNOFF_SLOT) signoff run signoff/caulk_zf_150.toml --record -j 7 || status=1; \
	    $(MAKE) --no-print-directory g150-checks || status=1; \
	    $(MAKE) --no-print-directory power-corners LEVEL=caulk_zf_150 THREADS=7 || status=1; \
	    exit $$status' > $(LOGS)/signoff_caulk_zf_150.log 2>&1 & grade=$$!; \
	taskset -c 0-14 bash -c 'status=0; \
	    $(MAKE) --no-print-directory compact-final compact-views compact-power-shift || status=1; \
	    $(SIGNOFF_SLOT) signoff run signoff/caulk_zf_compact.toml --record -j 7 || status=1; \
	    $(MAKE) --no-print-directory compact-checks || status=1; \
	    $(MAKE) --no-print-directory power-corners LEVEL=caulk_zf_compact THREADS=7 || status=1; \
	    exit $$status' > $(LOGS)/signoff_caulk_zf_compact.log 2>&1 & compact=$$!; \
	taskset -c 0-14 bash -c 'status=0; \
	    $(MAKE) --no-print-directory lp-final lp-views lp-power-shift || status=1; \
	    $(SIGNOFF_SLOT) signoff run signoff/caulk_zf_lp.toml --record -j 7 || status=1; \
	    $(MAKE) --no-print-directory lp-checks || status=1; \
	    $(MAKE) --no-print-directory power-corners LEVEL=caulk_zf_lp THREADS=7 || status=1; \
	    exit $$status' > $(LOGS)/signoff_caulk_zf_lp.log 2>&1 & lowpower=$$!; \
	taskset -c 0-14 bash -c 'status=0; \
	    $(MAKE) --no-print-directory mbist-final mbist-views mbist-power-shift || status=1; \
	    $(SIGNOFF_SLOT) signoff run signoff/caulk_zf_mbist.toml --record -j 7 || status=1; \
	    $(MAKE) --no-print-directory mbist-checks || status=1; \
	    $(MAKE) --no-print-directory power-corners LEVEL=caulk_zf_mbist THREADS=7 || status=1; \
	    exit $$status' > $(LOGS)/signoff_caulk_zf_mbist.log 2>&1 & selftest=$$!; \
	status=0; \
	taskset -c 0-7 $(MAKE) --no-print-directory final views power-shift > $(LOGS)/build_caulk_zf.log 2>&1 || status=1; \
	taskset -c 0-3 bash -c 'status=0; \
	    $(SIGNOFF_SLOT) signoff run signoff/caulk_zf.toml --record -j 4 || status=1; \
	    $(MAKE) --no-print-directory checks || status=1; \
	    $(MAKE) --no-print-directory power-corners LEVEL=caulk_zf THREADS=4 || status=1; \
	    exit $$status' > $(LOGS)/signoff_caulk_zf.log 2>&1 & first=$$!; \
	taskset -c 4-7 bash -c 'status=0; \
	    $(MAKE) --no-print-directory eco-final eco-views CPUS=4-7 || status=1; \
	    $(SIGNOFF_SLOT) signoff run signoff/caulk_zf_eco.toml --record -j 4 || status=1; \
	    $(MAKE) --no-print-directory eco-checks || status=1; \
	    $(MAKE) --no-print-directory power-corners LEVEL=caulk_zf_eco THREADS=4 || status=1; \
	    exit $$status' > $(LOGS)/signoff_caulk_zf_eco.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	wait $$grade || status=1; \
	wait $$compact || status=1; \
	wait $$lowpower || status=1; \
	wait $$selftest || status=1; \
	grep -a -E '^(FAIL|ERROR)' $(LOGS)/build_caulk_zf.log; \
	for level in caulk_zf caulk_zf_eco caulk_zf_150 caulk_zf_compact caulk_zf_lp caulk_zf_mbist; do \
	    echo "== $$level"; grep -a -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF|checks|eco checks|build/power)' $(LOGS)/signoff_$$level.log; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# 150 MHz grade
# ------------------------------------------------------------------------------

# make g150-TARGET runs TARGET for the grade, on the patched sources.
g150-%: FORCE
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory DERIVATIVE=150 $*

# ------------------------------------------------------------------------------
# Compact derivative
# ------------------------------------------------------------------------------

# make compact-TARGET runs TARGET for the compact derivative, on the
# netlist of the 1.1 ECO's synthesis.
compact-%: FORCE
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory DERIVATIVE=compact $*

# ------------------------------------------------------------------------------
# Low-power implementation
# ------------------------------------------------------------------------------

# make lp-TARGET runs TARGET for the low-power implementation of revision
# 1.1, on its patched sources.
lp-%: FORCE
	$(MAKE) --no-print-directory eco-src lp-src
	$(MAKE) --no-print-directory DERIVATIVE=lp $*

# ------------------------------------------------------------------------------
# Revision 1.2, memory self-test
# ------------------------------------------------------------------------------

# make mbist-TARGET runs TARGET for revision 1.2, on its patched sources.
mbist-%: FORCE
	$(MAKE) --no-print-directory eco-src lp-src mbist-src
	$(MAKE) --no-print-directory DERIVATIVE=mbist $*
