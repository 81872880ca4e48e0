# Cervera-ME build

THREADS := 8
export THREADS
.DEFAULT_GOAL := all

include tools/tools.mk

# Design and build folder
# cervera_me, the 16-lane block, builds in build/ and cervera_me_l8, the
# eight-lane derivative, in build/l8; both share the aged views in
# build/views. Any target runs for the derivative as l8-TARGET.
DESIGN ?= cervera_me
BUILD_DIR_cervera_me := build
BUILD_DIR_cervera_me_l8 := build/l8
BUILD_DIR := $(BUILD_DIR_$(DESIGN))
ifeq ($(BUILD_DIR),)
$(error DESIGN $(DESIGN) has no build folder)
endif
export DESIGN BUILD_DIR

l8-%:
	$(MAKE) DESIGN=cervera_me_l8 $*

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR

.PHONY: all views synth floorplan place early-def FORCE
all: place

# Aged view
# LVT and SLVT in full; RVT only for the clock gate (ICGx1) and the port driver (BUFx2).
AGED_DIR := build/views/SS_aged
KIT_SS_LIBS := \
  $(foreach vt,LVT SLVT, \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
KIT_MACRO_LIBS := \
  $(KIT_LIB_DIR)/fakeregfile_128x64.lib \
  $(KIT_LIB_DIR)/fakeram7_64x256.lib
AGED_LIBS := $(patsubst %.gz,%,$(addprefix $(AGED_DIR)/,$(notdir $(KIT_SS_LIBS) $(KIT_MACRO_LIBS))))
export AGED_LIBS

# Stock typical and fast views for hold repair and the clock checks; the
# macros have typical views only.
TT_LIBS := $(subst _SS_,_TT_,$(KIT_SS_LIBS)) $(KIT_MACRO_LIBS)
FF_LIBS := $(subst _SS_,_FF_,$(KIT_SS_LIBS)) $(KIT_MACRO_LIBS)
export TT_LIBS FF_LIBS

views: $(AGED_LIBS)

$(AGED_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz scripts/aged_view.tcl
	tclsh scripts/aged_view.tcl $< $@

$(AGED_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib scripts/aged_view.tcl
	tclsh scripts/aged_view.tcl $< $@

# Design review R7: one arc at SS_aged against stock SS with OCV
.PHONY: views-check views-check-unscaled views-bad-input
AGED_CHECK_ARGS = $(AGED_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(AGED_DIR)/fakeregfile_128x64.lib $(AGED_DIR)/fakeram7_64x256.lib

views-check: $(AGED_LIBS)
	STA="$(STA)" tclsh scripts/aged_view_check.tcl $(AGED_CHECK_ARGS)

# The same check given the stock library as the aged one must fail.
views-check-unscaled: $(AGED_LIBS)
	! STA="$(STA)" tclsh scripts/aged_view_check.tcl \
	  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $(wordlist 2,4,$(AGED_CHECK_ARGS))

# The view script must stop on a truncated file, a damaged line, a file
# without delay tables and a missing file.
BAD_DIR := $(BUILD_DIR)/views_bad_input
views-bad-input:
	mkdir -p $(BAD_DIR)
	head -n 3000 $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib > $(BAD_DIR)/truncated.lib
	sed '400s/.*/      cell_rise (delay_template_7x7_x1) { broken/' \
	  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib > $(BAD_DIR)/damaged.lib
	sed 's/cell_rise/rise_transition/; s/cell_fall/fall_transition/' $(KIT_LIB_DIR)/fakeregfile_128x64.lib > $(BAD_DIR)/no_tables.lib
	! tclsh scripts/aged_view.tcl $(BAD_DIR)/truncated.lib $(BAD_DIR)/out.lib
	! tclsh scripts/aged_view.tcl $(BAD_DIR)/damaged.lib $(BAD_DIR)/out.lib
	! tclsh scripts/aged_view.tcl $(BAD_DIR)/no_tables.lib $(BAD_DIR)/out.lib
	! tclsh scripts/aged_view.tcl $(BAD_DIR)/missing.lib $(BAD_DIR)/out.lib
	@echo "views-bad-input: each damaged input was refused"

# Content stamps
# A stamp's date moves only when the content of its inputs does, so a stage
# runs again only when what it reads has changed, whatever the file dates.
# Each make writes its own temporary file, so that makes run side by side.
STAMP_DIR := $(BUILD_DIR)/stamps
define content_stamp
$(STAMP_DIR)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; md5sum $(2) > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv -f $$$$new $$@; echo "stamp: inputs of $(1) changed"; fi
endef
FORCE:

$(eval $(call content_stamp,views,$(AGED_LIBS)))

# Synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
# A derivative's top is a wrapper of cervera_me that only its own build reads.
WRAPPER_FILES := rtl/cervera_me_l8.sv
RTL_FILES := rtl/cme_pkg.sv $(filter-out rtl/cme_pkg.sv $(WRAPPER_FILES),$(sort $(wildcard rtl/*.sv))) \
  $(filter rtl/$(DESIGN).sv,$(WRAPPER_FILES))
SDC_FILES := constraints/cervera_me.sdc constraints/ocv_derates.sdc
$(eval $(call content_stamp,synth,tools/synth.tcl $(SDC_FILES) $(RTL_FILES) $(STAMP_DIR)/views.md5))

synth: $(NETLIST)

$(NETLIST): $(STAMP_DIR)/synth.md5
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(DESIGN) SYNTH_RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(AGED_LIBS)" \
	  SYNTH_SDC=constraints/cervera_me.sdc SYNTH_OUTPUT_DIR=$(SYNTH_DIR) \
	  SIGNOFF_MODE=func SIGNOFF_CORNER=SS_aged \
	  $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# Place and route, one database per stage
PNR_DIR := $(BUILD_DIR)/pnr
LOG_DIR := $(PNR_DIR)/logs
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(wildcard flow/settings_$(DESIGN).tcl) $(SDC_FILES) $(STAMP_DIR)/views.md5
FLOOR_STAGES := 1_floorplan 2_scan 3_macros 4_pins 5_taps 6_pdn

define pnr_stage
$(eval $(call content_stamp,$(1),flow/$(1).tcl $(FLOW_COMMON) $(2)))
$(PNR_DIR)/$(1).odb: $(STAMP_DIR)/$(1).md5
	@mkdir -p $(LOG_DIR)
	$(PNR) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
	@grep -h "^[a-z]*: " $(LOG_DIR)/$(1).log || true
endef

$(eval $(call pnr_stage,1_floorplan,$(NETLIST)))
$(eval $(call pnr_stage,2_scan,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_macros,$(PNR_DIR)/2_scan.odb))
$(eval $(call pnr_stage,4_pins,$(PNR_DIR)/3_macros.odb flow/frozen_pins.txt))
$(eval $(call pnr_stage,5_taps,$(PNR_DIR)/4_pins.odb))
$(eval $(call pnr_stage,6_pdn,$(PNR_DIR)/5_taps.odb))
$(eval $(call pnr_stage,7_place,$(PNR_DIR)/6_pdn.odb))
$(PNR_DIR)/7_place.def: $(PNR_DIR)/7_place.odb ;

floorplan: $(PNR_DIR)/6_pdn.odb

# Scan chains, clock trees, routing and the final database
$(eval $(call pnr_stage,8_scan,$(PNR_DIR)/7_place.odb))
$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/9_cts.odb ;
$(eval $(call pnr_stage,9_cts,$(PNR_DIR)/8_scan.odb))
$(eval $(call pnr_stage,10_grt,$(PNR_DIR)/9_cts.odb))
$(eval $(call pnr_stage,11_route,$(PNR_DIR)/10_grt.odb))
$(eval $(call pnr_stage,12_final,$(PNR_DIR)/11_route.odb))
$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/12_final.odb ;

.PHONY: scan cts grt route final gds
scan: $(PNR_DIR)/8_scan.odb
cts: $(PNR_DIR)/9_cts.odb
grt: $(PNR_DIR)/10_grt.odb
route: $(PNR_DIR)/11_route.odb
final: $(PNR_DIR)/12_final.odb

# Layout stream: the routed DEF with the kit's cell layouts; the macros have
# no layout and stay empty cells.
GDS := $(PNR_DIR)/final.gds
KIT_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(eval $(call content_stamp,gds,flow/gds_merge.py $(PNR_DIR)/final.def $(KIT_GDS)))
$(GDS): $(STAMP_DIR)/gds.md5
	klayout -zz -rd def=$(PNR_DIR)/final.def -rd gds="$(KIT_GDS)" -rd output=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd empty="fake.*" -r flow/gds_merge.py > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/gds.log; exit 1; }
	@grep -h "^gds: " $(LOG_DIR)/gds.log

gds: $(GDS)

# Placed-stage timing at SS_aged
PLACE_REPORT := $(PNR_DIR)/reports/7_place_timing.rpt
$(eval $(call content_stamp,report_place,flow/report_place.tcl $(FLOW_COMMON) $(PNR_DIR)/7_place.odb))
$(PLACE_REPORT): $(STAMP_DIR)/report_place.md5
	$(PNR) flow/report_place.tcl > $(LOG_DIR)/report_place.log 2>&1 || { tail -30 $(LOG_DIR)/report_place.log; exit 1; }
	@sed -n '1,/^total negative/p' $@

place: $(PLACE_REPORT)

# Trial global route of the placed design, and its fill write paths
.PHONY: place-congestion
place-congestion: $(PNR_DIR)/7_place.odb
	$(PNR) flow/report_place_congestion.tcl > $(LOG_DIR)/report_place_congestion.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/report_place_congestion.log; exit 1; }
	@grep -h "GRT-9038\|GRT-9011\|^report: " $(LOG_DIR)/report_place_congestion.log

# Placed DEF for sign-off's early run
.PHONY: early
early-def: $(PNR_DIR)/7_place.def
	@echo "placed DEF for the early run: $<"

early: early-def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/7_place.def

# Floorplan targets on the placed design, and a DEF with a pin on the wrong
# edge that the check must refuse
.PHONY: floorplan-check floorplan-check-bad-pin
# CHECK_DIR takes the damaged copies.
FLOORPLAN_CHECK_DEF := $(PNR_DIR)/7_place.def
CHECK_DIR := $(PNR_DIR)
floorplan-check: $(FLOORPLAN_CHECK_DEF)
	FLOORPLAN_DEF=$< $(OPENROAD) checks/floorplan_check.tcl

floorplan-check-bad-pin: $(FLOORPLAN_CHECK_DEF)
	tclsh checks/floorplan_bad_pin.tcl $< $(CHECK_DIR)/bad_pin.def job_valid
	! FLOORPLAN_DEF=$(CHECK_DIR)/bad_pin.def $(OPENROAD) checks/floorplan_check.tcl
	@echo "floorplan-check-bad-pin: the moved pin was refused"

# A west pin and a north pin 5 nm off the kit's track grid must be refused
# by the grid rule alone.
.PHONY: floorplan-check-bad-grid
floorplan-check-bad-grid: $(FLOORPLAN_CHECK_DEF)
	tclsh checks/floorplan_bad_pin.tcl $< $(CHECK_DIR)/bad_grid_west.def job_valid 5
	tclsh checks/floorplan_bad_pin.tcl $(CHECK_DIR)/bad_grid_west.def $(CHECK_DIR)/bad_grid.def 'fill_tdata[3]' -5
	FLOORPLAN_DEF=$(CHECK_DIR)/bad_grid.def $(OPENROAD) checks/floorplan_check.tcl > $(CHECK_DIR)/bad_grid.log; \
	  status=$$?; grep -E '^(FAIL|floorplan_check)' $(CHECK_DIR)/bad_grid.log; test $$status -ne 0
	test "$$(grep -c '^FAIL' $(CHECK_DIR)/bad_grid.log)" = 1
	grep -q "^FAIL  every pin on the kit's default track grid of its layer (2 off: " $(CHECK_DIR)/bad_grid.log
	@echo "floorplan-check-bad-grid: the two pins off the track grid were refused"

# Layout checks on the routed DEF, each with a damaged input it must refuse
CHECK_DEF := $(PNR_DIR)/final.def
SCAN_CHAINS := $(PNR_DIR)/scan_chains.txt
SCAN_SHIFT_NETLIST := $(PNR_DIR)/final.v
BAD_LAYOUT_DIR := $(CHECK_DIR)/bad_layout
CHECK_LOG_DIR := $(LOG_DIR)
CLOCK_CHECK_CORNERS := SS_aged TT FF
.PHONY: layout-checks layout-checks-bad-input clock-slew-check clock-layer-check \
  cell-share-check utilization-check scan-check

clock-slew-check: $(CHECK_DEF)
	@mkdir -p $(CHECK_LOG_DIR)
	@status=0; for corner in $(CLOCK_CHECK_CORNERS); do \
	  CHECK_DEF=$< CHECK_CORNER=$$corner $(OPENROAD) checks/clock_slew.tcl \
	    > $(CHECK_LOG_DIR)/clock_slew_$$corner.log 2>&1 || status=1; \
	  grep -h "^ok\|^FAIL\|^      \|^clock_slew" $(CHECK_LOG_DIR)/clock_slew_$$corner.log; \
	done; exit $$status

clock-layer-check: $(CHECK_DEF)
	CHECK_DEF=$< $(OPENROAD) checks/clock_layers.tcl

cell-share-check: $(CHECK_DEF)
	CHECK_DEF=$< $(OPENROAD) checks/cell_share.tcl

utilization-check: $(CHECK_DEF)
	CHECK_DEF=$< $(OPENROAD) checks/utilization.tcl

scan-check: $(CHECK_DEF) $(SCAN_CHAINS)
	CHECK_DEF=$< SCAN_CHAINS=$(SCAN_CHAINS) $(OPENROAD) checks/scan_check.tcl

layout-checks: clock-slew-check clock-layer-check cell-share-check utilization-check scan-check \
  hold-insertion-check clock-level-check

layout-checks-bad-input: $(CHECK_DEF) $(SCAN_CHAINS)
	mkdir -p $(BAD_LAYOUT_DIR)
	tclsh checks/bad_layout.tcl clock-slew $(CHECK_DEF) $(BAD_LAYOUT_DIR)/clock_slew.def
	! CHECK_DEF=$(BAD_LAYOUT_DIR)/clock_slew.def CHECK_CORNER=SS_aged $(OPENROAD) checks/clock_slew.tcl
	tclsh checks/bad_layout.tcl clock-layer $(CHECK_DEF) $(BAD_LAYOUT_DIR)/clock_layer.def
	! CHECK_DEF=$(BAD_LAYOUT_DIR)/clock_layer.def $(OPENROAD) checks/clock_layers.tcl
	tclsh checks/bad_layout.tcl slvt $(CHECK_DEF) $(BAD_LAYOUT_DIR)/slvt.def
	! CHECK_DEF=$(BAD_LAYOUT_DIR)/slvt.def $(OPENROAD) checks/cell_share.tcl
	tclsh checks/bad_layout.tcl utilization $(CHECK_DEF) $(BAD_LAYOUT_DIR)/utilization.def
	! CHECK_DEF=$(BAD_LAYOUT_DIR)/utilization.def $(OPENROAD) checks/utilization.tcl
	tclsh checks/bad_layout.tcl scan-order $(SCAN_CHAINS) $(BAD_LAYOUT_DIR)/scan_chains.txt
	! CHECK_DEF=$(CHECK_DEF) SCAN_CHAINS=$(BAD_LAYOUT_DIR)/scan_chains.txt $(OPENROAD) checks/scan_check.tcl
	@echo "layout-checks-bad-input: each damaged input was refused"

# Hold insertions and clock tree levels on the routed DEF, each with a
# damaged input it must refuse
.PHONY: hold-insertion-check hold-insertion-check-bad clock-level-check clock-level-check-bad
hold-insertion-check: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) $(OPENROAD) checks/hold_insertions.tcl

# One buffer more than the limit renamed hold_*
hold-insertion-check-bad: $(CHECK_DEF)
	mkdir -p $(BAD_LAYOUT_DIR)
	tclsh checks/hold_insertions_bad.tcl $(CHECK_DEF) $(BAD_LAYOUT_DIR)/hold_insertions.def
	CHECK_DEF=$(BAD_LAYOUT_DIR)/hold_insertions.def $(OPENROAD) checks/hold_insertions.tcl \
	  > $(BAD_LAYOUT_DIR)/hold_insertions.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|hold_insertions)' $(BAD_LAYOUT_DIR)/hold_insertions.log; test $$status -ne 0
	grep -q '^FAIL  [0-9]* hold insertions over the limit' $(BAD_LAYOUT_DIR)/hold_insertions.log
	@echo "hold-insertion-check-bad: the renamed buffers were refused"

clock-level-check: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) $(OPENROAD) checks/clock_levels.tcl

# One register's CLK pin moved one stage up the tree
clock-level-check-bad: $(CHECK_DEF)
	mkdir -p $(BAD_LAYOUT_DIR)
	tclsh checks/clock_levels_bad.tcl $(CHECK_DEF) $(BAD_LAYOUT_DIR)/clock_levels.def
	CHECK_DEF=$(BAD_LAYOUT_DIR)/clock_levels.def $(OPENROAD) checks/clock_levels.tcl \
	  > $(BAD_LAYOUT_DIR)/clock_levels.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|clock_levels)' $(BAD_LAYOUT_DIR)/clock_levels.log; test $$status -ne 0
	grep -q '^FAIL  [a-z_]* registers at [0-9]*, [0-9]* stages' $(BAD_LAYOUT_DIR)/clock_levels.log
	@echo "clock-level-check-bad: the moved register was refused"

# Equivalence of the flow's last netlist with the RTL
EQUIV_NETLIST ?= $(PNR_DIR)/7_place.v
.PHONY: equiv
$(PNR_DIR)/7_place.v: $(PNR_DIR)/7_place.odb flow/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_V=$@ $(PNR) flow/write_netlist.tcl > $(LOG_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/write_netlist.log; exit 1; }

equiv: views $(EQUIV_NETLIST)
	RTL_FILES="$(RTL_FILES)" SYNTH_STAGES=$(SYNTH_DIR)/stages $(EQUIV) $(EQUIV_NETLIST)

# The 16-lane netlist of this commit against release 1.5's RTL, taken from
# its commit, so that the lane-count generalization is seen to leave the
# released logic as it was
RELEASE_RTL_COMMIT := fd3af08
RELEASE_RTL_DIR := $(BUILD_DIR)/release_rtl
.PHONY: equiv-release
equiv-release: views $(NETLIST)
	rm -rf $(RELEASE_RTL_DIR) && mkdir -p $(RELEASE_RTL_DIR)
	git archive $(RELEASE_RTL_COMMIT) rtl | tar -x -C $(RELEASE_RTL_DIR)
	RTL_FILES="$(RELEASE_RTL_DIR)/rtl/cme_pkg.sv $$(ls $(RELEASE_RTL_DIR)/rtl/*.sv | grep -v /cme_pkg.sv | LC_ALL=C sort | tr '\n' ' ')" \
	  SYNTH_STAGES=$(SYNTH_DIR)/stages EQUIV_WORK=equiv_release $(EQUIV) $(NETLIST)

# The same proof on a netlist whose fill_tready gate is a NAND instead of a
# NOR must find the difference (exit 1). The damage is at an output, so it
# is always observable, and a proof without an answer (exit 2) does not
# count as a refusal.
.PHONY: equiv-bad
equiv-bad: views $(NETLIST)
	@mkdir -p $(BUILD_DIR)/equiv_bad
	awk '{ line[NR] = $$0 } /\.Y\(fill_tready\)/ { gate = NR - 1 } \
	  END { for (i = 1; i <= NR; i++) { if (i == gate) sub(/NOR2x1_/, "NAND2x1_", line[i]); print line[i] } }' \
	  $(NETLIST) > $(BUILD_DIR)/equiv_bad/$(DESIGN).v
	! cmp -s $(NETLIST) $(BUILD_DIR)/equiv_bad/$(DESIGN).v
	! RTL_FILES="$(RTL_FILES)" SYNTH_STAGES=$(SYNTH_DIR)/stages EQUIV_WORK=equiv_bad/proof \
	  $(EQUIV) $(BUILD_DIR)/equiv_bad/$(DESIGN).v > $(BUILD_DIR)/equiv_bad/proof.log 2>&1
	grep -q '(exit 1)' $(BUILD_DIR)/equiv_bad/proof.log
	@echo "equiv-bad: the damaged netlist was refused"

# Sign-off command, by group
# SIGNOFF_CORES caps the cores of a run (all of the machine's unless set).
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?=
SIGNOFF_JOBS = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))
.PHONY: bench signoff-function signoff-early signoff ci
bench: views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

signoff-function: views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/function

signoff-early: views early-def
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --early $(PNR_DIR)/7_place.def --out $(BUILD_DIR)/signoff/early

# Routed layout gate: router markers, unrouted nets, unconnected supplies and
# negative slack that tb/pending does not list
.PHONY: route-gate route-gate-bad
ROUTE_CHECK_LOG := $(LOG_DIR)/12_final.log
route-gate: $(CHECK_DEF)
	ROUTE_DEF=$< ROUTE_LOG=$(ROUTE_CHECK_LOG) $(OPENROAD) checks/route_gate.tcl

route-gate-bad: $(CHECK_DEF)
	tclsh checks/route_gate_bad.tcl $< $(ROUTE_CHECK_LOG) $(CHECK_DIR)/bad_route.def $(CHECK_DIR)/bad_route.log
	! ROUTE_DEF=$(CHECK_DIR)/bad_route.def ROUTE_LOG=$(CHECK_DIR)/bad_route.log $(OPENROAD) checks/route_gate.tcl
	@echo "route-gate-bad: the damaged layout was refused"

# Equivalence of the routed, stitched netlist, with the scan outputs left out
# and the clock gates' copies folded into their gates (tools/README.rst)
.PHONY: equiv-final equiv-fold-bad
equiv-final: views $(PNR_DIR)/final.v
	RTL_FILES="$(RTL_FILES)" SYNTH_STAGES=$(SYNTH_DIR)/stages EQUIV_REMOVE_PORTS=scan_out \
	  EQUIV_FOLD_GATE_COPIES=1 $(EQUIV) $(PNR_DIR)/final.v

# A gate copy whose enable is taken from another gate's must not be folded.
equiv-fold-bad: views $(PNR_DIR)/final.v
	@mkdir -p $(BUILD_DIR)/equiv_fold_bad
	tclsh checks/gate_copy_bad.tcl $(PNR_DIR)/final.v $(BUILD_DIR)/equiv_fold_bad/final.v
	! RTL_FILES="$(RTL_FILES)" SYNTH_STAGES=$(SYNTH_DIR)/stages EQUIV_REMOVE_PORTS=scan_out \
	  EQUIV_FOLD_GATE_COPIES=1 EQUIV_WORK=equiv_fold_bad/proof $(EQUIV) $(BUILD_DIR)/equiv_fold_bad/final.v \
	  > $(BUILD_DIR)/equiv_fold_bad/proof.log 2>&1
	grep -q 'differs from .* in enable, test enable or clock' $(BUILD_DIR)/equiv_fold_bad/proof.log
	@echo "equiv-fold-bad: the gate copy with a foreign enable was refused"

# Hand-off views for the SoC top, from the routed database
# Every view is named after the design (cervera_me.lef, cervera_me_l8.lef).
# The LEF abstract and the three models are also committed, the 16-lane
# block's under handoff/ and the derivative's under handoff/cervera_me_l8/
# once its layout is final, and the sign-off command finds them equal to
# these.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_ODB := $(PNR_DIR)/12_final.odb
HANDOFF_GDS := $(GDS)
HANDOFF_NETLIST := $(PNR_DIR)/final.v
export HANDOFF_DIR HANDOFF_ODB
HANDOFF_SETTINGS := flow/settings.tcl $(wildcard flow/settings_$(DESIGN).tcl)
HANDOFF_VIEW_NAME := $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_CORNERS := SS_aged TT FF
HANDOFF_LAYOUT_VIEWS := $(HANDOFF_VIEW_NAME).lef $(HANDOFF_VIEW_NAME)_pg.v $(HANDOFF_VIEW_NAME).spef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW_NAME)_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW_NAME)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(HANDOFF_VIEW_NAME).gds $(HANDOFF_VIEW_NAME).v $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_LIBS) $(HANDOFF_SDCS)
.PHONY: handoff model-check model-check-bad

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_VIEW_NAME).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEW_NAME).v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_ODB) flow/handoff_layout.tcl $(HANDOFF_SETTINGS)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(PNR) flow/handoff_layout.tcl > $(HANDOFF_DIR)/logs/layout.log 2>&1 || { tail -30 $(HANDOFF_DIR)/logs/layout.log; exit 1; }
	@grep -h "^handoff: " $(HANDOFF_DIR)/logs/layout.log

HANDOFF_TIMING_INPUTS := $(HANDOFF_VIEW_NAME).spef flow/handoff_timing.tcl $(HANDOFF_SETTINGS) $(SDC_FILES) $(AGED_LIBS)

$(HANDOFF_VIEW_NAME)_%.lib: $(HANDOFF_TIMING_INPUTS)
	HANDOFF_VIEW=model HANDOFF_MODE=func HANDOFF_CORNER=$* $(PNR) flow/handoff_timing.tcl \
	  > $(HANDOFF_DIR)/logs/model_$*.log 2>&1 || { tail -30 $(HANDOFF_DIR)/logs/model_$*.log; exit 1; }
	@grep -h "^handoff: " $(HANDOFF_DIR)/logs/model_$*.log

# DESIGN_MODE_CORNER.sdc
$(HANDOFF_VIEW_NAME)_%.sdc: $(HANDOFF_TIMING_INPUTS)
	HANDOFF_VIEW=sdc HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(patsubst func_%,%,$(patsubst shift_%,%,$*)) \
	  $(PNR) flow/handoff_timing.tcl > $(HANDOFF_DIR)/logs/sdc_$*.log 2>&1 || { tail -30 $(HANDOFF_DIR)/logs/sdc_$*.log; exit 1; }
	@grep -h "^handoff: " $(HANDOFF_DIR)/logs/sdc_$*.log

# The models against flat timing of the routed block, at every corner
MODEL_CHECK_DIR := $(HANDOFF_DIR)/model_check
MODEL_CHECK_ARGS = $(HANDOFF_NETLIST) $(HANDOFF_VIEW_NAME).spef
model-check: $(HANDOFF_LIBS) $(HANDOFF_VIEW_NAME).spef $(HANDOFF_NETLIST)
	STA="$(MODEL_TIMER)" tclsh checks/model_check.tcl $(MODEL_CHECK_DIR) $(MODEL_CHECK_ARGS) \
	  SS_aged $(HANDOFF_VIEW_NAME)_SS_aged.lib TT $(HANDOFF_VIEW_NAME)_TT.lib FF $(HANDOFF_VIEW_NAME)_FF.lib

# The aged model with the clock-to-output delays of res_* made 20% longer
# must fail, on exactly the two output figures of that group.
MODEL_CHECK_BAD_DIR := $(HANDOFF_DIR)/model_check_bad
model-check-bad: $(HANDOFF_LIBS) $(HANDOFF_VIEW_NAME).spef $(HANDOFF_NETLIST)
	@mkdir -p $(MODEL_CHECK_BAD_DIR)
	tclsh checks/model_damage.tcl $(HANDOFF_VIEW_NAME)_SS_aged.lib $(MODEL_CHECK_BAD_DIR)/$(DESIGN)_SS_aged.lib 1.2
	STA="$(MODEL_TIMER)" tclsh checks/model_check.tcl $(MODEL_CHECK_BAD_DIR) $(MODEL_CHECK_ARGS) \
	  SS_aged $(MODEL_CHECK_BAD_DIR)/$(DESIGN)_SS_aged.lib > $(MODEL_CHECK_BAD_DIR)/result.txt; \
	  status=$$?; cat $(MODEL_CHECK_BAD_DIR)/result.txt; test $$status -ne 0
	test "$$(grep -c ' FAIL$$' $(MODEL_CHECK_BAD_DIR)/result.txt)" = 2
	grep -q '^SS_aged  res  *output_setup .* FAIL$$' $(MODEL_CHECK_BAD_DIR)/result.txt
	grep -q '^SS_aged  res  *output_hold .* FAIL$$' $(MODEL_CHECK_BAD_DIR)/result.txt
	@echo "model-check-bad: the damaged model was refused"

# Top-level route trial of the abstract: the block at two origins on the
# kit's grid in a top of its own, each port on its pin's track, routed by
# the flow's router and by OpenROAD's, under M8 and M9 supply straps that
# continue the block's own and must land on every shape of its supply pins
TOP_ROUTE_DIR := $(patsubst %/handoff,%,$(HANDOFF_DIR))/top_route
TOP_ROUTE_LEF := $(HANDOFF_VIEW_NAME).lef
# The origins are 10 by 10 and 23 by 7 placement steps of 1.728 by 2.16 um,
# the step that the trial derives from the abstract's site and pin layers.
# Both designs have the same site and pin layers, and the test top leaves
# 40 um on every side of either, so the same two origins serve both.
TOP_ROUTE_ORIGINS := 17.28,21.6 39.744,15.12
.PHONY: top-route top-route-bad
top-route: $(TOP_ROUTE_LEF)
	@status=0; for origin in $(TOP_ROUTE_ORIGINS); do \
	  for router in pnr openroad; do \
	    if [ $$router = pnr ]; then tool="$(PNR)"; else tool="$(OPENROAD)"; fi; \
	    run=$(TOP_ROUTE_DIR)/$$router-$$origin; mkdir -p $$run; \
	    TOP_ROUTE_LEF=$< TOP_ROUTE_ORIGIN="$$(echo $$origin | tr , ' ')" TOP_ROUTE_DIR=$$run \
	      $$tool checks/top_route.tcl > $$run/route.log 2>&1 && grep -q '^top_route: PASS$$' $$run/route.log || status=1; \
	    grep -h '^FAIL\|^top_route: supply pin shapes joined\|^top_route: origin (\|^top_route: PASS$$\|^top_route: FAIL$$' \
	      $$run/route.log | sed "s/^/$$router /"; \
	  done; \
	done; exit $$status

# The abstract with M1 to M7 blocked whole, with job_valid moved 5 nm across
# its track, and with the M9 shapes of VSS moved 6.4 um east, off the top's
# straps: each route must fail, for that reason alone in the last case.
# The counts are each design's own, read off its abstract: every signal pin
# (the PIN count less VDD and VSS) clashes with the whole-block obstruction,
# and every M9 shape of VSS is moved.
TOP_ROUTE_BAD_DIR := $(TOP_ROUTE_DIR)/bad
TOP_ROUTE_BAD_ORIGIN := 17.28 21.6
TOP_ROUTE_BAD_SIGNAL_PINS_cervera_me := 494
TOP_ROUTE_BAD_GROUND_M9_cervera_me := 9
TOP_ROUTE_BAD_SIGNAL_PINS_cervera_me_l8 := 494
TOP_ROUTE_BAD_GROUND_M9_cervera_me_l8 := 8
top-route-bad: $(TOP_ROUTE_LEF)
	tclsh checks/top_route_bad.tcl $< $(TOP_ROUTE_BAD_DIR) job_valid 0.005
	@for router in pnr openroad; do \
	  if [ $$router = pnr ]; then tool="$(PNR)"; else tool="$(OPENROAD)"; fi; \
	  for damage in whole_obstruction moved_pin ground_moved; do \
	    run=$(TOP_ROUTE_BAD_DIR)/$$router-$$damage; mkdir -p $$run; \
	    if TOP_ROUTE_LEF=$(TOP_ROUTE_BAD_DIR)/$$damage.lef TOP_ROUTE_ORIGIN="$(TOP_ROUTE_BAD_ORIGIN)" TOP_ROUTE_DIR=$$run \
	      $$tool checks/top_route.tcl > $$run/route.log 2>&1; then echo "$$router $$damage: the route passed"; exit 1; fi; \
	    grep -q '^top_route: FAIL$$' $$run/route.log || { tail -5 $$run/route.log; exit 1; }; \
	    grep -h '^FAIL' $$run/route.log | sed "s/^/$$router $$damage: /"; \
	  done; \
	  grep -q "^FAIL  nets with wire in or within a spacing of the block's obstructions: $(TOP_ROUTE_BAD_SIGNAL_PINS_$(DESIGN)) " \
	    $(TOP_ROUTE_BAD_DIR)/$$router-whole_obstruction/route.log || exit 1; \
	  grep -q '^FAIL  pins off the top.s tracks: 1 job_valid$$' $(TOP_ROUTE_BAD_DIR)/$$router-moved_pin/route.log || exit 1; \
	  grep -q '^FAIL  pins without access: 1 job_valid$$' $(TOP_ROUTE_BAD_DIR)/$$router-moved_pin/route.log || exit 1; \
	  grep -q '^FAIL  supply pin shapes off the top.s straps of their net: $(TOP_ROUTE_BAD_GROUND_M9_$(DESIGN)) {VSS M9 ' \
	    $(TOP_ROUTE_BAD_DIR)/$$router-ground_moved/route.log || exit 1; \
	  test "$$(grep -c '^FAIL' $(TOP_ROUTE_BAD_DIR)/$$router-ground_moved/route.log)" = 1 || exit 1; \
	done
	@echo "top-route-bad: the whole-block obstructions, the moved pin and the moved VSS straps were refused"

# Footprint against release 1.2: the abstract's outline, pins and pin order,
# and the placed macro row (reference and allowances in flow/settings.tcl)
# Release 1.2 is a 16-lane footprint, so the derivative has none to keep yet,
# and both targets stop for it.
FOOTPRINT_LEF := $(HANDOFF_VIEW_NAME).lef
FOOTPRINT_DEF := $(PNR_DIR)/7_place.def
FOOTPRINT_BAD_DIR := $(CHECK_DIR)/footprint_bad
.PHONY: footprint-check footprint-check-bad
ifneq ($(DESIGN),cervera_me)
footprint-check footprint-check-bad:
	@echo "$@: release 1.2's footprint is the 16-lane block's, and $(DESIGN) has no released footprint to keep"; exit 1
else
footprint-check: $(FOOTPRINT_LEF) $(FOOTPRINT_DEF)
	FOOTPRINT_LEF=$(FOOTPRINT_LEF) FOOTPRINT_DEF=$(FOOTPRINT_DEF) tclsh checks/footprint_check.tcl

# Release 1.2's abstract with job_valid a track north and fill_clk swapped
# with fill_rst_n, and the placed DEF with one bank a site east: each must
# fail on exactly those items.
footprint-check-bad: $(FOOTPRINT_DEF)
	tclsh checks/footprint_bad.tcl handoff/release_1.2/cervera_me.lef $(FOOTPRINT_DEF) $(FOOTPRINT_BAD_DIR) \
	  job_valid fill_clk fill_rst_n 'u_win1.u_bank[3].u_sram.u_ram'
	FOOTPRINT_LEF=$(FOOTPRINT_BAD_DIR)/moved_pin.lef FOOTPRINT_DEF=$(FOOTPRINT_DEF) tclsh checks/footprint_check.tcl \
	  > $(FOOTPRINT_BAD_DIR)/moved_pin.log; status=$$?; grep '^DIFF\|^FAIL' $(FOOTPRINT_BAD_DIR)/moved_pin.log; test $$status -ne 0
	test "$$(grep -c '^DIFF' $(FOOTPRINT_BAD_DIR)/moved_pin.log)" = 2
	grep -q '^DIFF  PIN job_valid shapes: ' $(FOOTPRINT_BAD_DIR)/moved_pin.log
	grep -q '^DIFF  PIN order: 2 places differ: fill_rst_n where release 1.2 has fill_clk; fill_clk where release 1.2 has fill_rst_n$$' \
	  $(FOOTPRINT_BAD_DIR)/moved_pin.log
	FOOTPRINT_LEF=handoff/release_1.2/cervera_me.lef FOOTPRINT_DEF=$(FOOTPRINT_BAD_DIR)/moved_bank.def tclsh checks/footprint_check.tcl \
	  > $(FOOTPRINT_BAD_DIR)/moved_bank.log; status=$$?; grep '^DIFF\|^FAIL' $(FOOTPRINT_BAD_DIR)/moved_bank.log; test $$status -ne 0
	test "$$(grep -c '^DIFF' $(FOOTPRINT_BAD_DIR)/moved_bank.log)" = 1
	grep -q '^DIFF  MACRO u_win1.u_bank\[3\].u_sram.u_ram location: ' $(FOOTPRINT_BAD_DIR)/moved_bank.log
	@echo "footprint-check-bad: the moved pin, the swapped pins and the moved bank were refused"
endif

# Full sign-off of the routed layout, after every own check and its damaged
# input
OWN_CHECKS := views-check views-check-unscaled views-bad-input \
  floorplan-check floorplan-check-bad-pin floorplan-check-bad-grid route-gate route-gate-bad \
  layout-checks layout-checks-bad-input scan-shift scan-shift-bad \
  xcheck xcheck-bad xcheck-netlist xcheck-netlist-bad bench-random-start bench-random-start-bad \
  bench-subpel-seeds bench-subpel-seeds-bad proof-sad-enable proof-sad-enable-bad \
  proof-lost-reset proof-lost-reset-bad proof-rate-reset proof-rate-reset-bad \
  proof-bad-wait proof-bad-wait-bad proof-tie-break proof-tie-break-bad \
  hold-insertion-check-bad clock-level-check-bad \
  equiv-final equiv-bad equiv-fold-bad model-check model-check-bad top-route top-route-bad footprint-check footprint-check-bad
ifneq ($(DESIGN),cervera_me)
OWN_CHECKS := $(filter-out footprint-check footprint-check-bad,$(OWN_CHECKS))
endif
SIGNOFF_FLAGS ?= -j 6
.PHONY: own-checks
own-checks: $(OWN_CHECKS)
	@echo "own-checks: $(words $(OWN_CHECKS)) passed"

# Full sign-off of the routed layout
# Power estimate of a layout between sign-off runs, with the workload
# activity of an earlier run (scripts/power_estimate.tcl); no sign-off figure
POWER_ODB ?= $(PNR_DIR)/12_final.odb
POWER_PARASITICS ?= extract
POWER_RUN ?= $(BUILD_DIR)/signoff/full
.PHONY: power-estimate
power-estimate:
	@mkdir -p $(LOG_DIR)
	POWER_ODB=$(POWER_ODB) POWER_PARASITICS=$(POWER_PARASITICS) POWER_RUN=$(POWER_RUN) \
	  POWER_LIMITS=signoff/cervera_me.limits.toml $(PNR) scripts/power_estimate.tcl > $(LOG_DIR)/power_estimate.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/power_estimate.log; exit 1; }
	@grep -h "^power-estimate: " $(LOG_DIR)/power_estimate.log

.PHONY: signoff-release signoff
signoff-release: own-checks handoff $(GDS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/full

signoff: signoff-release

# Continuous integration: the README's test command
# The shared aged views are built first, then the two designs' chains run
# side by side, each on a fixed share of the machine's 15 cores. The 16-lane
# block must stay at 8 layout threads, because its layout is reproduced byte
# for byte only at that count.
CI_STEPS_cervera_me := signoff-function views-check views-check-unscaled views-bad-input \
  place final route-gate route-gate-bad signoff-early \
  floorplan-check floorplan-check-bad-pin floorplan-check-bad-grid equiv-final \
  bench-subpel-seeds bench-subpel-seeds-bad proof-sad-enable proof-sad-enable-bad \
  proof-lost-reset proof-lost-reset-bad
CI_THREADS_cervera_me := 8
CI_CORES_cervera_me := 9

CI_STEPS_cervera_me_l8 := signoff-function \
  place final route-gate route-gate-bad signoff-early \
  floorplan-check floorplan-check-bad-pin floorplan-check-bad-grid equiv-final \
  bench-subpel-seeds bench-subpel-seeds-bad proof-rate-reset proof-rate-reset-bad \
  proof-bad-wait proof-bad-wait-bad proof-tie-break proof-tie-break-bad
CI_THREADS_cervera_me_l8 := 6
CI_CORES_cervera_me_l8 := 6

CI_DESIGNS := cervera_me cervera_me_l8
CI_STEP_COUNT := $(words $(foreach design,$(CI_DESIGNS),$(CI_STEPS_$(design))))
.PHONY: ci ci-steps $(addprefix ci-,$(CI_DESIGNS))
ci:
	$(MAKE) views
	$(MAKE) -j$(words $(CI_DESIGNS)) --output-sync=target $(addprefix ci-,$(CI_DESIGNS))
	@echo "ci: $(CI_STEP_COUNT) passed, 0 failed"

$(addprefix ci-,$(CI_DESIGNS)): ci-%:
	$(MAKE) DESIGN=$* THREADS=$(CI_THREADS_$*) SIGNOFF_CORES=$(CI_CORES_$*) ci-steps

# One make a step, in order, so that a chain never runs two steps at once.
ci-steps:
	@for step in $(CI_STEPS_$(DESIGN)); do \
	  echo "ci-$(DESIGN): $$step"; $(MAKE) $$step || exit 1; \
	done
	@echo "ci-$(DESIGN): $(words $(CI_STEPS_$(DESIGN))) passed"

# Layout picture for the README
# The picture is drawn from the DEF as it stands, so that it never starts a
# layout run.
PICTURE_DEF ?= $(PNR_DIR)/final.def
PICTURE_PNG_cervera_me := doc/images/layout.png
PICTURE_PNG_cervera_me_l8 := doc/images/layout_l8.png
PICTURE_PNG ?= $(PICTURE_PNG_$(DESIGN))
.PHONY: picture
picture:
	@mkdir -p $(LOG_DIR)
	klayout -zz -rd def=$(PICTURE_DEF) -rd png=$(PICTURE_PNG) -rd platform=$(PLATFORM_DIR) \
	  -r scripts/layout_picture.py > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	@grep -h "^picture: " $(LOG_DIR)/picture.log

# Simulator runs outside the sign-off command: the reset runs from random
# starts of the design, and the four-state reset check
SIM_DIR := $(BUILD_DIR)/sim
DESIGN_JSON_cervera_me := design.json
DESIGN_JSON_cervera_me_l8 := designs/cervera_me_l8.json
export DESIGN_JSON := $(DESIGN_JSON_$(DESIGN))
.PHONY: bench-random-start bench-random-start-bad xcheck xcheck-bad
# The power-up run with the core reset alone runs from starts 1 to 8, which
# at either lane count include draws with both flops of the fill reset
# synchronizer at 1 and a load in progress (record *Power-up with the core
# reset alone (PU1 to PU10)*).
bench-random-start:
	tclsh tools/random_start.tcl $(SIM_DIR)/random_start 1 2 3 4 reset_power_up=1,2,3,4,5,6,7,8

# The same runs with the model self-test broken must fail.
bench-random-start-bad:
	! tclsh tools/random_start.tcl $(SIM_DIR)/random_start_bad 1 +selftest_break
	@echo "bench-random-start-bad: the broken runs failed"

# The subpel run must reach every class and lane rounding on every seed
# from 1 to 30, and a run with the model self-test broken must fail.
.PHONY: bench-subpel-seeds bench-subpel-seeds-bad
bench-subpel-seeds:
	tclsh tools/bench_seeds.tcl $(SIM_DIR)/subpel_seeds subpel 1 30

bench-subpel-seeds-bad:
	! tclsh tools/bench_seeds.tcl $(SIM_DIR)/subpel_seeds_bad subpel 1 1 +selftest_break
	@echo "bench-subpel-seeds-bad: the broken run failed"

# Proofs that survivors of the review draws change no port where the
# interface defines it (checks/survivor_proof.tcl says what each task must
# end in). The SAD register's enable (seed 4 mutant 93) changes no port
# outside the core reset; the lost resets of average_valid_q and
# read_valid1_q (seed 3 mutant 94, seed 2 mutant 103) change their register
# only inside it. Each has covers, and damaged inputs: the reset rule
# dropped (a counterexample), a sum that never restarts (no proof), and
# registers that hold in the reset (a counterexample).
PROOF_DIR := $(BUILD_DIR)/proof
SURVIVOR_PROOF = RTL_FILES="$(RTL_FILES)" tclsh checks/survivor_proof.tcl
.PHONY: proof-sad-enable proof-sad-enable-bad proof-lost-reset proof-lost-reset-bad
proof-sad-enable:
	$(SURVIVOR_PROOF) $(PROOF_DIR)/sad_enable sad_enable proof cover

proof-sad-enable-bad:
	$(SURVIVOR_PROOF) $(PROOF_DIR)/sad_enable_bad sad_enable bad_reset bad_restart
	@echo "proof-sad-enable-bad: both damaged inputs were refused"

proof-lost-reset:
	$(SURVIVOR_PROOF) $(PROOF_DIR)/lost_reset lost_reset proof cover

proof-lost-reset-bad:
	$(SURVIVOR_PROOF) $(PROOF_DIR)/lost_reset_bad lost_reset bad_reset bad_hold
	@echo "proof-lost-reset-bad: both damaged inputs were refused"

# Proofs for survivors of the eight-lane draws: entry 3 of the rate table
# without its reset (seed 2 mutant 108), list 1's bad bit inverted while its
# window waits for its load (seed 2 mutant 14), and one search key's
# tie-break one lower in odd rows (seed 3 mutant 10). Each damaged input is a
# nearby fault that the ports show, and must be refused.
.PHONY: proof-rate-reset proof-rate-reset-bad proof-bad-wait proof-bad-wait-bad
.PHONY: proof-tie-break proof-tie-break-bad
proof-rate-reset:
	$(SURVIVOR_PROOF) $(PROOF_DIR)/rate_reset rate_reset proof cover

proof-rate-reset-bad:
	$(SURVIVOR_PROOF) $(PROOF_DIR)/rate_reset_bad rate_reset bad_load
	@echo "proof-rate-reset-bad: the damaged input was refused"

proof-bad-wait:
	$(SURVIVOR_PROOF) $(PROOF_DIR)/bad_wait bad_wait proof cover

proof-bad-wait-bad:
	$(SURVIVOR_PROOF) $(PROOF_DIR)/bad_wait_bad bad_wait bad_owned
	@echo "proof-bad-wait-bad: the damaged input was refused"

proof-tie-break:
	$(SURVIVOR_PROOF) $(PROOF_DIR)/tie_break tie_break proof cover

proof-tie-break-bad:
	$(SURVIVOR_PROOF) $(PROOF_DIR)/tie_break_bad tie_break bad_drop
	@echo "proof-tie-break-bad: the damaged input was refused"

# Two power-ups: both resets, and the core reset alone with fill_rst_n high
xcheck:
	tclsh tools/xcheck.tcl $(SIM_DIR)/xcheck
	tclsh tools/xcheck.tcl $(SIM_DIR)/xcheck_core_reset +power_up=core

# The same check on the routed netlist, with the kit's cell models
# Each target copies its inputs into a folder of its own, so that both can
# run side by side in make -j.
XCHECK_NETLIST_DIR := $(SIM_DIR)/xcheck_netlist
XCHECK_NETLIST_BAD_DIR := $(SIM_DIR)/xcheck_netlist_bad
.PHONY: xcheck-netlist xcheck-netlist-bad
xcheck-netlist: $(SCAN_SHIFT_NETLIST) $(SCAN_CHAINS)
	tclsh scripts/scan_shift_inputs.tcl $(SCAN_SHIFT_NETLIST) $(SCAN_CHAINS) $(XCHECK_NETLIST_DIR)
	XCHECK_NETLIST=$(XCHECK_NETLIST_DIR)/final.v XCHECK_CELLS=$(XCHECK_NETLIST_DIR)/cells.f \
	  tclsh tools/xcheck.tcl $(XCHECK_NETLIST_DIR)/run
	XCHECK_NETLIST=$(XCHECK_NETLIST_DIR)/final.v XCHECK_CELLS=$(XCHECK_NETLIST_DIR)/cells.f \
	  tclsh tools/xcheck.tcl $(XCHECK_NETLIST_DIR)/run_core_reset +power_up=core

xcheck-netlist-bad: $(SCAN_SHIFT_NETLIST) $(SCAN_CHAINS)
	tclsh scripts/scan_shift_inputs.tcl $(SCAN_SHIFT_NETLIST) $(SCAN_CHAINS) $(XCHECK_NETLIST_BAD_DIR)
	! XCHECK_NETLIST=$(XCHECK_NETLIST_BAD_DIR)/final.v XCHECK_CELLS=$(XCHECK_NETLIST_BAD_DIR)/cells.f \
	  tclsh tools/xcheck.tcl $(XCHECK_NETLIST_BAD_DIR)/run +bad=short_core_reset
	! XCHECK_NETLIST=$(XCHECK_NETLIST_BAD_DIR)/final.v XCHECK_CELLS=$(XCHECK_NETLIST_BAD_DIR)/cells.f \
	  tclsh tools/xcheck.tcl $(XCHECK_NETLIST_BAD_DIR)/run_core_reset +power_up=core +bad=short_core_reset
	@echo "xcheck-netlist-bad: the short core reset was refused on the netlist, with and without the fill reset"

# A core reset pulse that no core edge sees must leave the outputs unknown,
# in both power-ups.
xcheck-bad:
	! tclsh tools/xcheck.tcl $(SIM_DIR)/xcheck_bad +bad=short_core_reset
	! tclsh tools/xcheck.tcl $(SIM_DIR)/xcheck_core_reset_bad +power_up=core +bad=short_core_reset
	@echo "xcheck-bad: the short core reset was refused, with and without the fill reset"

# Scan shift through every chain of the routed netlist, in four states
SCAN_SHIFT_DIR := $(SIM_DIR)/scan_shift
SCAN_SHIFT_SEED ?= 1
.PHONY: scan-shift scan-shift-bad
scan-shift: $(SCAN_SHIFT_NETLIST) $(SCAN_CHAINS)
	tclsh scripts/scan_shift_inputs.tcl $(SCAN_SHIFT_NETLIST) $(SCAN_CHAINS) $(SCAN_SHIFT_DIR)
	tclsh tools/scan_shift.tcl $(SCAN_SHIFT_DIR) +seed=$(SCAN_SHIFT_SEED)

# Chain 4 listed one flop short and two scan inputs of chain 9 swapped in
# the netlist: the check must fail on exactly these two chains.
SCAN_SHIFT_BAD_DIR := $(SIM_DIR)/scan_shift_bad
scan-shift-bad: $(SCAN_SHIFT_NETLIST) $(SCAN_CHAINS)
	tclsh scripts/scan_shift_damage.tcl $(SCAN_SHIFT_NETLIST) $(SCAN_CHAINS) $(SCAN_SHIFT_BAD_DIR)/damaged 4 9
	tclsh scripts/scan_shift_inputs.tcl $(SCAN_SHIFT_BAD_DIR)/damaged/final.v \
	  $(SCAN_SHIFT_BAD_DIR)/damaged/scan_chains.txt $(SCAN_SHIFT_BAD_DIR)
	tclsh tools/scan_shift.tcl $(SCAN_SHIFT_BAD_DIR) +seed=$(SCAN_SHIFT_SEED) > $(SCAN_SHIFT_BAD_DIR)/result.txt; \
	  status=$$?; cat $(SCAN_SHIFT_BAD_DIR)/result.txt; test $$status -ne 0
	test "$$(grep -c '^chain .* FAIL$$' $(SCAN_SHIFT_BAD_DIR)/result.txt)" = 2
	grep -q '^chain  4 .* FAIL$$' $(SCAN_SHIFT_BAD_DIR)/result.txt
	grep -q '^chain  9 .* FAIL$$' $(SCAN_SHIFT_BAD_DIR)/result.txt
	@echo "scan-shift-bad: the short chain list and the swapped scan inputs were refused"
