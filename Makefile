SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD ?= build/rxdfe
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow

ORFS_WORK := $(abspath $(BUILD))/orfs
RESULTS := $(ORFS_WORK)/results/asap7/rxdfe/base

# The platform overwrites DONT_USE_CELLS, so the list is given on the command line.
# DFFHQx4 has no scan twin. SLVT is kept out of synthesis, which would otherwise map over
# 40% of the cells to it, and is left to timing repair.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) RXDFE_OUTLINE=$(RESULTS)/outline.mk

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/func.sdc constraints/shift.sdc
SYNTH_INPUTS := $(RTL) $(SDC) flow/config.mk
FLOORPLAN_INPUTS := flow/config.mk flow/outline.py flow/floorplan_area.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl \
  scripts/check_pins.tcl $(SDC)
PLACE_INPUTS := flow/config.mk flow/place_post.tcl flow/ties.tcl flow/connect.tcl flow/hold_start.tcl \
  flow/place_repair_post.tcl flow/hold_buffers.tcl $(SDC)

# Each stage keeps a stamp holding the hash of its inputs, settings and the stamp of the
# stage before it. A stage reruns when that hash changes, whatever the files' dates.
hash = { sha256sum $(1); echo '$(2)'; cat $(3) 2>/dev/null || true; } | sha256sum | cut -d' ' -f1
fresh = [ -f $(1) ] && [ "$$(cat $(1))" = "$(2)" ]

.PHONY: all synth floorplan place global_place ci check-floorplan check-floorplan-bad check-pins check-pins-bad outline-doc \
  early cts route final signoff clean

all: place

$(BUILD):
	mkdir -p $(BUILD)

# synthesis
synth: | $(BUILD)
	@key=$$($(call hash,$(SYNTH_INPUTS),$(SYNTH_DONT_USE),)); \
	if $(call fresh,$(BUILD)/synth.stamp,$$key); then echo "synth: up to date"; exit 0; fi; \
	rm -f $(BUILD)/synth.stamp; \
	$(ORFS) clean_synth; \
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth; \
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v; \
	cp $(ORFS_WORK)/reports/asap7/rxdfe/base/synth_stat.txt $(BUILD)/synth_stat.txt; \
	echo $$key > $(BUILD)/synth.stamp

# floorplan, macros, taps, grid and scan swap
# The first floorplan holds the netlist with its scan flops and tie cells; the outline is
# sized again from that area and the floorplan built anew in it.
floorplan: synth
	@key=$$($(call hash,$(FLOORPLAN_INPUTS),$(DONT_USE),$(BUILD)/synth.stamp)); \
	if $(call fresh,$(BUILD)/floorplan.stamp,$$key); then echo "floorplan: up to date"; exit 0; fi; \
	rm -f $(BUILD)/floorplan.stamp; \
	$(PYTHON) flow/outline.py $(BUILD)/synth_stat.txt $(RESULTS)/outline.mk; \
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-2_1_floorplan; \
	ODB=$(RESULTS)/2_1_floorplan.odb OUT=$(RESULTS)/floorplan_area.txt $(OPENROAD) -exit -no_init flow/floorplan_area.tcl; \
	$(PYTHON) flow/outline.py $(BUILD)/synth_stat.txt $(RESULTS)/outline.mk $(RESULTS)/floorplan_area.txt; \
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan; \
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb; \
	ODB=$(BUILD)/floorplan.odb $(OPENROAD) -exit -no_init -threads 1 scripts/check_pins.tcl > $(BUILD)/floorplan_pins.txt || \
	  { cat $(BUILD)/floorplan_pins.txt; exit 1; }; \
	grep "^pins:" $(BUILD)/floorplan_pins.txt; \
	echo $$key > $(BUILD)/floorplan.stamp

# global placement with scan stitching and capture columns
global_place: floorplan
	@key=$$($(call hash,$(PLACE_INPUTS),$(DONT_USE),$(BUILD)/floorplan.stamp)); \
	if $(call fresh,$(BUILD)/global_place.stamp,$$key); then echo "global_place: up to date"; exit 0; fi; \
	rm -f $(BUILD)/global_place.stamp $(BUILD)/place.stamp; \
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp; \
	cp $(RESULTS)/3_3_place_gp.odb $(BUILD)/global_place.odb; \
	cp $(RESULTS)/scan_chains.txt $(BUILD)/scan_chains.txt; \
	cat $(REPORTS)/3_3_ties.txt; \
	echo $$key > $(BUILD)/global_place.stamp

# repair, detailed placement and timing repair at both corners
place: global_place
	@key=$$($(call hash,$(PLACE_INPUTS),$(DONT_USE),$(BUILD)/global_place.stamp)); \
	if $(call fresh,$(BUILD)/place.stamp,$$key); then echo "place: up to date"; exit 0; fi; \
	rm -f $(BUILD)/place.stamp; \
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  do-3_6_place_repair_timing; \
	cp $(RESULTS)/3_6_place_repair_timing.odb $(BUILD)/place.odb; \
	cp $(REPORTS)/3_6_hold.txt $(BUILD)/place_hold.txt; \
	cat $(BUILD)/place_hold.txt; \
	for mode in func shift; do \
	  RXDFE_ODB=$(abspath $(BUILD))/place.odb RXDFE_MODE=$$mode RXDFE_REPORT=$(abspath $(BUILD))/place_$$mode.txt \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl > $(BUILD)/place_$$mode.log; \
	  cat $(BUILD)/place_$$mode.txt; \
	done; \
	ODB=$(BUILD)/place.odb OUTLINE=$(RESULTS)/outline.mk STAGE=detailed \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/place_check.txt || \
	  { cat $(BUILD)/place_check.txt; exit 1; }; \
	echo $$key > $(BUILD)/place.stamp

PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF_CONFIG ?= signoff/rxdfe.toml

# checks
check-floorplan: global_place
	ODB=$(BUILD)/global_place.odb OUTLINE=$(RESULTS)/outline.mk STAGE=global $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# A database with one SRAM unmirrored and one antenna pin moved north must fail the check.
check-floorplan-bad: global_place
	rm -f $(BUILD)/floorplan_bad.odb
	ODB=$(BUILD)/global_place.odb BAD=$(BUILD)/floorplan_bad.odb $(OPENROAD) -exit -no_init tests/cases/floorplan_bad.tcl
	! ODB=$(BUILD)/floorplan_bad.odb OUTLINE=$(RESULTS)/outline.mk STAGE=global $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	@echo "check-floorplan-bad: the check failed on the bad database, as it must"

# Every pin centred on a track of its layer, inside the die with its end on the edge and
# of its layer's minimum area, on the floorplan unless PINS_ODB names another database.
PINS_ODB ?= $(BUILD)/floorplan.odb
check-pins:
	ODB=$(PINS_ODB) $(OPENROAD) -exit -no_init -threads 1 scripts/check_pins.tcl

# A copy with rx1_data[5] moved half a track step must fail the check, and so must a copy
# with one pin across the die edge, one off its edge and one under the minimum area.
check-pins-bad:
	rm -f $(BUILD)/pins_bad.odb $(BUILD)/pins_edge_bad.odb
	ODB=$(PINS_ODB) BAD=$(BUILD)/pins_bad.odb $(OPENROAD) -exit -no_init -threads 1 tests/cases/pins_bad.tcl
	! ODB=$(BUILD)/pins_bad.odb $(OPENROAD) -exit -no_init -threads 1 scripts/check_pins.tcl | tee $(BUILD)/pins_bad.txt
	grep -q "off track: rx1_data\[5\] on M4" $(BUILD)/pins_bad.txt
	ODB=$(PINS_ODB) BAD=$(BUILD)/pins_edge_bad.odb $(OPENROAD) -exit -no_init -threads 1 tests/cases/pins_edge_bad.tcl
	! ODB=$(BUILD)/pins_edge_bad.odb $(OPENROAD) -exit -no_init -threads 1 scripts/check_pins.tcl \
	  | tee $(BUILD)/pins_edge_bad.txt
	grep -q "outside the die: m_axis_tvalid on M4" $(BUILD)/pins_edge_bad.txt
	grep -q "off the edge: scan_en on M5" $(BUILD)/pins_edge_bad.txt
	grep -q "under minimum area: rx3_frame on M4" $(BUILD)/pins_edge_bad.txt
	@echo "check-pins-bad: the check failed on the moved pin and on the pins off the edge, as it must"

# The outline's derivation table in the floorplan notes, from the second outline pass of the
# run named in OUTLINE_RUN.
outline-doc:
	@[ -n "$(OUTLINE_RUN)" ] || { echo "outline-doc: name the run of $(RESULTS)/outline.rst in OUTLINE_RUN"; exit 1; }
	$(PYTHON) flow/outline.py --splice doc/floorplan.rst $(RESULTS)/outline.rst $(OUTLINE_RUN)

early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/global_place.odb

# function checks, the flow through placement and the placement checks, counted by scripts/ci.sh
ci:
	bash scripts/ci.sh

# back end
# The stages from the clock tree on read flow/backend.mk, which includes config.mk.
BACKEND = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/backend.mk \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) RXDFE_OUTLINE=$(RESULTS)/outline.mk DONT_USE_CELLS="$(DONT_USE)"
LOGS := $(ORFS_WORK)/logs/asap7/rxdfe/base
REPORTS := $(ORFS_WORK)/reports/asap7/rxdfe/base
CTS_INPUTS := flow/config.mk flow/backend.mk flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl flow/hold_buffers.tcl $(SDC)
GRT_INPUTS := flow/config.mk flow/backend.mk flow/hold_start.tcl flow/hold_buffers.tcl flow/route_post.tcl flow/report_timing.tcl
ROUTE_INPUTS := flow/config.mk flow/backend.mk flow/decap.tcl flow/fillcell_pre.tcl
ECO_INPUTS := flow/config.mk flow/backend.mk flow/eco.tcl flow/ties.tcl flow/hold_buffers.tcl $(SDC)
FINAL_INPUTS := flow/config.mk flow/backend.mk flow/final_pre.tcl flow/final_post.tcl flow/report_timing.tcl \
  flow/layout_image.py scripts/clock_tree.tcl \
  scripts/capture_band.tcl $(SDC)
MEASURE = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init
PYTHON_EXE ?= python3

.PHONY: grt eco four-state vt-share scan-shift capture-band clock-tree

# clock trees and repair at both corners
# The tree starts from the timing-repaired placement, which ORFS does not take by itself.
cts: place
	@key=$$($(call hash,$(CTS_INPUTS),$(DONT_USE),$(BUILD)/place.stamp)); \
	if $(call fresh,$(BUILD)/cts.stamp,$$key); then echo "cts: up to date"; exit 0; fi; \
	rm -f $(BUILD)/cts.stamp; \
	cp $(BUILD)/place.odb $(RESULTS)/3_place.odb; \
	$(BACKEND) do-4_1_cts do-4_cts; \
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts.odb; \
	cp $(REPORTS)/4_cts_timing.txt $(BUILD)/cts_timing.txt; \
	cp $(RESULTS)/scan_chains_cts.txt $(BUILD)/scan_chains.txt; \
	cat $(BUILD)/cts_timing.txt; \
	for corner in SS FF; do \
	  ODB=$(BUILD)/cts.odb CORNER=$$corner $(MEASURE) scripts/clock_tree.tcl > $(BUILD)/cts_clock_$$corner.txt || true; \
	  grep -E "^(core_clk|rxclk|pass|FAIL|clock tree)" $(BUILD)/cts_clock_$$corner.txt; \
	done; \
	echo $$key > $(BUILD)/cts.stamp

# global routing with repair on its parasitics
grt: cts
	@key=$$($(call hash,$(GRT_INPUTS),$(DONT_USE),$(BUILD)/cts.stamp)); \
	if $(call fresh,$(BUILD)/grt.stamp,$$key); then echo "grt: up to date"; exit 0; fi; \
	rm -f $(BUILD)/grt.stamp; \
	$(BACKEND) do-5_1_grt; \
	cp $(RESULTS)/5_1_grt.odb $(BUILD)/grt.odb; \
	cp $(REPORTS)/5_1_grt_timing.txt $(BUILD)/grt_timing.txt; \
	cat $(BUILD)/grt_timing.txt; \
	echo $$key > $(BUILD)/grt.stamp

# detailed routing and filler cells
route: grt
	@key=$$($(call hash,$(ROUTE_INPUTS),$(DONT_USE),$(BUILD)/grt.stamp)); \
	if $(call fresh,$(BUILD)/route.stamp,$$key); then echo "route: up to date"; exit 0; fi; \
	rm -f $(BUILD)/route.stamp; \
	$(BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; \
	cp $(RESULTS)/5_route.odb $(BUILD)/route.odb; \
	grep -E "Number of violations|Total wire length|Total number of vias" $(LOGS)/5_2_route.log | tail -3; \
	cat $(REPORTS)/5_2_decap.txt; \
	echo $$key > $(BUILD)/route.stamp

# ECO on the routed database, which repairs and reroutes only if violations remain
eco: route
	@key=$$($(call hash,$(ECO_INPUTS),$(DONT_USE),$(BUILD)/route.stamp)); \
	if $(call fresh,$(BUILD)/eco.stamp,$$key); then echo "eco: up to date"; exit 0; fi; \
	rm -f $(BUILD)/eco.stamp; \
	cp $(BUILD)/route.odb $(RESULTS)/5_route.odb; \
	$(BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco; \
	cp $(RESULTS)/5_route.odb $(BUILD)/eco.odb; \
	cat $(REPORTS)/5_4_eco.txt; \
	echo $$key > $(BUILD)/eco.stamp

# fill, extraction, final report and GDS
# The clock and capture checks read the extracted parasitics. A miss fails the stage after
# its databases and reports are written.
final: eco
	@key=$$($(call hash,$(FINAL_INPUTS),$(DONT_USE),$(BUILD)/eco.stamp)); \
	if $(call fresh,$(BUILD)/final.stamp,$$key); then echo "final: up to date"; exit 0; fi; \
	rm -f $(BUILD)/final.stamp; \
	$(BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds; \
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.spef $(BUILD)/; \
	cp $(REPORTS)/6_final_timing.txt $(BUILD)/final_timing.txt; \
	cat $(BUILD)/final_timing.txt; \
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/6_final.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp doc/layout.png; \
	misses=0; \
	for corner in SS FF; do \
	  ODB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef CORNER=$$corner $(MEASURE) scripts/clock_tree.tcl \
	    > $(BUILD)/final_clock_$$corner.txt || misses=$$((misses + 1)); \
	  grep -E "^(core_clk|rxclk|pass|FAIL|clock tree)" $(BUILD)/final_clock_$$corner.txt; \
	  ODB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef CORNER=$$corner OUT=$(abspath $(BUILD))/capture_band_$$corner.csv \
	    $(MEASURE) scripts/capture_band.tcl > $(BUILD)/final_capture_$$corner.txt || misses=$$((misses + 1)); \
	  tail -3 $(BUILD)/final_capture_$$corner.txt; \
	done; \
	if [ $$misses -ne 0 ]; then echo "final: $$misses clock or capture checks failed"; exit 1; fi; \
	echo $$key > $(BUILD)/final.stamp

# sign-off
# The final stage, the whole sign-off run and every own check on the final database run in
# turn, each counted, and the run fails at the end if the verdict is neither SIGNOFF PASS
# nor SIGNOFF OPEN or if any step failed.
SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_OUT ?= build/signoff/rxdfe

signoff:
	$(CHECK_ENV) NUM_CORES=$(NUM_CORES) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) bash scripts/own_checks.sh final signoff $(OWN_CHECKS)

clean:
	rm -rf $(BUILD)

# own measurements
# They read the final database and its extracted parasitics unless CHECK_ODB and CHECK_SPEF
# name others (CHECK_SPEF= takes the placement estimate).
CHECKS ?= $(BUILD)/checks
CHECK_ODB ?= $(BUILD)/6_final.odb
CHECK_SPEF ?= $(BUILD)/6_final.spef
THREADS ?= 2
OWN_CHECKS := capture_band clock_tree vt_share scan_shift four_state
CHECK_ENV = BUILD=$(BUILD) CHECKS=$(CHECKS) CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) \
  FLOORPLAN_ODB=$(BUILD)/floorplan.odb FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) THREADS=$(THREADS)

.PHONY: own-checks own-checks-bad capture-band-bad clock-tree-bad vt-share-bad scan-shift-bad four-state-bad

own-checks:
	$(CHECK_ENV) bash scripts/own_checks.sh $(OWN_CHECKS)

four-state:
	$(CHECK_ENV) bash scripts/own_checks.sh four_state

vt-share:
	$(CHECK_ENV) bash scripts/own_checks.sh vt_share

scan-shift:
	$(CHECK_ENV) bash scripts/own_checks.sh scan_shift

capture-band:
	$(CHECK_ENV) bash scripts/own_checks.sh capture_band

clock-tree:
	$(CHECK_ENV) bash scripts/own_checks.sh clock_tree

# failing cases
# Each check runs on a copy of its database with one fault, and must fail for that fault.
BAD := $(CHECKS)/bad
BAD_EDIT = $(OPENROAD) -exit -no_init -threads 1

own-checks-bad: capture-band-bad clock-tree-bad vt-share-bad scan-shift-bad four-state-bad

capture-band-bad:
	mkdir -p $(BAD)
	ODB=$(CHECK_ODB) BAD=$(BAD)/capture_band.odb $(BAD_EDIT) tests/cases/capture_band_bad.tcl
	! FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/capture_band.py $(BAD)/capture_band.odb $(BAD)/capture_band $(CHECK_SPEF) \
	  | tee $(BAD)/capture_band.txt
	grep -q "^FAIL: capture band port 1 at SS" $(BAD)/capture_band.txt
	@echo "$@: port 1 missed its band on the bad database, as it must"

clock-tree-bad:
	mkdir -p $(BAD)
	ODB=$(CHECK_ODB) BAD=$(BAD)/clock_tree.odb $(BAD_EDIT) tests/cases/clock_tree_bad.tcl
	for corner in SS FF; do \
	  ! ODB=$(BAD)/clock_tree.odb SPEF=$(CHECK_SPEF) CORNER=$$corner FLOW_HOME=$(FLOW_HOME) $(BAD_EDIT) scripts/clock_tree.tcl \
	    > $(BAD)/clock_tree_$$corner.txt || exit 1; \
	  grep "^FAIL: core_clk skew" $(BAD)/clock_tree_$$corner.txt; \
	done
	@echo "$@: core_clk skew missed at SS and FF on the bad database, as it must"

vt-share-bad:
	mkdir -p $(BAD)
	ODB=$(CHECK_ODB) BAD=$(BAD)/vt_share.odb $(BAD_EDIT) tests/cases/vt_share_bad.tcl
	! ODB=$(BAD)/vt_share.odb FLOORPLAN_ODB=$(BUILD)/floorplan.odb $(BAD_EDIT) scripts/vt_share.tcl | tee $(BAD)/vt_share.txt
	grep -q "^FAIL: SLVT share" $(BAD)/vt_share.txt
	ODB=$(BUILD)/floorplan.odb BAD=$(BAD)/floorplan_ties.odb $(BAD_EDIT) tests/cases/floorplan_ties_bad.tcl
	! ODB=$(CHECK_ODB) FLOORPLAN_ODB=$(BAD)/floorplan_ties.odb $(BAD_EDIT) scripts/vt_share.tcl | tee $(BAD)/floorplan_ties.txt
	grep -q "^FAIL: starting utilization" $(BAD)/floorplan_ties.txt
	ODB=$(CHECK_ODB) BAD=$(BAD)/hold_buffers.odb $(BAD_EDIT) tests/cases/hold_buffers_bad.tcl
	! ODB=$(BAD)/hold_buffers.odb FLOORPLAN_ODB=$(BUILD)/floorplan.odb $(BAD_EDIT) scripts/vt_share.tcl | tee $(BAD)/hold_buffers.txt
	grep -q "^FAIL: hold buffers" $(BAD)/hold_buffers.txt
	@echo "$@: the SLVT share, the starting utilization and the hold buffer count missed on their bad databases, as they must"

scan-shift-bad:
	mkdir -p $(BAD)
	for fault in link enable; do \
	  ODB=$(CHECK_ODB) BAD=$(BAD)/scan_$$fault.odb FAULT=$$fault $(BAD_EDIT) tests/cases/scan_shift_bad.tcl || exit 1; \
	  ! THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py $(BAD)/scan_$$fault.odb $(BAD)/scan_$$fault \
	    | tee $(BAD)/scan_$$fault.txt || exit 1; \
	done
	grep "^FAIL: chain 5:" $(BAD)/scan_link.txt
	grep -E "^chain 9: .*, [1-9][0-9]* of [0-9]+ bits wrong" $(BAD)/scan_enable.txt
	@echo "$@: the trace rejected the broken link and the shift found the tied enable, as they must"

four-state-bad:
	mkdir -p $(BAD)
	! THREADS=$(THREADS) $(PYTHON) scripts/four_state.py $(BAD)/four_state tests/cases/four_state_bad.sv | tee $(BAD)/four_state.txt
	grep -q "m_axis_tvalid is unknown" $(BAD)/four_state.txt
	@echo "$@: the unknown stream flag was reported, as it must"

# hand-off views
# Every view is written from the final database into HANDOFF and read back in a fresh
# session of the tool that an integrator uses; a view that is missing, empty or unreadable
# fails the target. HANDOFF_ODB, HANDOFF_GDS and HANDOFF_SPEF pick another database, and
# HANDOFF_RUN names its run in the generated tables.
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF ?= $(HANDOFF_SOURCE)/handoff
HANDOFF_ODB ?= $(HANDOFF_SOURCE)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_SOURCE)/6_final.gds
HANDOFF_SPEF ?= $(HANDOFF_SOURCE)/6_final.spef
HANDOFF_RUN ?=
STA ?= sta
HANDOFF_ENV = HANDOFF=$(HANDOFF) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_GDS=$(HANDOFF_GDS) HANDOFF_SPEF=$(HANDOFF_SPEF) \
  HANDOFF_RUN=$(HANDOFF_RUN) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) STA=$(STA) PYTHON=$(PYTHON) \
  PYTHON_EXE=$(PYTHON_EXE)

.PHONY: handoff handoff-doc handoff-bad

handoff:
	$(HANDOFF_ENV) bash flow/handoff/build.sh

# The pin, clock and capture band tables of the integration notes, from the views of the
# run named in HANDOFF_RUN.
handoff-doc:
	@[ -n "$(HANDOFF_RUN)" ] || { echo "handoff-doc: name the run of $(HANDOFF_ODB) in HANDOFF_RUN"; exit 1; }
	$(PYTHON) flow/handoff/tables.py $(HANDOFF) $(HANDOFF_RUN) --splice doc/integration.rst

# Each read-back check on a copy of its view with one fault, where it must fail.
HANDOFF_BAD := $(HANDOFF)/bad
handoff-bad:
	mkdir -p $(HANDOFF_BAD)
	$(PYTHON) tests/cases/handoff_bad.py $(HANDOFF) $(HANDOFF_BAD)
	! $(PYTHON_EXE) flow/handoff/read_back_gds.py $(HANDOFF_GDS) $(HANDOFF)/work/design.json > $(HANDOFF_BAD)/gds.txt
	grep "^FAIL: no empty cell: fakeram_256x64" $(HANDOFF_BAD)/gds.txt
	! LEF=$(HANDOFF_BAD)/rxdfe.lef PINS=$(HANDOFF)/pins.csv DESIGN=$(HANDOFF)/work/design.json FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads 1 flow/handoff/read_back_lef.tcl > $(HANDOFF_BAD)/lef.txt
	grep "^FAIL: .* signal pins .*(missing: rx1_data\[5\];" $(HANDOFF_BAD)/lef.txt
	! CORNER=SS LIB=$(HANDOFF_BAD)/rxdfe_ss.lib PINS=$(HANDOFF)/pins.csv $(STA) -no_init -exit \
	  flow/handoff/read_back_liberty.tcl > $(HANDOFF_BAD)/liberty.txt
	grep "^FAIL: core_clk carries its insertion" $(HANDOFF_BAD)/liberty.txt
	! NETLIST=$(HANDOFF_BAD)/rxdfe.v EXPECT=logic DESIGN=$(HANDOFF)/work/design.json FLOW_HOME=$(FLOW_HOME) RXDFE_ROOT=$(CURDIR) \
	  $(OPENROAD) -exit -no_init -threads 1 flow/handoff/read_back_netlist.tcl > $(HANDOFF_BAD)/netlist.txt
	grep "^FAIL: [0-9]* instances" $(HANDOFF_BAD)/netlist.txt
	! CORNER=SS NETLIST=$(HANDOFF)/rxdfe.v SPEF=$(HANDOFF_BAD)/rxdfe_ss.spef REPORT=$(HANDOFF_BAD)/annotation.txt \
	  FLOW_HOME=$(FLOW_HOME) RXDFE_ROOT=$(CURDIR) $(STA) -no_init -exit flow/handoff/read_back_spef.tcl > $(HANDOFF_BAD)/spef.txt
	grep "^spef read back: FAIL" $(HANDOFF_BAD)/spef.txt
	! MODE=func NETLIST=$(HANDOFF)/rxdfe.v SDC=$(HANDOFF_BAD)/rxdfe_func.sdc FLOW_HOME=$(FLOW_HOME) RXDFE_ROOT=$(CURDIR) \
	  $(STA) -no_init -exit flow/handoff/read_back_sdc.tcl > $(HANDOFF_BAD)/sdc.txt
	grep "^FAIL: check_setup is not clean" $(HANDOFF_BAD)/sdc.txt
	! NETLIST=$(HANDOFF)/rxdfe.v CHAINS=$(HANDOFF_BAD)/rxdfe_scan_chains.txt FLOW_HOME=$(FLOW_HOME) RXDFE_ROOT=$(CURDIR) \
	  $(STA) -no_init -exit flow/handoff/read_back_scan_chains.tcl > $(HANDOFF_BAD)/scan_chains.txt
	grep "^FAIL: chain 7 position 10: " $(HANDOFF_BAD)/scan_chains.txt
	@echo "$@: every read-back check failed on its bad view, as it must"

# multipliers against release 1.3's
# Each configuration of partial products and carry-save tree, as the units instantiate it,
# is compared with release 1.3's by enumerating every operand value.
MULTIPLIERS ?= $(BUILD)/multipliers
MULTIPLIER_RTL ?= rtl/arithmetic_pkg.sv rtl/partial_products.sv rtl/square_products.sv rtl/carry_save_adder.sv
MULTIPLIER_BAD := $(MULTIPLIERS)/bad

.PHONY: check-multipliers check-multipliers-bad

check-multipliers:
	OUT=$(MULTIPLIERS) THREADS=$(THREADS) GATE_RTL="$(MULTIPLIER_RTL)" bash tests/multipliers/check.sh

# A copy whose fourth Booth row drops the +1 of the negative digit before it must fail.
check-multipliers-bad:
	mkdir -p $(MULTIPLIER_BAD)/rtl
	cp $(MULTIPLIER_RTL) $(MULTIPLIER_BAD)/rtl/
	sed -i -f tests/multipliers/bad.sed $(MULTIPLIER_BAD)/rtl/partial_products.sv
	! cmp -s rtl/partial_products.sv $(MULTIPLIER_BAD)/rtl/partial_products.sv
	! OUT=$(MULTIPLIER_BAD) THREADS=$(THREADS) GATE_RTL="$(addprefix $(MULTIPLIER_BAD)/rtl/,$(notdir $(MULTIPLIER_RTL)))" \
	  bash tests/multipliers/check.sh | tee $(MULTIPLIER_BAD)/check.txt
	grep -q "^gain_scale  *FAIL  *all differs at" $(MULTIPLIER_BAD)/check.txt
	grep -q "^multipliers: FAIL" $(MULTIPLIER_BAD)/check.txt
	@echo "$@: the copy with one Booth row's negation bit dropped failed, as it must"

STAGE_ODB ?= place.odb

# layout picture for the README
LAYOUT_PNG ?= doc/placement.png
layout-image:
	echo 'read_db $(BUILD)/$(STAGE_ODB); write_def $(BUILD)/layout_image.def' | $(OPENROAD) -exit -no_init
	DEF=$(BUILD)/layout_image.def PNG=$(LAYOUT_PNG) FLOW_HOME=$(FLOW_HOME) $${PYTHON_EXE:-python3} scripts/layout_image.py

# area by unit and power by group of a final database, the power from the sign-off run on it
BREAKDOWN_ODB ?= $(BUILD)/6_final.odb
BREAKDOWN_POWER ?= $(SIGNOFF_OUT)/power
.PHONY: breakdown
breakdown:
	mkdir -p $(CHECKS)
	ODB=$(BREAKDOWN_ODB) OUT=$(abspath $(CHECKS))/cells.tsv $(OPENROAD) -exit -no_init -threads 1 scripts/breakdown.tcl
	$(PYTHON) scripts/breakdown.py $(CHECKS)/cells.tsv $(BREAKDOWN_POWER) | tee $(CHECKS)/breakdown.txt
