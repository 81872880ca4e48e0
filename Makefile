# Cervera-ME build

THREADS := 8
export THREADS

include tools/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR

.PHONY: all views FORCE
all: views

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

# The view script must stop on a truncated file, a damaged line and a missing file.
BAD_DIR := build/views/bad_input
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
