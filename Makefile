# ============================================================================
# Makefile : Coppermine-EPN build, synthesis and partition layout
# ============================================================================
# A step is redone only when the content of one of its inputs changes: each
# input has a hash stamp under build/hash that is rewritten only then.

include tools/tools.mk

SHELL := /bin/bash
MAKEFLAGS += --no-builtin-rules
.SUFFIXES:
.DELETE_ON_ERROR:
.PHONY: FORCE

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

HASH_DIR := build/hash
SYN_DIR  := build/syn
export PART_DIR := build/part

stamp = $(patsubst %,$(HASH_DIR)/%.sha,$(1))

$(HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@

# A file list as a stamp, so that adding or dropping a file redoes the step.
$(HASH_DIR)/%.list: FORCE
	@mkdir -p $(@D)
	@echo '$(LIST)' | cmp -s - $@ 2>/dev/null || echo '$(LIST)' > $@

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
PART_RTL   := $(sort $(wildcard rtl/part/*.v))
TOP_RTL    := $(sort $(wildcard rtl/top/*.v))

# Parameter overrides of the partition, as NAME=VALUE words, for trials only.
PART_PARAMETERS ?=

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
KIT_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,R L SL,\
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
SRAM_LIBS := $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth synth-part synth-top

synth: synth-part synth-top
synth-part: $(SYN_DIR)/epn_part/synth.v
synth-top:  $(SYN_DIR)/epn_top/synth.v

$(HASH_DIR)/part_rtl.list: LIST = $(COMMON_RTL) $(PART_RTL) $(PART_PARAMETERS)
$(SYN_DIR)/epn_part/synth.v: $(HASH_DIR)/part_rtl.list \
        $(call stamp,$(COMMON_RTL) $(PART_RTL) tools/synth.tcl constraints/epn_part.sdc)
	@mkdir -p $(SYN_DIR)
	RTL_FILES="$(COMMON_RTL) $(PART_RTL)" RTL_PARAMETERS="$(PART_PARAMETERS)" $(SYNTH) part > $(SYN_DIR)/epn_part.log 2>&1 \
	    || { tail -20 $(SYN_DIR)/epn_part.log; exit 1; }
	@cat $(SYN_DIR)/epn_part/summary.txt

$(HASH_DIR)/top_rtl.list: LIST = $(COMMON_RTL) $(TOP_RTL) rtl/part/epn_part.v
$(SYN_DIR)/epn_top/synth.v: $(HASH_DIR)/top_rtl.list \
        $(call stamp,$(COMMON_RTL) $(TOP_RTL) rtl/part/epn_part.v tools/synth.tcl constraints/epn_top.sdc)
	@mkdir -p $(SYN_DIR)
	RTL_FILES="$(COMMON_RTL) $(TOP_RTL) rtl/part/epn_part.v" $(SYNTH) top > $(SYN_DIR)/epn_top.log 2>&1 \
	    || { tail -20 $(SYN_DIR)/epn_top.log; exit 1; }
	@cat $(SYN_DIR)/epn_top/summary.txt

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------
.PHONY: part-floorplan part-place

part-floorplan: $(PART_DIR)/1_floorplan.odb
part-place:     $(PART_DIR)/2_place.odb

$(PART_DIR)/1_floorplan.odb: $(call stamp,$(SYN_DIR)/epn_part/synth.v constraints/epn_part.sdc \
        flow/part/setup.tcl flow/part/floorplan.tcl flow/part/scan_swap.tcl flow/part/pdn.tcl $(LAYOUT_HOOK))
	@mkdir -p $(PART_DIR)
	PART_NETLIST=$(SYN_DIR)/epn_part/synth.v $(LAYOUT) flow/part/floorplan.tcl \
	    > $(PART_DIR)/1_floorplan.log 2>&1 || { tail -20 $(PART_DIR)/1_floorplan.log; exit 1; }

$(PART_DIR)/2_place.odb: $(call stamp,$(PART_DIR)/1_floorplan.odb constraints/epn_part.sdc \
        flow/part/setup.tcl flow/part/place.tcl flow/part/scan_stitch.tcl $(LAYOUT_HOOK))
	$(LAYOUT) flow/part/place.tcl > $(PART_DIR)/2_place.log 2>&1 \
	    || { tail -20 $(PART_DIR)/2_place.log; exit 1; }

# ----------------------------------------------------------------------------
# Partition checks
# ----------------------------------------------------------------------------
.PHONY: part-check part-check-bad part-equivalence part-early part-image ci-part

# Floorplan and scan targets on the placed DEF.
part-check: $(PART_DIR)/2_place.odb
	DEF=$(PART_DIR)/2_place.def openroad -exit scripts/check_floorplan.tcl \
	    > $(PART_DIR)/check_floorplan.log 2>&1; status=$$?; \
	    grep check_floorplan: $(PART_DIR)/check_floorplan.log; exit $$status

# The check must fail on a missing DEF and on a DEF with a turned SRAM.
BAD_CASE := tests/fixtures/floorplan_bad
part-check-bad: $(PART_DIR)/2_place.odb
	@mkdir -p $(PART_DIR)/check_bad
	! DEF=$(PART_DIR)/check_bad/missing.def openroad -exit scripts/check_floorplan.tcl \
	    > $(PART_DIR)/check_bad/missing.log 2>&1
	grep -q "FAIL no placed DEF" $(PART_DIR)/check_bad/missing.log
	sed -f $(BAD_CASE)/turned_sram.sed $(PART_DIR)/2_place.def > $(PART_DIR)/check_bad/turned.def
	! DEF=$(PART_DIR)/check_bad/turned.def openroad -exit scripts/check_floorplan.tcl \
	    > $(PART_DIR)/check_bad/turned.log 2>&1
	grep -F -q -f $(BAD_CASE)/expected.txt $(PART_DIR)/check_bad/turned.log
	@echo "part-check-bad: the check failed on both bad inputs, as it must"

# Placed netlist against the RTL, with scan held off.
part-equivalence: $(PART_DIR)/equivalence/verdict.txt

$(PART_DIR)/equivalence/verdict.txt: $(HASH_DIR)/part_rtl.list \
        $(call stamp,$(COMMON_RTL) $(PART_RTL) $(PART_DIR)/2_place.odb $(SYN_DIR)/epn_part/synth.v)
	$(call prove_partition,$(PART_DIR)/equivalence,$(COMMON_RTL) $(PART_RTL),$(PART_DIR)/2_place.v,$(SYN_DIR)/epn_part/stages)

# Constraints and taps of the placed partition, by the sign-off command.
PART_SIGNOFF ?= signoff/epn_part.toml
part-early: $(PART_DIR)/2_place.odb
	signoff run $(PART_SIGNOFF) --early $(PART_DIR)/2_place.def > $(PART_DIR)/early.log 2>&1; \
	    status=$$?; tail -5 $(PART_DIR)/early.log; \
	    grep -q "SIGNOFF PARTIAL" $(PART_DIR)/early.log && exit $$status; exit 1

# Layout picture for the documents. The viewer drops cells under a pixel,
# so the picture is drawn large and then reduced.
part-image: doc/images/epn_part_placed.png

doc/images/epn_part_placed.png: $(call stamp,$(PART_DIR)/2_place.odb scripts/layout_image.tcl)
	DEF=$(PART_DIR)/2_place.def IMAGE=$(PART_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit scripts/layout_image.tcl > $(PART_DIR)/image.log 2>&1
	convert $(PART_DIR)/placed_full.png -resize 600x -colors 8 $@

# What continuous integration runs for the partition.
ci-part: part-place part-check part-check-bad part-equivalence part-early

# ============================================================================
# Top layout
# ============================================================================
# The four partition copies are macros, timed by views written from the
# partition's saved database, one session a corner.
export TOP_DIR   := build/top
export VIEWS_DIR := build/top_views
TOP_NETLIST      := $(SYN_DIR)/epn_top/synth.v

PART_VIEW_STAGE ?= 2_place
PART_VIEW_DB    := $(PART_DIR)/$(PART_VIEW_STAGE).odb
PART_TREE_BUILT := $(if $(filter 1_% 2_%,$(PART_VIEW_STAGE)),0,1)
VIEW_CORNERS    := SS TT FF
PART_VIEWS      := $(VIEWS_DIR)/epn_part.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/epn_part_$(corner).lib)
VIEW_INPUTS     := $(PART_VIEW_DB) constraints/epn_part.sdc flow/top/setup.tcl flow/top/part_views.tcl

.PHONY: top-views top-floorplan top-place top-image top-early ci-top

top-views:     $(PART_VIEWS)
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-place:     $(TOP_DIR)/2_place.odb
top-image:     doc/images/epn_top_placed.png

define part_view
	@mkdir -p $(VIEWS_DIR)
	CORNER=$(1) PART_DB=$(PART_VIEW_DB) PART_TREE_BUILT=$(PART_TREE_BUILT) $(LAYOUT) flow/top/part_views.tcl \
	    > $(VIEWS_DIR)/views_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }
endef

# The slow corner's session also writes the abstract.
$(VIEWS_DIR)/epn_part_SS.lib $(VIEWS_DIR)/epn_part.lef &: $(call stamp,$(VIEW_INPUTS))
	$(call part_view,SS)

$(VIEWS_DIR)/epn_part_%.lib: $(call stamp,$(VIEW_INPUTS))
	$(call part_view,$*)

$(TOP_DIR)/1_floorplan.odb: $(call stamp,$(TOP_NETLIST) $(PART_VIEWS) constraints/epn_top.sdc \
        flow/top/setup.tcl flow/top/floorplan.tcl flow/top/scan_swap.tcl flow/top/pdn.tcl $(LAYOUT_HOOK))
	@mkdir -p $(TOP_DIR)
	TOP_NETLIST=$(TOP_NETLIST) $(LAYOUT) flow/top/floorplan.tcl > $(TOP_DIR)/1_floorplan.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/1_floorplan.log; exit 1; }

$(TOP_DIR)/2_place.odb: $(call stamp,$(TOP_DIR)/1_floorplan.odb $(PART_VIEWS) constraints/epn_top.sdc \
        flow/top/setup.tcl flow/top/place.tcl flow/top/scan_stitch.tcl $(LAYOUT_HOOK))
	$(LAYOUT) flow/top/place.tcl > $(TOP_DIR)/2_place.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/2_place.log; exit 1; }
	@grep "^place:" $(TOP_DIR)/2_place.log

# Layout picture for the documents.
doc/images/epn_top_placed.png: $(call stamp,$(TOP_DIR)/2_place.odb $(VIEWS_DIR)/epn_part.lef flow/top/image.tcl)
	DEF=$(TOP_DIR)/2_place.def IMAGE=$(TOP_DIR)/2_place.png QT_QPA_PLATFORM=offscreen openroad -gui -exit \
	    flow/top/image.tcl > $(TOP_DIR)/image.log 2>&1
	convert $(TOP_DIR)/2_place.png -resize 800x -colors 8 $@

# Constraints and taps of the placed top, by the sign-off command.
top-early: $(TOP_DIR)/2_place.odb
	signoff run signoff/epn_top.toml --early $(TOP_DIR)/2_place.def > $(TOP_DIR)/early.log 2>&1; \
	    status=$$?; tail -5 $(TOP_DIR)/early.log; \
	    grep -q "SIGNOFF PARTIAL" $(TOP_DIR)/early.log && exit $$status; exit 1

# What continuous integration runs for the top.
ci-top: top-place top-early

# ============================================================================
# Model, testbench and function checks
# ============================================================================
include tb/bench.mk
include tools/sim.mk

SIGNOFF_JOBS := 4

.PHONY: model-test cases-check function-part function-top ci

model-test:
	python3 model/test_model.py

# The committed cases must equal a fresh generation.
cases-check:
	rm -rf build/cases && python3 model/gen_cases.py --quiet --out build/cases
	diff -r --exclude=README.rst build/cases tests/cases

# Lock, design description and every bench run at each level. Mutants are
# drawn at the top, over the RTL of both levels.
function-part:
	signoff run signoff/epn_part.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out build/signoff/function_part

function-top:
	signoff run signoff/epn_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	    --out build/signoff/function_top

# ============================================================================
# Continuous integration
# ============================================================================
ci: model-test cases-check function-top function-part ci-part top-views ci-top
