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

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------
# The 943 ps grade builds under build/. GRADE=fast builds the 833 ps grade
# under build/fast, from its own sources (Coppermine-EPN Specification,
# section 14) and with constraints/fast.sdc read before each level's SDC.
GRADE ?=
ifeq ($(GRADE),)
BUILD          := build
GRADE_SUFFIX   :=
GRADE_DESIGNS  :=
export GRADE_SDC :=
export SPARE_LAYOUT := block
else ifeq ($(GRADE),fast)
BUILD          := build/fast
GRADE_SUFFIX   := _fast
GRADE_DESIGNS   = $(BUILD)/design_part.json $(BUILD)/design_top.json
GRADE_PERIOD   := 0.833
export GRADE_SDC := constraints/fast.sdc
export SPARE_LAYOUT := spread
else
$(error GRADE must be empty or fast, not '$(GRADE)')
endif

HASH_DIR := $(BUILD)/hash
SYN_DIR  := $(BUILD)/syn
export PART_DIR := $(BUILD)/part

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

# The fast grade takes each unit from rtl/fast where it has one there, and
# the others unchanged.
FAST_RTL  := $(sort $(wildcard rtl/fast/*.v))
fast_take = $(foreach file,$(1),$(or $(filter %/$(notdir $(file)),$(FAST_RTL)),$(file)))
ifeq ($(GRADE),fast)
FAST_ONLY  := $(filter-out $(foreach file,$(COMMON_RTL) $(PART_RTL) $(TOP_RTL),%/$(notdir $(file))),$(FAST_RTL))
COMMON_RTL := $(call fast_take,$(COMMON_RTL)) $(FAST_ONLY)
PART_RTL   := $(call fast_take,$(PART_RTL))
TOP_RTL    := $(call fast_take,$(TOP_RTL))
endif
PART_MODULE := $(call fast_take,rtl/part/epn_part.v)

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
        $(call stamp,$(COMMON_RTL) $(PART_RTL) tools/synth.tcl constraints/epn_part.sdc $(GRADE_SDC))
	@mkdir -p $(SYN_DIR)
	SYNTH_DIR=$(SYN_DIR) RTL_FILES="$(COMMON_RTL) $(PART_RTL)" RTL_PARAMETERS="$(PART_PARAMETERS)" $(SYNTH) part > $(SYN_DIR)/epn_part.log 2>&1 \
	    || { tail -20 $(SYN_DIR)/epn_part.log; exit 1; }
	@cat $(SYN_DIR)/epn_part/summary.txt

$(HASH_DIR)/top_rtl.list: LIST = $(COMMON_RTL) $(TOP_RTL) $(PART_MODULE)
$(SYN_DIR)/epn_top/synth.v: $(HASH_DIR)/top_rtl.list \
        $(call stamp,$(COMMON_RTL) $(TOP_RTL) $(PART_MODULE) tools/synth.tcl constraints/epn_top.sdc $(GRADE_SDC))
	@mkdir -p $(SYN_DIR)
	SYNTH_DIR=$(SYN_DIR) RTL_FILES="$(COMMON_RTL) $(TOP_RTL) $(PART_MODULE)" $(SYNTH) top > $(SYN_DIR)/epn_top.log 2>&1 \
	    || { tail -20 $(SYN_DIR)/epn_top.log; exit 1; }
	@cat $(SYN_DIR)/epn_top/summary.txt

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------
.PHONY: part-floorplan part-place

part-floorplan: $(PART_DIR)/1_floorplan.odb
part-place:     $(PART_DIR)/2_place.odb

$(PART_DIR)/1_floorplan.odb: $(call stamp,$(SYN_DIR)/epn_part/synth.v constraints/epn_part.sdc $(GRADE_SDC) \
        flow/part/setup.tcl flow/part/floorplan.tcl flow/part/scan_swap.tcl flow/part/pdn.tcl $(LAYOUT_HOOK))
	@mkdir -p $(PART_DIR)
	PART_NETLIST=$(SYN_DIR)/epn_part/synth.v $(LAYOUT) flow/part/floorplan.tcl \
	    > $(PART_DIR)/1_floorplan.log 2>&1 || { tail -20 $(PART_DIR)/1_floorplan.log; exit 1; }

$(PART_DIR)/2_place.odb: $(call stamp,$(PART_DIR)/1_floorplan.odb constraints/epn_part.sdc $(GRADE_SDC) \
        flow/part/setup.tcl flow/part/place.tcl flow/part/scan_stitch.tcl $(LAYOUT_HOOK))
	$(LAYOUT) flow/part/place.tcl > $(PART_DIR)/2_place.log 2>&1 \
	    || { tail -20 $(PART_DIR)/2_place.log; exit 1; }

# ----------------------------------------------------------------------------
# Partition clock tree, routing and GDS
# ----------------------------------------------------------------------------
.PHONY: part-cts part-route part-gds

part-cts:   $(PART_DIR)/3_cts.odb
part-route: $(PART_DIR)/final.odb
part-gds:   $(PART_DIR)/final.gds

$(PART_DIR)/3_cts.odb: $(call stamp,$(PART_DIR)/2_place.odb constraints/epn_part.sdc $(GRADE_SDC) \
        flow/part/setup.tcl flow/part/corners.tcl flow/part/cts.tcl $(ROUTE_HOOK))
	LAYOUT_HOOK=$(ROUTE_HOOK) $(LAYOUT) flow/part/cts.tcl > $(PART_DIR)/3_cts.log 2>&1 \
	    || { tail -20 $(PART_DIR)/3_cts.log; exit 1; }
	@grep "^cts:" $(PART_DIR)/3_cts.log

# The route stage writes 4_route and the filled final database and DEF.
$(PART_DIR)/final.odb: $(call stamp,$(PART_DIR)/3_cts.odb constraints/epn_part.sdc $(GRADE_SDC) \
        flow/part/setup.tcl flow/part/corners.tcl flow/part/route.tcl $(ROUTE_HOOK))
	LAYOUT_HOOK=$(ROUTE_HOOK) $(LAYOUT) flow/part/route.tcl > $(PART_DIR)/4_route.log 2>&1 \
	    || { tail -20 $(PART_DIR)/4_route.log; exit 1; }
	@grep "^route:" $(PART_DIR)/4_route.log

# The kit ships no layout for the SRAMs, so they stay empty cells, which
# sign-off treats as black boxes.
$(PART_DIR)/final.gds: $(call stamp,$(PART_DIR)/final.odb scripts/def_to_gds.py)
	klayout -zz -r scripts/def_to_gds.py -rd def=$(PART_DIR)/final.def -rd out=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(PART_DIR)/5_gds.log 2>&1 \
	    || { tail -20 $(PART_DIR)/5_gds.log; exit 1; }
	@grep "^gds:" $(PART_DIR)/5_gds.log

# ----------------------------------------------------------------------------
# Partition checks
# ----------------------------------------------------------------------------
.PHONY: part-check part-check-bad part-equivalence part-early part-image ci-part

# Floorplan and scan targets on the placed DEF.
part-check: $(PART_DIR)/2_place.odb
	DEF=$(PART_DIR)/2_place.def PLACED=1 openroad -exit scripts/check_floorplan.tcl \
	    > $(PART_DIR)/check_floorplan.log 2>&1; status=$$?; \
	    grep check_floorplan: $(PART_DIR)/check_floorplan.log; exit $$status

# The check must fail on a missing DEF, on a DEF with a turned SRAM and on
# an outline padded to about 40% utilization.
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
	awk -f $(BAD_CASE)/padded_outline.awk $(PART_DIR)/2_place.def > $(PART_DIR)/check_bad/padded.def
	! DEF=$(PART_DIR)/check_bad/padded.def PLACED=1 openroad -exit scripts/check_floorplan.tcl \
	    > $(PART_DIR)/check_bad/padded.log 2>&1
	grep -E "FAIL utilization (3[0-9]|4[0-4])\.[0-9] % is under 47\.0 %" $(PART_DIR)/check_bad/padded.log
	@echo "part-check-bad: the check failed on every bad input, as it must"

# Placed netlist against the RTL, with scan held off.
part-equivalence: $(PART_DIR)/equivalence/verdict.txt

$(PART_DIR)/equivalence/verdict.txt: $(HASH_DIR)/part_rtl.list \
        $(call stamp,$(COMMON_RTL) $(PART_RTL) $(PART_DIR)/2_place.odb $(SYN_DIR)/epn_part/synth.v)
	$(call prove_partition,$(PART_DIR)/equivalence,$(COMMON_RTL) $(PART_RTL),$(PART_DIR)/2_place.v,$(SYN_DIR)/epn_part/stages)

# Constraints and taps of the placed partition, by the sign-off command.
PART_SIGNOFF ?= signoff/epn_part$(GRADE_SUFFIX).toml
part-early: $(PART_DIR)/2_place.odb $(GRADE_DESIGNS)
	signoff run $(PART_SIGNOFF) --early $(PART_DIR)/2_place.def > $(PART_DIR)/early.log 2>&1; \
	    status=$$?; tail -5 $(PART_DIR)/early.log; \
	    grep -q "SIGNOFF PARTIAL" $(PART_DIR)/early.log && exit $$status; exit 1

# Layout picture for the documents. The viewer drops cells under a pixel,
# so the picture is drawn large and then reduced.
part-image: doc/images/epn_part$(GRADE_SUFFIX)_placed.png doc/images/epn_part$(GRADE_SUFFIX)_routed.png

doc/images/epn_part$(GRADE_SUFFIX)_placed.png: $(call stamp,$(PART_DIR)/2_place.odb scripts/layout_image.tcl)
	DEF=$(PART_DIR)/2_place.def IMAGE=$(PART_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit scripts/layout_image.tcl > $(PART_DIR)/image.log 2>&1
	convert $(PART_DIR)/placed_full.png -resize 600x -colors 8 $@

doc/images/epn_part$(GRADE_SUFFIX)_routed.png: $(call stamp,$(PART_DIR)/final.odb scripts/layout_image.tcl)
	DEF=$(PART_DIR)/final.def IMAGE=$(PART_DIR)/routed_full.png ROUTED=1 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit scripts/layout_image.tcl > $(PART_DIR)/image_routed.log 2>&1
	convert $(PART_DIR)/routed_full.png -resize 600x -colors 16 $@

# What continuous integration runs for the partition.
ci-part: part-place part-check part-check-bad part-equivalence part-early

# ============================================================================
# Top layout
# ============================================================================
# The four partition copies are macros, timed by views written from the
# partition's saved database, one session a corner.
export TOP_DIR   := $(BUILD)/top
export VIEWS_DIR := $(BUILD)/top_views
TOP_NETLIST      := $(SYN_DIR)/epn_top/synth.v

PART_VIEW_STAGE ?= 2_place
PART_VIEW_DB    := $(PART_DIR)/$(PART_VIEW_STAGE).odb
PART_TREE_BUILT := $(if $(filter 1_% 2_%,$(PART_VIEW_STAGE)),0,1)
VIEW_CORNERS    := SS TT FF
PART_VIEWS      := $(VIEWS_DIR)/epn_part.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/epn_part_$(corner).lib)
VIEW_INPUTS     := $(PART_VIEW_DB) constraints/epn_part.sdc $(GRADE_SDC) flow/top/setup.tcl flow/top/part_views.tcl

.PHONY: top-views top-floorplan top-place top-image top-early top-check top-check-bad ci-top

top-views:     $(PART_VIEWS)
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-place:     $(TOP_DIR)/2_place.odb
top-image:     doc/images/epn_top$(GRADE_SUFFIX)_placed.png doc/images/epn_top$(GRADE_SUFFIX)_routed.png

define part_view
	@mkdir -p $(VIEWS_DIR)
	CORNER=$(1) PART_DB=$(PART_VIEW_DB) PART_TREE_BUILT=$(PART_TREE_BUILT) $(LAYOUT) flow/top/part_views.tcl \
	    > $(VIEWS_DIR)/views_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }
endef

# The slow corner's session also writes the abstract.
$(VIEWS_DIR)/epn_part_SS.lib $(VIEWS_DIR)/epn_part.lef &: $(call stamp,$(VIEW_INPUTS))
	$(call part_view,SS)

# Static pattern rules, so that make never needs an implicit chain from a
# stamp to a view and back to a stamp, which it refuses to search.
OTHER_PART_VIEWS := $(foreach corner,$(filter-out SS,$(VIEW_CORNERS)),$(VIEWS_DIR)/epn_part_$(corner).lib)
$(OTHER_PART_VIEWS): $(VIEWS_DIR)/epn_part_%.lib: $(call stamp,$(VIEW_INPUTS))
	$(call part_view,$*)

$(TOP_DIR)/1_floorplan.odb: $(call stamp,$(TOP_NETLIST) $(PART_VIEWS) constraints/epn_top.sdc $(GRADE_SDC) \
        flow/top/setup.tcl flow/top/floorplan.tcl flow/top/scan_swap.tcl flow/top/pdn.tcl $(LAYOUT_HOOK))
	@mkdir -p $(TOP_DIR)
	TOP_NETLIST=$(TOP_NETLIST) $(LAYOUT) flow/top/floorplan.tcl > $(TOP_DIR)/1_floorplan.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/1_floorplan.log; exit 1; }

$(TOP_DIR)/2_place.odb: $(call stamp,$(TOP_DIR)/1_floorplan.odb $(PART_VIEWS) constraints/epn_top.sdc $(GRADE_SDC) \
        flow/top/setup.tcl flow/top/place.tcl flow/top/scan_stitch.tcl $(LAYOUT_HOOK))
	$(LAYOUT) flow/top/place.tcl > $(TOP_DIR)/2_place.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/2_place.log; exit 1; }
	@grep "^place:" $(TOP_DIR)/2_place.log

# Layout picture for the documents.
doc/images/epn_top$(GRADE_SUFFIX)_placed.png: $(call stamp,$(TOP_DIR)/2_place.odb $(VIEWS_DIR)/epn_part.lef flow/top/image.tcl)
	DEF=$(TOP_DIR)/2_place.def IMAGE=$(TOP_DIR)/2_place.png QT_QPA_PLATFORM=offscreen openroad -gui -exit \
	    flow/top/image.tcl > $(TOP_DIR)/image.log 2>&1
	convert $(TOP_DIR)/2_place.png -resize 800x -colors 8 $@

doc/images/epn_top$(GRADE_SUFFIX)_routed.png: $(call stamp,$(TOP_DIR)/final.odb $(VIEWS_DIR)/epn_part.lef flow/top/image.tcl)
	DEF=$(TOP_DIR)/final.def IMAGE=$(TOP_DIR)/routed.png ROUTED=1 QT_QPA_PLATFORM=offscreen openroad -gui -exit \
	    flow/top/image.tcl > $(TOP_DIR)/image_routed.log 2>&1
	convert $(TOP_DIR)/routed.png -resize 800x -colors 16 $@

# Constraints and taps of the placed top, by the sign-off command.
top-early: $(TOP_DIR)/2_place.odb $(GRADE_DESIGNS)
	signoff run signoff/epn_top$(GRADE_SUFFIX).toml --early $(TOP_DIR)/2_place.def > $(TOP_DIR)/early.log 2>&1; \
	    status=$$?; tail -5 $(TOP_DIR)/early.log; \
	    grep -q "SIGNOFF PARTIAL" $(TOP_DIR)/early.log && exit $$status; exit 1

# Outline ratio, the channels between west and east copies, and the grid
# and pin tracks of every partition copy.
top_check = DEF=$(1) PART_LEF=$(VIEWS_DIR)/epn_part.lef openroad -exit scripts/check_top_floorplan.tcl > $(2) 2>&1

top-check: $(TOP_DIR)/2_place.odb
	$(call top_check,$(TOP_DIR)/2_place.def,$(TOP_DIR)/check_floorplan.log); status=$$?; \
	    grep check_top_floorplan: $(TOP_DIR)/check_floorplan.log; exit $$status

# The check must fail on a missing DEF, on the 453.912 um wide outline of
# the earlier top, on channels widened by 2.592 um, on a copy moved one site
# east, off the M5 tracks, and on one moved one track east, off the grid.
TOP_BAD_CASE := tests/fixtures/top_floorplan_bad
TOP_BAD_DIR  := $(TOP_DIR)/check_bad
move_copies   = awk -v copies=$(1) -v shift=$(2) -f $(TOP_BAD_CASE)/move_copies.awk $(TOP_DIR)/2_place.def > $(3)

top-check-bad: $(TOP_DIR)/2_place.odb
	@rm -rf $(TOP_BAD_DIR) && mkdir -p $(TOP_BAD_DIR)
	! $(call top_check,$(TOP_BAD_DIR)/missing.def,$(TOP_BAD_DIR)/missing.log)
	grep -q "FAIL no top DEF" $(TOP_BAD_DIR)/missing.log
	sed -f $(TOP_BAD_CASE)/old_outline.sed $(TOP_DIR)/2_place.def > $(TOP_BAD_DIR)/old_outline.def
	! $(call top_check,$(TOP_BAD_DIR)/old_outline.def,$(TOP_BAD_DIR)/old_outline.log)
	grep -q "FAIL die 453.912 x [0-9.]* um is [0-9.]* um off a 1.5 ratio" $(TOP_BAD_DIR)/old_outline.log
	$(call move_copies,u_part1$(comma)u_part3,2592,$(TOP_BAD_DIR)/wide_channel.def)
	! $(call top_check,$(TOP_BAD_DIR)/wide_channel.def,$(TOP_BAD_DIR)/wide_channel.log)
	grep -q "FAIL channel u_part0 to u_part1 is [0-9.]* um, over 12.000 um" $(TOP_BAD_DIR)/wide_channel.log
	$(call move_copies,u_part1,54,$(TOP_BAD_DIR)/off_track.def)
	! $(call top_check,$(TOP_BAD_DIR)/off_track.def,$(TOP_BAD_DIR)/off_track.log)
	grep -q "FAIL u_part1/clk is off the M5 tracks" $(TOP_BAD_DIR)/off_track.log
	$(call move_copies,u_part3,48,$(TOP_BAD_DIR)/off_grid.def)
	! $(call top_check,$(TOP_BAD_DIR)/off_grid.def,$(TOP_BAD_DIR)/off_grid.log)
	grep -q "FAIL u_part3 at .* is off the 0.054 x 0.270 um placement grid" $(TOP_BAD_DIR)/off_grid.log
	@grep -h "FAIL" $(TOP_BAD_DIR)/*.log
	@echo "top-check-bad: the check failed on every bad input, as it must"

# Top nets on M6 and M7 over each partition copy, grouped by the start and
# end of their worst setup path at SS. The report reads the routed top as it
# stands and builds nothing. The parasitics are the routing stage's own
# extraction, unless OVERFLY_SPEF names another (sign-off's SS.spef).
OVERFLY_DIR      ?= $(TOP_DIR)/overfly
OVERFLY_DEF      ?= $(TOP_DIR)/final.def
OVERFLY_DB       ?= $(TOP_DIR)/final.odb
OVERFLY_SPEF     ?= $(TOP_DIR)/final.spef
OVERFLY_PART_LIB ?= $(BUILD)/part_views/epn_part_SS.lib
OVERFLY_REPORT   ?= $(TOP_DIR)/overfly.rpt
OVERFLY_KIT      := $(FLOW_HOME)/platforms/asap7

overfly_wires = python3 scripts/partition_overfly.py wires --def $(1) --part-lef $(VIEWS_DIR)/epn_part.lef \
    --tech-lef $(OVERFLY_KIT)/lef/asap7_tech_1x_201209.lef --tracks $(OVERFLY_KIT)/openRoad/make_tracks.tcl \
    --wires $(2)/wires.json --net-list $(2)/nets.txt --cell-list $(2)/cells.txt
overfly_report = python3 scripts/partition_overfly.py report --wires $(1)/wires.json --paths $(2) --report $(3)

.PHONY: top-overfly top-overfly-bad

# A layout that misses setup is reported all the same, so the timing run
# passes on the script's closing line rather than on the timer's verdict.
top-overfly:
	@rm -rf $(OVERFLY_DIR) && mkdir -p $(OVERFLY_DIR)
	$(call overfly_wires,$(OVERFLY_DEF),$(OVERFLY_DIR))
	-OVERFLY_DB=$(OVERFLY_DB) OVERFLY_SPEF=$(OVERFLY_SPEF) OVERFLY_PART_LIB=$(OVERFLY_PART_LIB) \
	    OVERFLY_NETS=$(OVERFLY_DIR)/nets.txt OVERFLY_CELLS=$(OVERFLY_DIR)/cells.txt \
	    OVERFLY_PATHS=$(OVERFLY_DIR)/paths.tsv $(TIMING) scripts/partition_overfly.tcl > $(OVERFLY_DIR)/timing.log 2>&1
	@grep "^partition_overfly: " $(OVERFLY_DIR)/timing.log
	@grep -q "^partition_overfly: worst paths of .* written" $(OVERFLY_DIR)/timing.log
	$(call overfly_report,$(OVERFLY_DIR),$(OVERFLY_DIR)/paths.tsv,$(OVERFLY_REPORT))
	@sed -n '/^1\. Tracks/,/^3\. Groups/p' $(OVERFLY_REPORT) | sed '$$d'

# The report must fail on a missing DEF, on a route statement that it cannot
# read and on a net over a copy that has no path line. It needs the
# top-overfly run of the same layout.
OVERFLY_BAD_DIR := $(OVERFLY_DIR)/bad

top-overfly-bad:
	@rm -rf $(OVERFLY_BAD_DIR) && mkdir -p $(OVERFLY_BAD_DIR)
	! $(call overfly_wires,$(OVERFLY_BAD_DIR)/missing.def,$(OVERFLY_BAD_DIR)) > $(OVERFLY_BAD_DIR)/missing.log
	grep -q "FAIL no top DEF" $(OVERFLY_BAD_DIR)/missing.log
	sed '0,/^ *NEW M7 (/s//      NEW M7 SPLIT (/' $(OVERFLY_DEF) > $(OVERFLY_BAD_DIR)/cut_route.def
	! $(call overfly_wires,$(OVERFLY_BAD_DIR)/cut_route.def,$(OVERFLY_BAD_DIR)) > $(OVERFLY_BAD_DIR)/cut_route.log
	grep -q "FAIL unparsed route of net .*: NEW M7 SPLIT (" $(OVERFLY_BAD_DIR)/cut_route.log
	@rm -f $(OVERFLY_BAD_DIR)/cut_route.def
	sed '2d' $(OVERFLY_DIR)/paths.tsv > $(OVERFLY_BAD_DIR)/short_paths.tsv
	! $(call overfly_report,$(OVERFLY_DIR),$(OVERFLY_BAD_DIR)/short_paths.tsv,$(OVERFLY_BAD_DIR)/short.rpt) \
	    > $(OVERFLY_BAD_DIR)/short_paths.log
	grep -q "FAIL 1 nets over the copies have no path line" $(OVERFLY_BAD_DIR)/short_paths.log
	@grep -h "FAIL" $(OVERFLY_BAD_DIR)/*.log
	@echo "top-overfly-bad: the report failed on every bad input, as it must"

# What continuous integration runs for the top.
ci-top: top-place top-check top-check-bad top-early

# ----------------------------------------------------------------------------
# Top clock tree
# ----------------------------------------------------------------------------
# The tree is balanced against the routed partition's own insertion, which
# only the views written from its final database and extracted wires carry.
# A tree built on views of the partition's clock-tree stage came 40 ps off.
# These views have a folder of their own, so that the placed views of
# continuous integration stay, and the top's sign-off reads them.
TREE_VIEW_DB   := $(PART_DIR)/final.odb
TREE_VIEW_SPEF := $(PART_DIR)/final.spef
TREE_VIEWS_DIR := $(BUILD)/part_views
TREE_CORNERS   := SS TT FF
TREE_VIEWS     := $(foreach corner,$(TREE_CORNERS),$(TREE_VIEWS_DIR)/epn_part_$(corner).lib)

.PHONY: top-tree-views top-cts

top-tree-views: $(TREE_VIEWS)
top-cts:        $(TOP_DIR)/3_cts.odb

$(TREE_VIEWS): $(TREE_VIEWS_DIR)/epn_part_%.lib: $(call stamp,$(TREE_VIEW_DB) $(TREE_VIEW_SPEF) constraints/epn_part.sdc $(GRADE_SDC) \
        flow/top/setup.tcl flow/top/part_views.tcl)
	@mkdir -p $(TREE_VIEWS_DIR)
	VIEWS_DIR=$(TREE_VIEWS_DIR) CORNER=$* PART_DB=$(TREE_VIEW_DB) PART_SPEF=$(TREE_VIEW_SPEF) PART_TREE_BUILT=1 \
	    $(LAYOUT) flow/top/part_views.tcl \
	    > $(TREE_VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(TREE_VIEWS_DIR)/views_$*.log; exit 1; }

$(TOP_DIR)/3_cts.odb: $(call stamp,$(TOP_DIR)/2_place.odb $(TREE_VIEWS) constraints/epn_top.sdc $(GRADE_SDC) \
        flow/top/setup.tcl flow/top/corners.tcl flow/top/cts.tcl $(TOP_ROUTE_HOOK))
	TREE_VIEWS_DIR=$(TREE_VIEWS_DIR) LAYOUT_HOOK=$(TOP_ROUTE_HOOK) $(LAYOUT) flow/top/cts.tcl > $(TOP_DIR)/3_cts.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/3_cts.log; exit 1; }
	@grep "^cts:" $(TOP_DIR)/3_cts.log

# ----------------------------------------------------------------------------
# Top routing and GDS
# ----------------------------------------------------------------------------
.PHONY: top-route top-gds

top-route: $(TOP_DIR)/final.odb
top-gds:   $(TOP_DIR)/final.gds

$(TOP_DIR)/final.odb: $(call stamp,$(TOP_DIR)/3_cts.odb $(TREE_VIEWS) constraints/epn_top.sdc $(GRADE_SDC) \
        flow/top/setup.tcl flow/top/corners.tcl flow/top/route.tcl $(TOP_ROUTE_HOOK))
	TREE_VIEWS_DIR=$(TREE_VIEWS_DIR) LAYOUT_HOOK=$(TOP_ROUTE_HOOK) $(LAYOUT) flow/top/route.tcl > $(TOP_DIR)/4_route.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/4_route.log; exit 1; }
	@grep "^route:" $(TOP_DIR)/4_route.log

# The partition copies take the partition's own GDS.
$(TOP_DIR)/final.gds: $(call stamp,$(TOP_DIR)/final.odb $(PART_DIR)/final.gds $(VIEWS_DIR)/epn_part.lef scripts/def_to_gds.py)
	klayout -zz -r scripts/def_to_gds.py -rd def=$(TOP_DIR)/final.def -rd out=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd block_lef=$(VIEWS_DIR)/epn_part.lef \
	    -rd block_gds=$(PART_DIR)/final.gds > $(TOP_DIR)/5_gds.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/5_gds.log; exit 1; }
	@grep "^gds:" $(TOP_DIR)/5_gds.log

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

# Lock, design description, every bench run and coverage at each level.
# Mutants are drawn at the top, over the RTL of both levels.
function-part: $(GRADE_DESIGNS)
	signoff run signoff/epn_part$(GRADE_SUFFIX).toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/function_part

FUNCTION_TOP_CHECKS ?= lock,design,bench,mutants,coverage

function-top: $(GRADE_DESIGNS)
	signoff run signoff/epn_top$(GRADE_SUFFIX).toml --only $(FUNCTION_TOP_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/function_top

# The lock check of every configuration.
SIGNOFF_CONFIGS := $(filter-out %.limits.toml,$(sort $(wildcard signoff/*.toml)))

.PHONY: lock-all

lock-all:
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    signoff run $$config --only lock --out build/lock/$$name > build/lock_$$name.log 2>&1 || status=1; \
	    grep -q '^PASS  lock' build/lock_$$name.log || status=1; \
	    echo "$$(grep -h '^PASS  lock\|^FAIL  lock' build/lock_$$name.log || echo 'FAIL  lock, no verdict')  $$name"; \
	done; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
# The 833 ps grade, the newest, runs its function checks and its flow
# through placement at both levels. The 943 ps grade, whose RTL is frozen,
# runs its bench and coverage; its mutant draw is recorded in runs/.
ci: model-test cases-check lock-all ci-frozen ci-fast

.PHONY: ci-frozen ci-fast

ci-frozen:
	@$(MAKE) --no-print-directory function-part function-top FUNCTION_TOP_CHECKS=lock,design,bench,coverage

ci-fast:
	@$(MAKE) --no-print-directory GRADE=fast function-top function-part ci-part top-views ci-top \
	    unit-equivalence unit-equivalence-bad

# ============================================================================
# Scan shift simulation
# ============================================================================
# Every chain of a placed netlist shifts a pattern at once, with scan_en and
# test_mode asserted. The expected length and polarity of each chain are
# traced from the netlist. A block's chains are traced in its own netlist
# and then followed through its instances in the top.
include tools/scan.mk

SCAN_DIR    := $(BUILD)/scan
SCAN_BENCH  := tb/scan_shift_tb.sv
SCAN_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/ICGx3_ASAP7_75t_SL.v tb/models/fakeram7_64x256.v tb/models/fakeram_256x128.v
SCAN_BAD    := tests/fixtures/scan_bad

.PHONY: part-scan-sim part-scan-sim-bad top-scan-sim

# $(call scan_prepare,FOLDER,NETLIST,MODULE,BLOCKS)
scan_prepare = python3 scripts/scan_shift.py prepare --netlist $(2) --top $(3) --out $(1) \
    $(addprefix --model ,$(SCAN_MODELS)) $(addprefix --block ,$(4))

# $(call scan_shift,FOLDER,NETLIST,CHAINS,LOG) exits with the simulator.
scan_shift = $(SCAN_SIM) -f $(1)/files.f $(SCAN_MODELS) $(2) $(SCAN_BENCH) +chains=$(3) > $(4) 2>&1

# A run passes when the simulator exits 0 and the bench ends on SCAN PASS.
define scan_pass
	@begin=$$(date +%s); \
	$(call scan_shift,$(1),$(2),$(1)/chains.txt,$(1)/shift.log); status=$$?; \
	echo "scan shift of $(2): $$(( $$(date +%s) - begin )) s, exit $$status"; \
	grep -E '^(SCAN|ERROR)' $(1)/shift.log | head -20; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(1)/shift.log && ! grep -q 'SCAN FAIL' $(1)/shift.log
endef

# Each line of the expected file must stand in the log.
define scan_expect
	@while IFS= read -r line; do \
	    grep -F -q -- "$$line" $(2) || { echo "missing from $(2): $$line"; exit 1; }; \
	done < $(1)
endef

part-scan-sim: $(PART_DIR)/2_place.odb
	@mkdir -p $(SCAN_DIR)
	$(call scan_prepare,$(SCAN_DIR)/part,$(PART_DIR)/2_place.v,epn_part)
	$(call scan_pass,$(SCAN_DIR)/part,$(PART_DIR)/2_place.v)

# The bench must fail on a missing netlist or chain description, on an
# unreadable description, on two flops swapped between chains and on a cut
# chain. The bad netlists are run against the good netlist's description.
part-scan-sim-bad: part-scan-sim
	@rm -rf $(SCAN_DIR)/part_bad && mkdir -p $(SCAN_DIR)/part_bad
	! $(call scan_prepare,$(SCAN_DIR)/part_bad,$(SCAN_DIR)/part_bad/missing.v,epn_part) \
	    > $(SCAN_DIR)/part_bad/missing_netlist.log 2>&1
	grep -q "FAIL no netlist" $(SCAN_DIR)/part_bad/missing_netlist.log
	! $(call scan_shift,$(SCAN_DIR)/part,$(SCAN_DIR)/part_bad/missing.v,$(SCAN_DIR)/part/chains.txt,$(SCAN_DIR)/part_bad/missing_run.log)
	! grep -q "SCAN PASS" $(SCAN_DIR)/part_bad/missing_run.log
	! $(call scan_shift,$(SCAN_DIR)/part,$(PART_DIR)/2_place.v,$(SCAN_DIR)/part_bad/missing.txt,$(SCAN_DIR)/part_bad/missing_chains.log)
	grep -q "SCAN FAIL chain description .* cannot be read" $(SCAN_DIR)/part_bad/missing_chains.log
	sed '2s/ [0-9]* / x /' $(SCAN_DIR)/part/chains.txt > $(SCAN_DIR)/part_bad/garbled.txt
	! $(call scan_shift,$(SCAN_DIR)/part,$(PART_DIR)/2_place.v,$(SCAN_DIR)/part_bad/garbled.txt,$(SCAN_DIR)/part_bad/garbled.log)
	grep -q "SCAN FAIL .*: line 2 is not" $(SCAN_DIR)/part_bad/garbled.log
	python3 $(SCAN_BAD)/break_chains.py --netlist $(PART_DIR)/2_place.v --chains $(SCAN_DIR)/part/chains.json \
	    --out $(SCAN_DIR)/part_bad
	! $(call scan_shift,$(SCAN_DIR)/part,$(SCAN_DIR)/part_bad/swapped.v,$(SCAN_DIR)/part/chains.txt,$(SCAN_DIR)/part_bad/swapped.log)
	$(call scan_expect,$(SCAN_DIR)/part_bad/swapped.expected,$(SCAN_DIR)/part_bad/swapped.log)
	! $(call scan_shift,$(SCAN_DIR)/part,$(SCAN_DIR)/part_bad/cut.v,$(SCAN_DIR)/part/chains.txt,$(SCAN_DIR)/part_bad/cut.log)
	$(call scan_expect,$(SCAN_DIR)/part_bad/cut.expected,$(SCAN_DIR)/part_bad/cut.log)
	! $(call scan_prepare,$(SCAN_DIR)/part_bad/cut,$(SCAN_DIR)/part_bad/cut.v,epn_part) > $(SCAN_DIR)/part_bad/cut_trace.log 2>&1
	grep -q "FAIL chain .* branches or stops" $(SCAN_DIR)/part_bad/cut_trace.log
	@grep -h "SCAN FAIL chain [0-9]" $(SCAN_DIR)/part_bad/swapped.log $(SCAN_DIR)/part_bad/cut.log
	@echo "part-scan-sim-bad: the bench failed on every bad input, as it must"

# The top runs with the placed partition netlist in each partition
# instance, so its partition chains are shifted end to end.
top-scan-sim: $(TOP_DIR)/2_place.odb part-scan-sim
	$(call scan_prepare,$(SCAN_DIR)/top,$(TOP_DIR)/2_place.v,epn_top,epn_part=$(SCAN_DIR)/part/chains.json)
	$(call scan_pass,$(SCAN_DIR)/top,$(TOP_DIR)/2_place.v)

# The same on the routed netlists, which sign-off runs. They read the
# netlists as they stand and fail on a missing one.
.PHONY: part-scan-sim-routed top-scan-sim-routed
part-scan-sim-routed:
	@mkdir -p $(SCAN_DIR)
	$(call scan_prepare,$(SCAN_DIR)/part_routed,$(PART_DIR)/final.v,epn_part)
	$(call scan_pass,$(SCAN_DIR)/part_routed,$(PART_DIR)/final.v)

top-scan-sim-routed: part-scan-sim-routed
	$(call scan_prepare,$(SCAN_DIR)/top_routed,$(TOP_DIR)/final.v,epn_top,epn_part=$(SCAN_DIR)/part_routed/chains.json)
	$(call scan_pass,$(SCAN_DIR)/top_routed,$(TOP_DIR)/final.v)

# Continuous integration runs the scan shift at both levels.
ci-part: part-scan-sim part-scan-sim-bad
ci-top:  top-scan-sim

# And the Vt mix and all-gather latency of the placed netlists.
ci-top:  vt-share vt-share-bad gather-latency gather-latency-bad

# ============================================================================
# Flat timing, clock insertion and skew
# ============================================================================
# Both levels are linked flat, with the partition netlist in each of the
# four copies. Until a level has extracted parasitics, its wires are
# estimated from the database that was saved beside its netlist.
FLAT_DIR := $(BUILD)/k

FLAT_PART_NETLIST ?= $(PART_DIR)/2_place.v
FLAT_TOP_NETLIST  ?= $(TOP_DIR)/2_place.v
FLAT_PART_DB      ?= $(FLAT_PART_NETLIST:.v=.odb)
FLAT_TOP_DB       ?= $(FLAT_TOP_NETLIST:.v=.odb)

# Extracted parasitics, one file a corner, with CORNER in the name standing
# for SS, TT or FF (for example build/signoff/epn_part/parasitics/CORNER.spef).
FLAT_PART_SPEF ?=
FLAT_TOP_SPEF  ?=

# Set to 1 to report negative slack at the placement stage without failing.
FLAT_ALLOW_NEGATIVE ?= 0

SKEW_INSERTION_LIMIT := 595
SKEW_LIMIT           := 100
SKEW_DIR             ?= $(FLAT_DIR)/skew

estimate_name = $(FLAT_DIR)/estimate/$(basename $(1))

ifeq ($(FLAT_PART_SPEF)$(FLAT_TOP_SPEF),)
FLAT_PARASITICS := estimated
FLAT_PART_WIRES := $(call estimate_name,$(FLAT_PART_DB)).spef
FLAT_TOP_WIRES  := $(if $(FLAT_TOP_NETLIST),$(call estimate_name,$(FLAT_TOP_DB)).spef)
FLAT_INPUTS     := $(FLAT_PART_WIRES) $(FLAT_TOP_WIRES)
else
FLAT_PARASITICS := extracted
FLAT_PART_WIRES := $(FLAT_PART_SPEF)
FLAT_TOP_WIRES  := $(FLAT_TOP_SPEF)
FLAT_INPUTS     :=
endif

.PHONY: flat-timing flat-timing-bad clock-skew clock-skew-part clock-skew-bad

# Wire estimate and netlist of one placed or clock-tree database, under
# the database's own path.
$(FLAT_DIR)/estimate/%.spef $(FLAT_DIR)/estimate/%.v &: $(HASH_DIR)/%.odb.sha $(HASH_DIR)/scripts/level_parasitics.tcl.sha
	@mkdir -p $(@D)
	LEVEL_DB=$*.odb LEVEL_SPEF=$(FLAT_DIR)/estimate/$*.spef LEVEL_NETLIST=$(FLAT_DIR)/estimate/$*.v \
	    $(TIMING) scripts/level_parasitics.tcl > $(FLAT_DIR)/estimate/$*.log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/estimate/$*.log; exit 1; }

# $(call flat_run,SCRIPT,CORNER,LOG,SETTINGS) runs one session at one
# corner. SETTINGS come last, so that they can replace the inputs.
define flat_run
FLAT_CORNER=$(2) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	    FLAT_PART_SPEF=$(subst CORNER,$(2),$(FLAT_PART_WIRES)) FLAT_TOP_SPEF=$(subst CORNER,$(2),$(FLAT_TOP_WIRES)) \
	    FLAT_PARASITICS=$(FLAT_PARASITICS) $(4) $(TIMING) $(1) > $(3) 2>&1
endef

# Setup and hold at SS and at FF, in both modes, one session a mode and
# corner.
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)/flat
	@status=0; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        start=$$SECONDS; \
	        log=$(FLAT_DIR)/flat/$${mode}_$$corner.log; \
	        $(call flat_run,scripts/flat_timing.tcl,$$corner,$$log,SIGNOFF_MODE=$$mode \
	            FLAT_REPORT_DIR=$(FLAT_DIR)/flat FLAT_ALLOW_NEGATIVE=$(FLAT_ALLOW_NEGATIVE)) || status=1; \
	        grep "^flat_timing: " $$log | grep -v "^flat_timing: \(epn_top\|every\|no unconstrained\|done\)"; \
	        echo "flat-timing: $$mode $$corner took $$((SECONDS - start)) s"; \
	    done; \
	done; \
	exit $$status

# Insertion and skew of clk at every corner. The check fails while either
# level has no clock tree.
clock-skew: $(FLAT_INPUTS)
	@mkdir -p $(SKEW_DIR)
	@status=0; \
	for corner in SS TT FF; do \
	    start=$$SECONDS; \
	    log=$(SKEW_DIR)/$$corner.log; \
	    $(call flat_run,scripts/clock_skew.tcl,$$corner,$$log,SKEW_INSERTION_LIMIT=$(SKEW_INSERTION_LIMIT) \
	        SKEW_LIMIT=$(SKEW_LIMIT) SKEW_REPORT=$(SKEW_DIR)/$$corner.rpt) || status=1; \
	    grep "^clock_skew: " $$log | grep -v "^clock_skew: \(epn_part linked\|epn_top linked\)"; \
	    echo "clock-skew: $$corner took $$((SECONDS - start)) s"; \
	done; \
	exit $$status

# The same check on the partition alone, on its clock-tree database.
PART_TREE_DB := $(PART_DIR)/3_cts.odb
clock-skew-part:
	@$(MAKE) --no-print-directory clock-skew FLAT_TOP_NETLIST= SKEW_DIR=$(FLAT_DIR)/skew_part \
	    FLAT_PART_DB=$(PART_TREE_DB) FLAT_PART_NETLIST=$(call estimate_name,$(PART_TREE_DB)).v

# Flat timing must fail on a missing netlist, on a top register whose
# clock is tied off and, on both levels' clock-tree databases, on a top
# register whose clock comes late and so misses hold at SS.
FLAT_BAD       := tests/fixtures/flat_bad
FLAT_BAD_DIR   := $(FLAT_DIR)/flat_bad
TOP_TREE_DB    := $(TOP_DIR)/3_cts.odb
PART_TREE_WIRE := $(call estimate_name,$(PART_TREE_DB))
flat-timing-bad: $(FLAT_INPUTS) $(PART_TREE_WIRE).spef
	@mkdir -p $(FLAT_BAD_DIR)
	! $(call flat_run,scripts/flat_timing.tcl,SS,$(FLAT_BAD_DIR)/missing.log,SIGNOFF_MODE=func \
	    FLAT_REPORT_DIR=$(FLAT_BAD_DIR) FLAT_PART_NETLIST=$(FLAT_BAD_DIR)/missing.v)
	grep -q "FAIL missing input: partition netlist" $(FLAT_BAD_DIR)/missing.log
	LEVEL_EDIT=$(FLAT_BAD)/cut_clock.tcl LEVEL_DB=$(FLAT_TOP_DB) LEVEL_SPEF=$(FLAT_BAD_DIR)/top_cut.spef \
	    LEVEL_NETLIST=$(FLAT_BAD_DIR)/top_cut.v $(TIMING) scripts/level_parasitics.tcl \
	    > $(FLAT_BAD_DIR)/top_cut_edit.log 2>&1
	! $(call flat_run,scripts/flat_timing.tcl,SS,$(FLAT_BAD_DIR)/top_cut.log,SIGNOFF_MODE=func \
	    FLAT_REPORT_DIR=$(FLAT_BAD_DIR) FLAT_TOP_NETLIST=$(FLAT_BAD_DIR)/top_cut.v FLAT_TOP_SPEF=$(FLAT_BAD_DIR)/top_cut.spef)
	grep -F -q -f $(FLAT_BAD)/expected.txt $(FLAT_BAD_DIR)/top_cut.log
	LEVEL_EDIT=$(FLAT_BAD)/late_clock.tcl LEVEL_DB=$(TOP_TREE_DB) LEVEL_SPEF=$(FLAT_BAD_DIR)/top_late.spef \
	    LEVEL_NETLIST=$(FLAT_BAD_DIR)/top_late.v $(TIMING) scripts/level_parasitics.tcl \
	    > $(FLAT_BAD_DIR)/top_late_edit.log 2>&1
	! $(call flat_run,scripts/flat_timing.tcl,SS,$(FLAT_BAD_DIR)/top_late.log,SIGNOFF_MODE=func \
	    FLAT_REPORT_DIR=$(FLAT_BAD_DIR) FLAT_PARASITICS=estimated \
	    FLAT_PART_NETLIST=$(PART_TREE_WIRE).v FLAT_PART_SPEF=$(PART_TREE_WIRE).spef \
	    FLAT_TOP_NETLIST=$(FLAT_BAD_DIR)/top_late.v FLAT_TOP_SPEF=$(FLAT_BAD_DIR)/top_late.spef)
	grep -F -q -f $(FLAT_BAD)/expected_hold.txt $(FLAT_BAD_DIR)/top_late.log
	@grep -h "FAIL" $(FLAT_BAD_DIR)/missing.log $(FLAT_BAD_DIR)/top_cut.log $(FLAT_BAD_DIR)/top_late.log
	@echo "flat-timing-bad: the check failed on all three bad inputs, as it must"

# The clock check must fail on the placed databases, which have no tree,
# and on the partition's tree with its largest leaf buffer starved.
SKEW_BAD     := tests/fixtures/skew_bad
SKEW_BAD_DIR := $(FLAT_DIR)/skew_bad
clock-skew-bad: $(FLAT_INPUTS)
	@mkdir -p $(SKEW_BAD_DIR)
	! $(call flat_run,scripts/clock_skew.tcl,SS,$(SKEW_BAD_DIR)/placed.log,SKEW_INSERTION_LIMIT=$(SKEW_INSERTION_LIMIT) \
	    SKEW_LIMIT=$(SKEW_LIMIT) SKEW_REPORT=$(SKEW_BAD_DIR)/placed.rpt)
	grep -q "FAIL clock tree not built" $(SKEW_BAD_DIR)/placed.log
	LEVEL_EDIT=$(SKEW_BAD)/weak_leaf.tcl LEVEL_DB=$(PART_TREE_DB) LEVEL_SPEF=$(SKEW_BAD_DIR)/weak_leaf.spef \
	    LEVEL_NETLIST=$(SKEW_BAD_DIR)/weak_leaf.v $(TIMING) scripts/level_parasitics.tcl \
	    > $(SKEW_BAD_DIR)/weak_leaf_edit.log 2>&1
	! $(call flat_run,scripts/clock_skew.tcl,SS,$(SKEW_BAD_DIR)/weak_leaf.log,SKEW_INSERTION_LIMIT=$(SKEW_INSERTION_LIMIT) \
	    SKEW_LIMIT=$(SKEW_LIMIT) SKEW_REPORT=$(SKEW_BAD_DIR)/weak_leaf.rpt FLAT_TOP_NETLIST= \
	    FLAT_PART_NETLIST=$(SKEW_BAD_DIR)/weak_leaf.v FLAT_PART_SPEF=$(SKEW_BAD_DIR)/weak_leaf.spef)
	grep -F -q -f $(SKEW_BAD)/expected.txt $(SKEW_BAD_DIR)/weak_leaf.log
	@grep -h "FAIL" $(SKEW_BAD_DIR)/placed.log $(SKEW_BAD_DIR)/weak_leaf.log
	@echo "clock-skew-bad: the check failed on both bad inputs, as it must"

# ============================================================================
# Vt mix and all-gather latency
# ============================================================================
# Both checks read the netlists as they stand and fail on a missing one, so
# they never start the layout steps that write them. Continuous integration
# runs them on the placed netlists, sign-off on the routed ones.
NETLIST_CHECK_DIR  := $(BUILD)/netlist_checks
CHECK_PART_NETLIST ?= $(PART_DIR)/2_place.v
CHECK_TOP_NETLIST  ?= $(TOP_DIR)/2_place.v
VT_BAD             := tests/fixtures/vt_bad
GATHER_BAD         := tests/fixtures/gather_bad

# $(call vt_share,PART,TOP,LOG,OPTIONS) and $(call gather_latency,PART,TOP,LOG)
vt_share       = python3 scripts/vt_share.py --part $(1) --top $(2) $(4) > $(3) 2>&1
gather_latency = python3 scripts/gather_latency.py --part $(1) --top $(2) > $(3) 2>&1

.PHONY: vt-share vt-share-bad gather-latency gather-latency-bad

vt-share:
	@mkdir -p $(NETLIST_CHECK_DIR)
	@start=$$SECONDS; \
	$(call vt_share,$(CHECK_PART_NETLIST),$(CHECK_TOP_NETLIST),$(NETLIST_CHECK_DIR)/vt_share.log); status=$$?; \
	    cat $(NETLIST_CHECK_DIR)/vt_share.log; echo "vt-share: $$((SECONDS - start)) s, exit $$status"; exit $$status

gather-latency:
	@mkdir -p $(NETLIST_CHECK_DIR)
	@start=$$SECONDS; \
	$(call gather_latency,$(CHECK_PART_NETLIST),$(CHECK_TOP_NETLIST),$(NETLIST_CHECK_DIR)/gather_latency.log); status=$$?; \
	    cat $(NETLIST_CHECK_DIR)/gather_latency.log; echo "gather-latency: $$((SECONDS - start)) s, exit $$status"; exit $$status

# The Vt check must fail on a missing netlist or LEF, a cut netlist, a
# netlist with no standard cell, a cell with no LEF size, a partition whose
# scan flops are all SLVT and one whose small cells are all SLVT, which is
# over the limit by count while its area share stays under it.
VT_BAD_DIR := $(NETLIST_CHECK_DIR)/vt_bad
vt-share-bad:
	@rm -rf $(VT_BAD_DIR) && mkdir -p $(VT_BAD_DIR)
	! $(call vt_share,$(VT_BAD_DIR)/missing.v,$(CHECK_TOP_NETLIST),$(VT_BAD_DIR)/missing.log)
	grep -q "FAIL no netlist at" $(VT_BAD_DIR)/missing.log
	! $(call vt_share,$(CHECK_PART_NETLIST),$(CHECK_TOP_NETLIST),$(VT_BAD_DIR)/missing_lef.log,--lef $(VT_BAD_DIR)/missing.lef)
	grep -q "FAIL no LEF at" $(VT_BAD_DIR)/missing_lef.log
	head -c 1000000 $(CHECK_PART_NETLIST) > $(VT_BAD_DIR)/cut.v
	! $(call vt_share,$(VT_BAD_DIR)/cut.v,$(CHECK_TOP_NETLIST),$(VT_BAD_DIR)/cut.log)
	grep -q "FAIL netlist .* cannot be parsed" $(VT_BAD_DIR)/cut.log
	! $(call vt_share,$(VT_BAD)/no_cells.v,$(CHECK_TOP_NETLIST),$(VT_BAD_DIR)/no_cells.log)
	grep -q "FAIL netlist .* holds no standard cell" $(VT_BAD_DIR)/no_cells.log
	sed -f $(VT_BAD)/unknown_cell.sed $(CHECK_PART_NETLIST) > $(VT_BAD_DIR)/unknown_cell.v
	! $(call vt_share,$(VT_BAD_DIR)/unknown_cell.v,$(CHECK_TOP_NETLIST),$(VT_BAD_DIR)/unknown_cell.log)
	grep -q "FAIL netlist .*: no LEF size for INVx1_ASAP7_75t_XL" $(VT_BAD_DIR)/unknown_cell.log
	sed -f $(VT_BAD)/slvt_flops.sed $(CHECK_PART_NETLIST) > $(VT_BAD_DIR)/slvt_flops.v
	! $(call vt_share,$(VT_BAD_DIR)/slvt_flops.v,$(CHECK_TOP_NETLIST),$(VT_BAD_DIR)/slvt_flops.log)
	grep -q "^vt_share: partition epn_part .* over the limit" $(VT_BAD_DIR)/slvt_flops.log
	grep -q "^vt_share: FAIL, SLVT above 35%" $(VT_BAD_DIR)/slvt_flops.log
	sed -f $(VT_BAD)/slvt_small_cells.sed $(CHECK_PART_NETLIST) > $(VT_BAD_DIR)/slvt_small_cells.v
	! $(call vt_share,$(VT_BAD_DIR)/slvt_small_cells.v,$(CHECK_TOP_NETLIST),$(VT_BAD_DIR)/slvt_small_cells.log)
	grep -q "^vt_share: partition epn_part .* of cells  over the limit  (area .* um2, \([0-9]\|[12][0-9]\|3[0-4]\)\.[0-9]*%)" \
	    $(VT_BAD_DIR)/slvt_small_cells.log
	@grep -h "FAIL\|over the limit" $(VT_BAD_DIR)/*.log
	@echo "vt-share-bad: the check failed on every bad input, as it must"

# The latency check must fail on a missing or cut netlist, on four extra
# top registers behind one gout bit, on a gout bit that the top leaves
# open, and on a partition gout pin fed from a gin pin.
GATHER_BAD_DIR := $(NETLIST_CHECK_DIR)/gather_bad
gather-latency-bad:
	@rm -rf $(GATHER_BAD_DIR) && mkdir -p $(GATHER_BAD_DIR)
	! $(call gather_latency,$(CHECK_PART_NETLIST),$(GATHER_BAD_DIR)/missing.v,$(GATHER_BAD_DIR)/missing.log)
	grep -q "FAIL no netlist at" $(GATHER_BAD_DIR)/missing.log
	head -c 1000000 $(CHECK_TOP_NETLIST) > $(GATHER_BAD_DIR)/cut.v
	! $(call gather_latency,$(CHECK_PART_NETLIST),$(GATHER_BAD_DIR)/cut.v,$(GATHER_BAD_DIR)/cut.log)
	grep -q "FAIL netlist .* cannot be parsed" $(GATHER_BAD_DIR)/cut.log
	python3 $(GATHER_BAD)/break_gather.py --part $(CHECK_PART_NETLIST) --top $(CHECK_TOP_NETLIST) --out $(GATHER_BAD_DIR)
	! $(call gather_latency,$(CHECK_PART_NETLIST),$(GATHER_BAD_DIR)/top_staged.v,$(GATHER_BAD_DIR)/top_staged.log)
	grep -q "FAIL u_part1 gout_data\[5\] -> u_part[0-3] gin_data\[133\] takes 6 cycles" $(GATHER_BAD_DIR)/top_staged.log
	! $(call gather_latency,$(CHECK_PART_NETLIST),$(GATHER_BAD_DIR)/top_open.v,$(GATHER_BAD_DIR)/top_open.log)
	grep -q "FAIL u_part2 gout_data\[9\] reaches no gin pin" $(GATHER_BAD_DIR)/top_open.log
	! $(call gather_latency,$(GATHER_BAD_DIR)/part_fed.v,$(CHECK_TOP_NETLIST),$(GATHER_BAD_DIR)/part_fed.log)
	grep -q "FAIL partition gout_data\[7\] is driven straight from an input port" $(GATHER_BAD_DIR)/part_fed.log
	@grep -h "FAIL" $(GATHER_BAD_DIR)/*.log
	@echo "gather-latency-bad: the check failed on every bad input, as it must"

# ============================================================================
# ECO sources and function
# ============================================================================
# The frozen sources stay as they are. Every change of an ECO is a patch in
# eco/, applied to a copy of the sources under build/eco/src, where the
# model's tests and the bench run. The case files come into the copy by
# their own patch, which is generated from the patched model and compared
# with a fresh generation by the model's tests.
ECO_DIR         := build/eco
ECO_SRC         := $(ECO_DIR)/src
ECO_PATCHES     := $(sort $(wildcard eco/*_requant_rounding.patch))
ECO_MODEL_PATCH := eco/model_requant_rounding.patch
ECO_CASES_PATCH := eco/cases_requant_rounding.patch
ECO_TREE        := design.json $(sort $(wildcard designs/*.json) $(shell find rtl model tb tests -type f -not -name '*.pyc'))
ECO_FROZEN_RTL  := $(abspath $(COMMON_RTL) $(PART_RTL) $(TOP_RTL))

# Design descriptions for the sign-off command, with the patched RTL, bench,
# cases and model of the copy and everything else as frozen.
ECO_DESIGNS := $(ECO_DIR)/design_top.json $(ECO_DIR)/design_part.json

# $(call eco_design,FROZEN,OUT)
eco_design = python3 -c 'import json, sys; \
    d = json.load(open(sys.argv[1])); src = sys.argv[3] + "/"; bench = d["bench"]; \
    d["files"] = [src + f for f in d["files"]]; d["inc"] = [src + f for f in d["inc"]]; \
    d["model"] = src + d["model"]; \
    bench["files"] = [src + f for f in bench["files"]]; bench["inc"] = [src + f for f in bench["inc"]]; \
    bench["data"] = [src + f for f in bench["data"]]; \
    bench["plusargs"] = [run + " +cases=" + src + "tests/cases" for run in bench["plusargs"]]; \
    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(1) $(2) $(ECO_SRC)

# The ties that the frozen RTL must fail, as mean:shift, when the patched
# bench runs on it (Coppermine-EPN Specification, section 3.2.1).
ECO_FROZEN_TIES := -8.5:1 -8.5:10 -8.5:32 -8.5:43 -24.5:2 -24.5:15 -24.5:20 -40.5:1 -40.5:9 -40.5:38

.PHONY: eco-src eco-cases-patch eco-model-test eco-model-test-bad eco-unit eco-unit-frozen \
        eco-bench eco-bench-frozen eco-bench-frozen-bad eco-sim eco-sim-frozen

eco-src: $(ECO_SRC)/.patched $(ECO_DESIGNS)

$(HASH_DIR)/eco_src.list: LIST = $(ECO_TREE) $(ECO_PATCHES)
# The copy is made beside the old one and then takes its place, so that a
# run that reads the old copy loses it only for a moment.
$(ECO_SRC)/.patched: $(HASH_DIR)/eco_src.list $(call stamp,$(ECO_TREE) $(ECO_PATCHES))
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cp --parents $(ECO_TREE) $(ECO_SRC).new
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || exit 1; \
	done
	touch $(ECO_SRC).new/.patched
	rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)

$(ECO_DIR)/design_top.json: $(ECO_SRC)/.patched
	@$(call eco_design,$(ECO_SRC)/design.json,$@) && echo "wrote $@"

$(ECO_DIR)/design_part.json: $(ECO_SRC)/.patched
	@$(call eco_design,$(ECO_SRC)/designs/epn_part.json,$@) && echo "wrote $@"

# Writes the case patch again from the patched model. Run it after a change
# to the model patch, and commit the result.
ECO_GEN := $(ECO_DIR)/fn_gen
eco-cases-patch:
	rm -rf $(ECO_GEN) && mkdir -p $(ECO_GEN)/a $(ECO_GEN)/b
	cp --parents $(filter model/% tests/cases/%,$(ECO_TREE)) $(ECO_GEN)/a
	cp --parents $(filter model/% tests/cases/%,$(ECO_TREE)) $(ECO_GEN)/b
	patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -d $(ECO_GEN)/b < $(ECO_MODEL_PATCH)
	python3 $(ECO_GEN)/b/model/gen_cases.py --quiet
	set -o pipefail; { echo "Rounding ECO: the test cases as the patched model generates them. Generated"; \
	  echo "by make eco-cases-patch, never edited by hand."; echo; \
	  cd $(ECO_GEN) && diff -ru --exclude=README.rst a/tests/cases b/tests/cases; [ $$? -eq 1 ]; } \
	    | sed -e '/^diff -ru/d' -e 's/^\(---\|+++\) \([^\t]*\)\t.*/\1 \2/' > $(ECO_GEN)/cases.patch
	mv $(ECO_GEN)/cases.patch $(ECO_CASES_PATCH)
	@echo "$$(grep -c '^+++ ' $(ECO_CASES_PATCH)) case files in $(ECO_CASES_PATCH)"

# The patched model's directed checks, which include a fresh generation of
# the patched cases.
eco-model-test: eco-src
	cd $(ECO_SRC) && python3 model/test_model.py

# They must fail with the frozen cases in place of the patched ones.
ECO_MODEL_BAD := $(ECO_DIR)/fn_model_bad
eco-model-test-bad: eco-src
	rm -rf $(ECO_MODEL_BAD) && mkdir -p $(ECO_MODEL_BAD)
	cp -r $(ECO_SRC)/model $(ECO_MODEL_BAD)
	cp --parents $(filter tests/cases/%,$(ECO_TREE)) $(ECO_MODEL_BAD)
	! (cd $(ECO_MODEL_BAD) && python3 model/test_model.py) > $(ECO_MODEL_BAD)/test.log 2>&1
	grep -q "^FAIL: test_cases_decode_from_their_files" $(ECO_MODEL_BAD)/test.log
	grep "^AssertionError: .* extremes/.*\.hex is stale" $(ECO_MODEL_BAD)/test.log
	@echo "eco-model-test-bad: the checks failed on the frozen cases, as they must"

# The requantizer's own bench, which sees the ties at its output, on the
# patched RTL and on the frozen RTL, which must fail at -2.5, -1.5 and -0.5.
# $(call eco_unit,FOLDER,RTL)
eco_unit = rm -rf $(1) && mkdir -p $(1) \
    && verilator --binary --timing -j 4 -Wno-fatal --top-module tb_epn_requant -Mdir $(1)/obj -o unit \
        $(ECO_SRC)/tb/unit/tb_epn_requant.sv $(2) > $(1)/build.log 2>&1 \
    && $(1)/obj/unit > $(1)/run.log 2>&1

eco-unit: eco-src
	@$(call eco_unit,$(ECO_DIR)/fn_unit,$(ECO_SRC)/rtl/part/epn_requant.v); status=$$?; \
	    grep -h "^PASS\|^FAIL\|%Error" $(ECO_DIR)/fn_unit/build.log $(ECO_DIR)/fn_unit/run.log; exit $$status
	@grep -q "^PASS tb_epn_requant" $(ECO_DIR)/fn_unit/run.log

eco-unit-frozen: eco-src
	@! { $(call eco_unit,$(ECO_DIR)/fn_unit_frozen,rtl/part/epn_requant.v); }
	@grep "^FAIL" $(ECO_DIR)/fn_unit_frozen/run.log
	@grep -q "^FAIL tb_epn_requant: " $(ECO_DIR)/fn_unit_frozen/run.log
	@for acc in -5 -3 -1; do \
	    grep -q "^FAIL cycle [0-9]*: acc $$acc mult 1 shift 1: " $(ECO_DIR)/fn_unit_frozen/run.log \
	        || { echo "no failure at acc $$acc, shift 1"; exit 1; }; \
	done
	@echo "eco-unit-frozen: the frozen requantizer failed at the ties, as it must"

# The patched bench on the patched RTL, every run, from the copy. The same
# runs in the simulator follow below.
ECO_BENCH = $(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(ECO_DIR))/$(1) $(2)
ECO_SIM   = $(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk -f $(CURDIR)/tools/sim.mk sim-bench \
                SIM_DIR=$(abspath $(ECO_DIR))/$(1) $(2)

eco-bench: eco-src
	@start=$$SECONDS; $(call ECO_BENCH,fn_bench) > $(ECO_DIR)/fn_bench.log 2>&1; status=$$?; \
	    cat $(ECO_DIR)/fn_bench.log; echo "eco-bench: $$((SECONDS - start)) s, exit $$status"; exit $$status

# $(call eco_frozen_verdict,RUNS) passes when the extremes run alone failed,
# every error in it lies on a half-point tie, and each tie of
# ECO_FROZEN_TIES failed.
eco_frozen_verdict = missing=0; \
    grep -q "^FAIL  test=extremes " $(1).log \
    && [ "$$(grep -c '^FAIL ' $(1).log)" -eq 1 ] \
    && grep -q "^ERROR .*(half-point " $(1)/logs/test=extremes.log \
    && ! grep "^ERROR " $(1)/logs/test=extremes.log | grep -q -v "(half-point " \
    && for tie in $(ECO_FROZEN_TIES); do \
           grep -q "(half-point $${tie%:*} at shift $${tie\#*:}): got" $(1)/logs/test=extremes.log \
               || { echo "no failure at the tie $${tie%:*} at shift $${tie\#*:}"; missing=1; }; \
       done && [ $$missing -eq 0 ]

# The patched bench on the frozen RTL must fail, at the half-point ties
# alone.
eco-bench-frozen: eco-src
	@start=$$SECONDS; ! $(call ECO_BENCH,fn_frozen,BENCH_RTL="$(ECO_FROZEN_RTL)") > $(ECO_DIR)/fn_frozen.log 2>&1; \
	    status=$$?; cat $(ECO_DIR)/fn_frozen.log; echo "eco-bench-frozen: $$((SECONDS - start)) s"; exit $$status
	@$(call eco_frozen_verdict,$(ECO_DIR)/fn_frozen)
	@grep -m 12 "^ERROR " $(ECO_DIR)/fn_frozen/logs/test=extremes.log
	@echo "eco-bench-frozen: the frozen RTL failed at the half-point ties alone, as it must"

# The same verdict must fail on the runs of the patched RTL, which pass.
eco-bench-frozen-bad: eco-bench
	! { $(call eco_frozen_verdict,$(ECO_DIR)/fn_bench); }
	@echo "eco-bench-frozen-bad: the verdict failed on a passing bench, as it must"

eco-sim: eco-src
	@start=$$SECONDS; $(call ECO_SIM,fn_sim) > $(ECO_DIR)/fn_sim.log 2>&1; status=$$?; \
	    cat $(ECO_DIR)/fn_sim.log; echo "eco-sim: $$((SECONDS - start)) s, exit $$status"; exit $$status

eco-sim-frozen: eco-src
	@start=$$SECONDS; ! $(call ECO_SIM,fn_sim_frozen,BENCH_RTL="$(ECO_FROZEN_RTL)") > $(ECO_DIR)/fn_sim_frozen.log 2>&1; \
	    status=$$?; cat $(ECO_DIR)/fn_sim_frozen.log; echo "eco-sim-frozen: $$((SECONDS - start)) s"; exit $$status
	@$(call eco_frozen_verdict,$(ECO_DIR)/fn_sim_frozen)
	@echo "eco-sim-frozen: the frozen RTL failed at the half-point ties alone, as it must"

# ============================================================================
# Mean-rounding ECO sources and function
# ============================================================================
# The metal ECO of the mean rounding comes after the rounding ECO. Its
# patches apply to a second copy of the sources, build/eco2/src, after those
# of the rounding ECO and in a fixed order. Release 1.0 is the RTL of
# build/eco/src, on which the patched benches must fail.
ECO2_DIR         := build/eco2
ECO2_SRC         := $(ECO2_DIR)/src
ECO2_PATCHES     := eco/rtl_requant_rounding.patch eco/model_requant_rounding.patch \
                    eco/cases_requant_rounding.patch eco/tb_requant_rounding.patch \
                    eco/rtl_mean_rounding.patch eco/model_mean_rounding.patch \
                    eco/cases_mean_rounding.patch eco/tb_mean_rounding.patch
ECO2_MODEL_PATCH := eco/model_mean_rounding.patch
ECO2_CASES_PATCH := eco/cases_mean_rounding.patch
ECO2_RELEASE_RTL := $(addprefix $(abspath $(ECO_SRC))/,$(COMMON_RTL) $(PART_RTL) $(TOP_RTL))
ECO2_DESIGNS     := $(ECO2_DIR)/design_top.json $(ECO2_DIR)/design_part.json

# Crafted ties of case extremes, as mean:shift, on which release 1.0 must
# fail (Coppermine-EPN Specification, section 3.3.1). The ends of the range
# saturate every latent, so the unit bench alone sees them.
ECO2_RELEASE_TIES := -7.5:1 -8.25:2 -8:0 -24:0 -40:0

.PHONY: eco2-src eco2-cases-patch eco2-model-test eco2-model-test-bad eco2-unit eco2-unit-frozen \
        eco2-bench eco2-bench-frozen eco2-bench-frozen-bad eco2-sim eco2-sim-frozen

eco2-src: $(ECO2_SRC)/.patched $(ECO2_DESIGNS)

$(HASH_DIR)/eco2_src.list: LIST = $(ECO_TREE) $(ECO2_PATCHES)
$(ECO2_SRC)/.patched: $(HASH_DIR)/eco2_src.list $(call stamp,$(ECO_TREE) $(ECO2_PATCHES))
	rm -rf $(ECO2_SRC).new && mkdir -p $(ECO2_SRC).new
	cp --parents $(ECO_TREE) $(ECO2_SRC).new
	for patch in $(ECO2_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC).new < $$patch || exit 1; \
	done
	touch $(ECO2_SRC).new/.patched
	rm -rf $(ECO2_SRC) && mv $(ECO2_SRC).new $(ECO2_SRC)

# eco_design reads the copy named by ECO_SRC.
$(ECO2_DESIGNS): ECO_SRC := $(ECO2_SRC)

$(ECO2_DIR)/design_top.json: $(ECO2_SRC)/.patched
	@$(call eco_design,$(ECO2_SRC)/design.json,$@) && echo "wrote $@"

$(ECO2_DIR)/design_part.json: $(ECO2_SRC)/.patched
	@$(call eco_design,$(ECO2_SRC)/designs/epn_part.json,$@) && echo "wrote $@"

# Writes the case patch again from the patched model, against the cases of
# release 1.0. Run it after a change to either model patch, and commit the
# result.
ECO2_GEN := $(ECO2_DIR)/fn_gen
eco2-cases-patch:
	rm -rf $(ECO2_GEN) && mkdir -p $(ECO2_GEN)/a $(ECO2_GEN)/b
	cp --parents $(filter model/% tests/cases/%,$(ECO_TREE)) $(ECO2_GEN)/a
	for patch in $(ECO_MODEL_PATCH) $(ECO_CASES_PATCH); do \
	    patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -d $(ECO2_GEN)/a < $$patch || exit 1; \
	done
	cp -r $(ECO2_GEN)/a/. $(ECO2_GEN)/b
	patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -d $(ECO2_GEN)/b < $(ECO2_MODEL_PATCH)
	python3 $(ECO2_GEN)/b/model/gen_cases.py --quiet
	set -o pipefail; { echo "Mean-rounding ECO: the test cases as the patched model generates them, on top"; \
	  echo "of those of the rounding ECO. Generated by make eco2-cases-patch, never edited"; \
	  echo "by hand."; echo; \
	  cd $(ECO2_GEN) && diff -ru --exclude=README.rst a/tests/cases b/tests/cases; [ $$? -eq 1 ]; } \
	    | sed -e '/^diff -ru/d' -e 's/^\(---\|+++\) \([^\t]*\)\t.*/\1 \2/' > $(ECO2_GEN)/cases.patch
	mv $(ECO2_GEN)/cases.patch $(ECO2_CASES_PATCH)
	@echo "$$(grep -c '^+++ ' $(ECO2_CASES_PATCH)) case files in $(ECO2_CASES_PATCH)"

# The patched model's directed checks, which include a fresh generation of
# the patched cases.
eco2-model-test: eco2-src
	cd $(ECO2_SRC) && python3 model/test_model.py

# They must fail with the cases of release 1.0 in place of the patched ones.
ECO2_MODEL_BAD := $(ECO2_DIR)/fn_model_bad
eco2-model-test-bad: eco2-src
	rm -rf $(ECO2_MODEL_BAD) && mkdir -p $(ECO2_MODEL_BAD)
	cp -r $(ECO2_SRC)/model $(ECO2_MODEL_BAD)
	cp --parents $(filter tests/cases/%,$(ECO_TREE)) $(ECO2_MODEL_BAD)
	patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -d $(ECO2_MODEL_BAD) < $(ECO_CASES_PATCH)
	! (cd $(ECO2_MODEL_BAD) && python3 model/test_model.py) > $(ECO2_MODEL_BAD)/test.log 2>&1
	grep -q "^FAIL: test_cases_decode_from_their_files" $(ECO2_MODEL_BAD)/test.log
	grep "^AssertionError: .* workload/.*\.hex is stale" $(ECO2_MODEL_BAD)/test.log
	@echo "eco2-model-test-bad: the checks failed on the cases of release 1.0, as they must"

# The mean rounding's own bench, on the patched RTL and on release 1.0,
# which must fail at the 2048 negative ties of its sweep and at the four
# that lead it, and nowhere else.
# $(call eco2_unit,FOLDER,RTL)
eco2_unit = rm -rf $(1) && mkdir -p $(1) \
    && verilator --binary --timing -j 4 -Wno-fatal --top-module tb_epn_mean_round -Mdir $(1)/obj -o unit \
        $(ECO2_SRC)/tb/unit/tb_epn_mean_round.sv $(2) > $(1)/build.log 2>&1 \
    && $(1)/obj/unit > $(1)/run.log 2>&1

eco2-unit: eco2-src
	@$(call eco2_unit,$(ECO2_DIR)/fn_unit,$(ECO2_SRC)/rtl/part/epn_mean_round.v); status=$$?; \
	    grep -h "^PASS\|^FAIL\|%Error" $(ECO2_DIR)/fn_unit/build.log $(ECO2_DIR)/fn_unit/run.log; exit $$status
	@grep -q "^PASS tb_epn_mean_round" $(ECO2_DIR)/fn_unit/run.log

eco2-unit-frozen: eco2-src $(ECO_SRC)/.patched
	@! { $(call eco2_unit,$(ECO2_DIR)/fn_unit_frozen,$(ECO_SRC)/rtl/part/epn_mean_round.v); }
	@grep "^FAIL" $(ECO2_DIR)/fn_unit_frozen/run.log
	@grep -q "^FAIL tb_epn_mean_round: 2052 errors in [0-9]* values, 0 of them off a tie$$" $(ECO2_DIR)/fn_unit_frozen/run.log
	@for tie in -8:0 -24:-1 -40:-2 -32760:-2047; do \
	    grep -q "^FAIL mean $${tie%:*}: mean_int $${tie#*:}, expected " $(ECO2_DIR)/fn_unit_frozen/run.log \
	        || { echo "no failure at the mean $${tie%:*}"; exit 1; }; \
	done
	@echo "eco2-unit-frozen: the mean rounding of release 1.0 failed at the negative ties alone, as it must"

# The patched bench on the patched RTL, every run, from the copy. The same
# runs in the simulator follow below.
ECO2_BENCH = $(MAKE) --no-print-directory -C $(ECO2_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(ECO2_DIR))/$(1) $(2)
ECO2_SIM   = $(MAKE) --no-print-directory -C $(ECO2_SRC) -f tb/bench.mk -f $(CURDIR)/tools/sim.mk sim-bench \
                 SIM_DIR=$(abspath $(ECO2_DIR))/$(1) $(2)

eco2-bench: eco2-src
	@start=$$SECONDS; $(call ECO2_BENCH,fn_bench) > $(ECO2_DIR)/fn_bench.log 2>&1; status=$$?; \
	    cat $(ECO2_DIR)/fn_bench.log; echo "eco2-bench: $$((SECONDS - start)) s, exit $$status"; exit $$status

# Nearly every case holds means on a tie, and a wrong latent at a tie of an
# anchor reaches every output of the non-anchors next to it through their
# context. $(call eco2_frozen_verdict,RUNS) therefore passes when the
# extremes run failed, every failed run reported errors, each error lies at
# a mean tie or at a non-anchor next to one, and each tie of
# ECO2_RELEASE_TIES failed.
eco2_frozen_verdict = missing=0; \
    grep -q "^FAIL  test=extremes " $(1).log \
    && ! grep -q "%Error\|%Fatal" $(1)/logs/*.log \
    && ! grep -h "^ERROR " $(1)/logs/*.log | grep -q -v "(mean tie \|(next to a mean tie " \
    && for run in $$(awk '/^FAIL  / { print $$2 }' $(1).log); do \
           grep -q "^ERROR " $(1)/logs/$$run.log || { echo "$$run failed without an error"; missing=1; }; \
       done \
    && for tie in $(ECO2_RELEASE_TIES); do \
           grep -q "(half-point $${tie%:*} at shift $${tie\#*:}) (mean tie [-+0-9.]*): got" $(1)/logs/test=extremes.log \
               || { echo "no failure at the tie $${tie%:*} at shift $${tie\#*:}"; missing=1; }; \
       done && [ $$missing -eq 0 ]

# The patched bench on release 1.0 must fail, at the mean ties alone.
eco2-bench-frozen: eco2-src $(ECO_SRC)/.patched
	@start=$$SECONDS; ! $(call ECO2_BENCH,fn_frozen,BENCH_RTL="$(ECO2_RELEASE_RTL)") > $(ECO2_DIR)/fn_frozen.log 2>&1; \
	    status=$$?; cat $(ECO2_DIR)/fn_frozen.log; echo "eco2-bench-frozen: $$((SECONDS - start)) s"; exit $$status
	@$(call eco2_frozen_verdict,$(ECO2_DIR)/fn_frozen)
	@grep -m 12 "^ERROR " $(ECO2_DIR)/fn_frozen/logs/test=extremes.log
	@echo "eco2-bench-frozen: release 1.0 failed at the mean ties alone, as it must"

# The same verdict must fail on the runs of the patched RTL, which pass, on
# the runs of release 1.0 with the tie taken off one error, and on them with
# the errors at one crafted tie dropped.
ECO2_VERDICT_BAD := $(ECO2_DIR)/fn_verdict_bad
eco2-bench-frozen-bad: eco2-bench eco2-bench-frozen
	! { $(call eco2_frozen_verdict,$(ECO2_DIR)/fn_bench); }
	rm -rf $(ECO2_VERDICT_BAD) && mkdir -p $(ECO2_VERDICT_BAD)
	for copy in untied dropped; do \
	    mkdir -p $(ECO2_VERDICT_BAD)/$$copy && cp -r $(ECO2_DIR)/fn_frozen/logs $(ECO2_VERDICT_BAD)/$$copy; \
	    cp $(ECO2_DIR)/fn_frozen.log $(ECO2_VERDICT_BAD)/$$copy.log; \
	done
	sed -i '0,/ (mean tie [^)]*)/s///' $(ECO2_VERDICT_BAD)/untied/logs/test=workload.log
	! { $(call eco2_frozen_verdict,$(ECO2_VERDICT_BAD)/untied); }
	sed -i '/(half-point -7.5 at shift 1)/d' $(ECO2_VERDICT_BAD)/dropped/logs/test=extremes.log
	! { $(call eco2_frozen_verdict,$(ECO2_VERDICT_BAD)/dropped); }
	@echo "eco2-bench-frozen-bad: the verdict failed on a passing bench and on both edited runs, as it must"

eco2-sim: eco2-src
	@start=$$SECONDS; $(call ECO2_SIM,fn_sim) > $(ECO2_DIR)/fn_sim.log 2>&1; status=$$?; \
	    cat $(ECO2_DIR)/fn_sim.log; echo "eco2-sim: $$((SECONDS - start)) s, exit $$status"; exit $$status

eco2-sim-frozen: eco2-src $(ECO_SRC)/.patched
	@start=$$SECONDS; ! $(call ECO2_SIM,fn_sim_frozen,BENCH_RTL="$(ECO2_RELEASE_RTL)") > $(ECO2_DIR)/fn_sim_frozen.log 2>&1; \
	    status=$$?; cat $(ECO2_DIR)/fn_sim_frozen.log; echo "eco2-sim-frozen: $$((SECONDS - start)) s"; exit $$status
	@$(call eco2_frozen_verdict,$(ECO2_DIR)/fn_sim_frozen)
	@echo "eco2-sim-frozen: release 1.0 failed at the mean ties alone, as it must"

# ============================================================================
# Sign-off
# ============================================================================
# Every level from its sources to GDS, the sign-off command at each level,
# the partition first, and then the project's own checks on the routed
# layouts with the command's extracted parasitics. Each step runs even when
# an earlier one fails, and the target fails if any did.
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-1.1 signoff-part signoff-top signoff-checks part-check-routed part-check-routed-bad top-check-routed \
        ir-drop-sum ir-drop-sum-bad

signoff-part: $(PART_DIR)/final.gds $(GRADE_DESIGNS)
	signoff run signoff/epn_part$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/epn_part \
	    > $(SIGNOFF_OUT)/epn_part.log 2>&1; status=$$?; tail -3 $(SIGNOFF_OUT)/epn_part.log; exit $$status

signoff-top: $(TOP_DIR)/final.gds $(TREE_VIEWS) $(GRADE_DESIGNS)
	signoff run signoff/epn_top$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/epn_top \
	    > $(SIGNOFF_OUT)/epn_top.log 2>&1; status=$$?; tail -3 $(SIGNOFF_OUT)/epn_top.log; exit $$status

ROUTED_CHECKS := FLAT_PART_NETLIST=$(SIGNOFF_OUT)/epn_part/layout/final.v \
                 FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/epn_top/layout/final.v \
                 FLAT_PART_SPEF=$(SIGNOFF_OUT)/epn_part/parasitics/CORNER.spef \
                 FLAT_TOP_SPEF=$(SIGNOFF_OUT)/epn_top/parasitics/CORNER.spef

ROUTED_NETLISTS := CHECK_PART_NETLIST=$(PART_DIR)/final.v CHECK_TOP_NETLIST=$(TOP_DIR)/final.v

# The floorplan and scan check on the routed partition, where utilization
# counts the tree and repair cells too.
part-check-routed: $(PART_DIR)/final.odb
	DEF=$(PART_DIR)/final.def openroad -exit scripts/check_floorplan.tcl \
	    > $(PART_DIR)/check_floorplan_routed.log 2>&1; status=$$?; \
	    grep check_floorplan: $(PART_DIR)/check_floorplan_routed.log; exit $$status

# It must fail on a signal wire above M5 and on a padded outline.
part-check-routed-bad: $(PART_DIR)/final.odb
	@mkdir -p $(PART_DIR)/check_bad
	sed -f $(BAD_CASE)/raised_wire.sed $(PART_DIR)/final.def > $(PART_DIR)/check_bad/raised.def
	! DEF=$(PART_DIR)/check_bad/raised.def openroad -exit scripts/check_floorplan.tcl \
	    > $(PART_DIR)/check_bad/raised.log 2>&1
	grep "FAIL net .* is routed above M5" $(PART_DIR)/check_bad/raised.log
	awk -f $(BAD_CASE)/padded_outline.awk $(PART_DIR)/final.def > $(PART_DIR)/check_bad/padded_routed.def
	! DEF=$(PART_DIR)/check_bad/padded_routed.def openroad -exit scripts/check_floorplan.tcl \
	    > $(PART_DIR)/check_bad/padded_routed.log 2>&1
	grep -E "FAIL utilization (3[0-9]|4[0-9])\.[0-9] % is under 52\.0 %" $(PART_DIR)/check_bad/padded_routed.log

# The top's outline and copies once more on the routed top.
top-check-routed: $(TOP_DIR)/final.odb
	$(call top_check,$(TOP_DIR)/final.def,$(TOP_DIR)/check_floorplan_routed.log); status=$$?; \
	    grep check_top_floorplan: $(TOP_DIR)/check_floorplan_routed.log; exit $$status

# The static drops of both levels add, and the sum of the worst drops of a
# rail must stay within 3%.
IR_SUM_DIR := $(SIGNOFF_OUT)/ir_drop_sum
IR_BAD     := tests/fixtures/ir_bad
ir_drop_sum = python3 scripts/ir_drop_sum.py --part $(1) --top $(2) > $(3) 2>&1

ir-drop-sum:
	@mkdir -p $(IR_SUM_DIR)
	@$(call ir_drop_sum,$(SIGNOFF_OUT)/epn_part/report.json,$(SIGNOFF_OUT)/epn_top/report.json,$(IR_SUM_DIR)/sum.log); \
	    status=$$?; cat $(IR_SUM_DIR)/sum.log; exit $$status

# It must fail on a missing report, a report whose VSS figure is removed and
# a top VDD drop of 2.9%, which takes the sum over 3%.
ir-drop-sum-bad:
	@rm -rf $(IR_SUM_DIR)/bad && mkdir -p $(IR_SUM_DIR)/bad
	! $(call ir_drop_sum,$(IR_SUM_DIR)/bad/missing.json,$(SIGNOFF_OUT)/epn_top/report.json,$(IR_SUM_DIR)/bad/missing.log)
	grep -q "FAIL no partition report at" $(IR_SUM_DIR)/bad/missing.log
	python3 $(IR_BAD)/edit_report.py --report $(SIGNOFF_OUT)/epn_top/report.json --rail VSS \
	    --out $(IR_SUM_DIR)/bad/no_figure.json
	! $(call ir_drop_sum,$(SIGNOFF_OUT)/epn_part/report.json,$(IR_SUM_DIR)/bad/no_figure.json,$(IR_SUM_DIR)/bad/no_figure.log)
	grep -q "FAIL top report .*: no drop figure for VSS" $(IR_SUM_DIR)/bad/no_figure.log
	python3 $(IR_BAD)/edit_report.py --report $(SIGNOFF_OUT)/epn_top/report.json --rail VDD --set 2.9 \
	    --out $(IR_SUM_DIR)/bad/high.json
	! $(call ir_drop_sum,$(SIGNOFF_OUT)/epn_part/report.json,$(IR_SUM_DIR)/bad/high.json,$(IR_SUM_DIR)/bad/high.log)
	grep -q "^ir_drop_sum: VDD .* over the limit" $(IR_SUM_DIR)/bad/high.log
	grep -q "^ir_drop_sum: FAIL, above 3%" $(IR_SUM_DIR)/bad/high.log
	@grep -h "FAIL\|over the limit" $(IR_SUM_DIR)/bad/*.log
	@echo "ir-drop-sum-bad: the check failed on every bad input, as it must"

signoff-checks:
	@status=0; \
	$(MAKE) --no-print-directory part-check-routed part-check-routed-bad || status=1; \
	for check in top-check-routed ir-drop-sum ir-drop-sum-bad; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	for check in flat-timing clock-skew; do \
	    $(MAKE) --no-print-directory $$check $(ROUTED_CHECKS) || status=1; \
	done; \
	for check in vt-share gather-latency; do \
	    $(MAKE) --no-print-directory $$check $(ROUTED_NETLISTS) || status=1; \
	done; \
	for check in top-scan-sim-routed sim-xcheck; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# make signoff-1.1 keeps the 943 ps grade: the frozen design, release 1.0
# and release 1.1. The layouts come first, one after the other, because each
# ECO starts from the routed database before it. The sign-off runs then go side by side where they
# are independent, the three partitions first and then the tops, which read
# their partition's report. Each run keeps SIGNOFF_JOBS threads. Two tops
# run at a time, because each holds up to 14 GB, and three side by side
# ran a 47 GB machine out of memory. The project's checks and the hand-off views follow. Every
# step runs even when an earlier one failed, and the target fails if any
# did. SIGNOFF_FLAGS passes options to every sign-off run, for example
# --release.
SIGNOFF_FLAGS     ?=
SIGNOFF_LAYOUTS   := part-gds top-gds top-tree-views eco-src eco-gds eco-equivalence eco-top-gds eco-top-views \
                     eco2-src eco2-gds eco2-equivalence eco2-masks eco2-top-gds eco2-top-views
SIGNOFF_PARTS     := signoff-part eco-signoff eco2-signoff
SIGNOFF_TOPS      := signoff-top eco-signoff-top eco2-signoff-top
SIGNOFF_TOP_RUNS  ?= 2
SIGNOFF_FOLLOWING := signoff-checks eco-signoff-checks eco2-signoff-checks handoff handoff-check handoff-check-bad
SIGNOFF_STEP_DIR  := $(SIGNOFF_OUT)/steps

# Each step's output goes to its own log, which is printed once the step
# ends, so that steps side by side do not mix their lines.
signoff-step-%:
	@mkdir -p $(SIGNOFF_STEP_DIR)
	@start=$$SECONDS; $(MAKE) --no-print-directory $* > $(SIGNOFF_STEP_DIR)/$*.log 2>&1; status=$$?; \
	    cat $(SIGNOFF_STEP_DIR)/$*.log; echo "signoff: $* took $$((SECONDS - start)) s, exit $$status"; exit $$status

signoff-1.1:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; start=$$SECONDS; \
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS) || status=1; \
	echo "signoff: layouts took $$((SECONDS - start)) s"; \
	$(MAKE) --no-print-directory -k -j 3 $(addprefix signoff-step-,$(SIGNOFF_PARTS)) || status=1; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_TOP_RUNS) $(addprefix signoff-step-,$(SIGNOFF_TOPS)) || status=1; \
	for step in $(SIGNOFF_FOLLOWING); do \
	    $(MAKE) --no-print-directory signoff-step-$$step HANDOFF_SETS="frozen eco eco2" || status=1; \
	done; \
	echo "signoff: all steps took $$((SECONDS - start)) s, exit $$status"; \
	exit $$status

# ============================================================================
# Hand-off views
# ============================================================================
# The views of each set are written into build/handoff/SET from the layouts
# that its sign-off runs judged: their GDS, their export of the judged DEF
# and netlist, their extraction and the partition views. The ECO set reads
# the folders below, and fails with the list of missing inputs until they
# exist. Every path is written out rather than taken from PART_DIR or
# SIGNOFF_OUT, because those point into build/fast under GRADE=fast, and a
# set must read the same files under either grade. The fast set's grade
# file is read before the level's constraints.
HANDOFF_DIR     := build/handoff
HANDOFF_SETS    ?= fast
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF

HANDOFF_FROZEN_CONSTRAINTS  ?= constraints
HANDOFF_FROZEN_GRADE_SDC    ?=
HANDOFF_FROZEN_PART_GDS     ?= build/part/final.gds
HANDOFF_FROZEN_TOP_GDS      ?= build/top/final.gds
HANDOFF_FROZEN_VIEWS        ?= build/part_views
HANDOFF_FROZEN_PART_SIGNOFF ?= build/signoff/epn_part
HANDOFF_FROZEN_TOP_SIGNOFF  ?= build/signoff/epn_top

HANDOFF_ECO_CONSTRAINTS     ?= constraints
HANDOFF_ECO_GRADE_SDC       ?=
HANDOFF_ECO_PART_GDS        ?= build/eco/part/final.gds
HANDOFF_ECO_TOP_GDS         ?= build/eco/top/final.gds
HANDOFF_ECO_VIEWS           ?= build/eco/part_views
HANDOFF_ECO_PART_SIGNOFF    ?= build/eco/signoff_part
HANDOFF_ECO_TOP_SIGNOFF     ?= build/eco/signoff_top

HANDOFF_ECO2_CONSTRAINTS    ?= constraints
HANDOFF_ECO2_GRADE_SDC      ?=
HANDOFF_ECO2_PART_GDS       ?= build/eco2/part/final.gds
HANDOFF_ECO2_TOP_GDS        ?= build/eco2/top/final.gds
HANDOFF_ECO2_VIEWS          ?= build/eco2/part_views
HANDOFF_ECO2_PART_SIGNOFF   ?= build/eco2/signoff_part
HANDOFF_ECO2_TOP_SIGNOFF    ?= build/eco2/signoff_top

HANDOFF_FAST_CONSTRAINTS    ?= constraints
HANDOFF_FAST_GRADE_SDC      ?= constraints/fast.sdc
HANDOFF_FAST_PART_GDS       ?= build/fast/part/final.gds
HANDOFF_FAST_TOP_GDS        ?= build/fast/top/final.gds
HANDOFF_FAST_VIEWS          ?= build/fast/part_views
HANDOFF_FAST_PART_SIGNOFF   ?= build/fast/signoff/epn_part
HANDOFF_FAST_TOP_SIGNOFF    ?= build/fast/signoff/epn_top

# Views of one set, relative to its folder. The table of the Coppermine-EPN
# Integration Notes, section 1, must name the same files.
HANDOFF_SDC   := $(foreach level,epn_part epn_top,$(foreach mode,$(HANDOFF_MODES),\
                     $(foreach corner,$(HANDOFF_CORNERS),sdc/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_VIEWS := gds/epn_part.gds gds/epn_top.gds lef/epn_part.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),lib/epn_part_$(corner).lib) \
                 netlist/epn_part.v netlist/epn_top.v \
                 $(foreach level,epn_part epn_top,$(foreach corner,$(HANDOFF_CORNERS),spef/$(level)_$(corner).spef)) \
                 $(HANDOFF_SDC) \
                 $(foreach level,epn_part epn_top,$(foreach mode,$(HANDOFF_MODES),budgets/$(level)_$(mode).sdc)) \
                 pins/epn_part_pins.csv pins/epn_top_pins.csv

HANDOFF_SCRIPTS := scripts/plain_sdc.tcl scripts/plain_sdc_read.tcl scripts/pin_order.py

.PHONY: handoff handoff-check handoff-check-bad $(addprefix handoff-,$(HANDOFF_SETS))

uppercase = $(shell echo $(1) | tr a-z A-Z)

# Inputs are named by absolute path, so that the hand-off never starts the
# layout rules that write them: a judged layout is read, never rebuilt.
handoff_in = $(abspath $(1))

# $(call handoff_set,SET,PREFIX) defines the views of one set.
define handoff_set
HANDOFF_$(2)_OUT      := $(HANDOFF_DIR)/$(1)
HANDOFF_$(2)_PART_LAY := $$(HANDOFF_$(2)_PART_SIGNOFF)/layout
HANDOFF_$(2)_TOP_LAY  := $$(HANDOFF_$(2)_TOP_SIGNOFF)/layout
HANDOFF_$(2)_GRADE    := $$(addsuffix +,$$(HANDOFF_$(2)_GRADE_SDC))

# View and source, in the order of HANDOFF_VIEWS.
HANDOFF_$(2)_SOURCES := \
    gds/epn_part.gds=$$(HANDOFF_$(2)_PART_GDS) gds/epn_top.gds=$$(HANDOFF_$(2)_TOP_GDS) \
    lef/epn_part.lef=$$(HANDOFF_$(2)_VIEWS)/epn_part.lef \
    $$(foreach corner,$$(HANDOFF_CORNERS),lib/epn_part_$$(corner).lib=$$(HANDOFF_$(2)_VIEWS)/epn_part_$$(corner).lib) \
    netlist/epn_part.v=$$(HANDOFF_$(2)_PART_LAY)/final.v netlist/epn_top.v=$$(HANDOFF_$(2)_TOP_LAY)/final.v \
    $$(foreach corner,$$(HANDOFF_CORNERS),spef/epn_part_$$(corner).spef=$$(HANDOFF_$(2)_PART_SIGNOFF)/parasitics/$$(corner).spef) \
    $$(foreach corner,$$(HANDOFF_CORNERS),spef/epn_top_$$(corner).spef=$$(HANDOFF_$(2)_TOP_SIGNOFF)/parasitics/$$(corner).spef) \
    $$(foreach view,$$(filter sdc/epn_part_%,$$(HANDOFF_SDC)),\
        $$(view)=$$(HANDOFF_$(2)_PART_LAY)/final.def+$$(HANDOFF_$(2)_GRADE)$$(HANDOFF_$(2)_CONSTRAINTS)/epn_part.sdc) \
    $$(foreach view,$$(filter sdc/epn_top_%,$$(HANDOFF_SDC)),\
        $$(view)=$$(HANDOFF_$(2)_TOP_LAY)/final.def+$$(HANDOFF_$(2)_GRADE)$$(HANDOFF_$(2)_CONSTRAINTS)/epn_top.sdc) \
    $$(foreach level,epn_part epn_top,$$(foreach mode,$$(HANDOFF_MODES),\
        budgets/$$(level)_$$(mode).sdc=$$(HANDOFF_$(2)_GRADE)$$(HANDOFF_$(2)_CONSTRAINTS)/$$(level).sdc)) \
    pins/epn_part_pins.csv=$$(HANDOFF_$(2)_PART_LAY)/final.def pins/epn_top_pins.csv=$$(HANDOFF_$(2)_TOP_LAY)/final.def

HANDOFF_$(2)_INPUTS := $$(call handoff_in,$$(sort $$(filter-out $$(HANDOFF_DIR)/%,$$(foreach pair,$$(HANDOFF_$(2)_SOURCES),\
    $$(subst +, ,$$(word 2,$$(subst =, ,$$(pair)))))) $$(HANDOFF_$(2)_PART_SIGNOFF)/report.json \
    $$(HANDOFF_$(2)_TOP_SIGNOFF)/report.json))

# Every input is looked for first, and all that are missing are listed.
handoff-$(1):
	@missing=0; for file in $$(HANDOFF_$(2)_INPUTS); do \
	    [ -s $$$$file ] || { echo "handoff: $(1): missing input $$$${file#$(CURDIR)/}"; missing=1; }; \
	done; \
	[ $$$$missing -eq 0 ] || { echo "handoff: FAIL $(1) set not written, its inputs are missing"; exit 1; }
	@start=$$$$SECONDS; $$(MAKE) --no-print-directory -j $$(TOOL_THREADS) $$(HANDOFF_$(2)_OUT)/MANIFEST.tsv; \
	    status=$$$$?; echo "handoff: $(1) set took $$$$((SECONDS - start)) s, exit $$$$status"; exit $$$$status

# A GDS, abstract or timing view is taken only if the sign-off runs judged
# it, so that a layout written again after them leaves the set as it is.
$$(HANDOFF_$(2)_OUT)/gds/epn_part.gds: $$(call handoff_in,$$(HANDOFF_$(2)_PART_GDS))
	$$(call handoff_judged,$(2))
$$(HANDOFF_$(2)_OUT)/gds/epn_top.gds: $$(call handoff_in,$$(HANDOFF_$(2)_TOP_GDS))
	$$(call handoff_judged,$(2))
$$(HANDOFF_$(2)_OUT)/lef/epn_part.lef: $$(call handoff_in,$$(HANDOFF_$(2)_VIEWS)/epn_part.lef)
	$$(call handoff_judged,$(2))
$$(HANDOFF_$(2)_OUT)/lib/epn_part_%.lib: $$(call handoff_in,$$(HANDOFF_$(2)_VIEWS))/epn_part_%.lib
	$$(call handoff_judged,$(2))
$$(HANDOFF_$(2)_OUT)/netlist/epn_part.v: $$(call handoff_in,$$(HANDOFF_$(2)_PART_LAY)/final.v)
	@mkdir -p $$(@D) && cp $$< $$@
$$(HANDOFF_$(2)_OUT)/netlist/epn_top.v: $$(call handoff_in,$$(HANDOFF_$(2)_TOP_LAY)/final.v)
	@mkdir -p $$(@D) && cp $$< $$@
$$(HANDOFF_$(2)_OUT)/spef/epn_part_%.spef: $$(call handoff_in,$$(HANDOFF_$(2)_PART_SIGNOFF))/parasitics/%.spef
	@mkdir -p $$(@D) && cp $$< $$@
$$(HANDOFF_$(2)_OUT)/spef/epn_top_%.spef: $$(call handoff_in,$$(HANDOFF_$(2)_TOP_SIGNOFF))/parasitics/%.spef
	@mkdir -p $$(@D) && cp $$< $$@

$$(HANDOFF_$(2)_OUT)/pins/epn_part_pins.csv: $$(call handoff_in,$$(HANDOFF_$(2)_PART_LAY)/final.def) scripts/pin_order.py
	@mkdir -p $$(@D)
	@python3 scripts/pin_order.py --def $$(HANDOFF_$(2)_PART_LAY)/final.def --level epn_part --out $$@
$$(HANDOFF_$(2)_OUT)/pins/epn_top_pins.csv: $$(call handoff_in,$$(HANDOFF_$(2)_TOP_LAY)/final.def) scripts/pin_order.py
	@mkdir -p $$(@D)
	@python3 scripts/pin_order.py --def $$(HANDOFF_$(2)_TOP_LAY)/final.def --level epn_top --out $$@

# Plain SDC of each level, mode and corner, written from the helper's
# constraints on the judged layout, then read back in OpenSTA on the judged
# netlist. Each corner's session also writes the port budgets, which must
# agree.
$$(HANDOFF_$(2)_OUT)/sdc/epn_part_%.sdc: \
        $$(call handoff_in,$$(addprefix $$(HANDOFF_$(2)_PART_LAY)/,final.def final.v) $$(HANDOFF_$(2)_PART_SIGNOFF)/report.json \
            $$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF_$(2)_PART_SIGNOFF)/parasitics/$$(corner).spef)) \
        $$(HANDOFF_$(2)_GRADE_SDC) $$(HANDOFF_$(2)_CONSTRAINTS)/epn_part.sdc $$(HANDOFF_SCRIPTS)
	$$(call handoff_sdc,epn_part,$$*,$$(HANDOFF_$(2)_OUT),$$(HANDOFF_$(2)_PART_SIGNOFF),$$(HANDOFF_$(2)_VIEWS),$$(HANDOFF_$(2)_CONSTRAINTS),$$(HANDOFF_$(2)_GRADE_SDC))

$$(HANDOFF_$(2)_OUT)/sdc/epn_top_%.sdc: \
        $$(call handoff_in,$$(addprefix $$(HANDOFF_$(2)_TOP_LAY)/,final.def final.v) $$(HANDOFF_$(2)_TOP_SIGNOFF)/report.json \
            $$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF_$(2)_TOP_SIGNOFF)/parasitics/$$(corner).spef \
                $$(HANDOFF_$(2)_VIEWS)/epn_part_$$(corner).lib) $$(HANDOFF_$(2)_VIEWS)/epn_part.lef) \
        $$(HANDOFF_$(2)_GRADE_SDC) $$(HANDOFF_$(2)_CONSTRAINTS)/epn_top.sdc $$(HANDOFF_SCRIPTS)
	$$(call handoff_sdc,epn_top,$$*,$$(HANDOFF_$(2)_OUT),$$(HANDOFF_$(2)_TOP_SIGNOFF),$$(HANDOFF_$(2)_VIEWS),$$(HANDOFF_$(2)_CONSTRAINTS),$$(HANDOFF_$(2)_GRADE_SDC))

$$(HANDOFF_$(2)_OUT)/budgets/%.sdc: $$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF_$(2)_OUT)/sdc/%_$$(corner).sdc)
	@mkdir -p $$(@D)
	@for corner in $$(HANDOFF_CORNERS); do \
	    cmp -s $$(HANDOFF_$(2)_OUT)/logs/$$*_SS.budgets.sdc $$(HANDOFF_$(2)_OUT)/logs/$$*_$$$$corner.budgets.sdc \
	        || { echo "handoff: FAIL $$* port budgets at $$$$corner differ from SS"; exit 1; }; \
	done
	@cp $$(HANDOFF_$(2)_OUT)/logs/$$*_SS.budgets.sdc $$@

# The manifest is written last, once every view is in place.
$$(HANDOFF_$(2)_OUT)/MANIFEST.tsv: $$(addprefix $$(HANDOFF_$(2)_OUT)/,$$(HANDOFF_VIEWS))
	@{ echo "# Generated by make handoff; do not edit. View, bytes, SHA-256, source and its SHA-256."; \
	  for pair in $$(HANDOFF_$(2)_SOURCES); do \
	      view=$$$${pair%%=*}; sources=$$$${pair#*=}; file=$$(HANDOFF_$(2)_OUT)/$$$$view; \
	      sums=$$$$(sha256sum $$$${sources//+/ } | cut -d' ' -f1 | paste -sd+); \
	      printf '%s\t%s\t%s\t%s\t%s\n' $$$$view $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -d' ' -f1) \
	          $$$$sources $$$$sums; \
	  done; } > $$@.tmp && mv $$@.tmp $$@
	@echo "handoff: $(1) set written to $$(HANDOFF_$(2)_OUT)"
endef

# $(call handoff_judged,PREFIX) copies the first prerequisite to the target
# if the set's sign-off runs judged it.
define handoff_judged
	@mkdir -p $(@D) && cp $< $@.tmp
	@python3 scripts/handoff_check.py --judge $@.tmp --reports $(call handoff_reports,$(1)) \
	    || { rm -f $@.tmp; echo "handoff: FAIL $< is not the file that the sign-off runs judged"; exit 1; }
	@mv $@.tmp $@
endef

# $(call handoff_sdc,LEVEL,MODE_CORNER,OUT,SIGNOFF,VIEWS,CONSTRAINTS,GRADE_SDC)
# writes one plain SDC and reads it back. GRADE_SDC is always set, even
# empty, so that the value that GRADE=fast exports never reaches another set.
define handoff_sdc
	@mkdir -p $(3)/sdc $(3)/logs
	@mode_corner=$(2); mode=$${mode_corner%_*}; corner=$${mode_corner#*_}; \
	GRADE_SDC=$(7) PLAIN_LEVEL=$(1) PLAIN_MODE=$$mode PLAIN_CORNER=$$corner PLAIN_DEF=$(4)/layout/final.def PLAIN_SDC=$(6)/$(1).sdc \
	    PLAIN_SDC_NAME="$(if $(7),$(7)$(comma) SHA-256 $$(sha256sum $(7) | cut -c1-12)$(comma) and )constraints/$(1).sdc, SHA-256 $$(sha256sum $(6)/$(1).sdc | cut -c1-12)" \
	    PLAIN_SPEF=$(4)/parasitics/$$corner.spef PLAIN_VIEWS=$(5) PLAIN_OUT=$(3)/sdc/$(1)_$(2).sdc \
	    PLAIN_BUDGETS=$(3)/logs/$(1)_$${mode}_$${corner}.budgets.sdc PLAIN_RECORD=$(3)/logs/$(1)_$(2).tsv \
	    $(TIMING) scripts/plain_sdc.tcl > $(3)/logs/$(1)_$(2).log 2>&1 \
	    || { tail -5 $(3)/logs/$(1)_$(2).log; rm -f $(3)/sdc/$(1)_$(2).sdc; exit 1; }; \
	READ_LEVEL=$(1) READ_MODE=$$mode READ_CORNER=$$corner READ_NETLIST=$(4)/layout/final.v \
	    READ_SPEF=$(4)/parasitics/$$corner.spef READ_PART_LIB=$(5)/epn_part_$$corner.lib \
	    READ_SDC=$(3)/sdc/$(1)_$(2).sdc READ_RECORD=$(3)/logs/$(1)_$(2).tsv READ_SIGNOFF=$(4)/report.json \
	    READ_REPORT=$(3)/logs/$(1)_$(2).read.rpt \
	    sta -no_splash -exit scripts/plain_sdc_read.tcl > $(3)/logs/$(1)_$(2).read.log 2>&1; status=$$?; \
	grep "^plain_sdc_read: \(FAIL\|slack\|setup\|hold\)" $(3)/logs/$(1)_$(2).read.log | sed "s/^plain_sdc_read:/$(1) $(2)/"; \
	[ $$status -eq 0 ] || { rm -f $(3)/sdc/$(1)_$(2).sdc; exit 1; }
endef

$(foreach set,$(HANDOFF_SETS),$(eval $(call handoff_set,$(set),$(call uppercase,$(set)))))

# The sets in the order given. Where both sets of a pair are written, the
# views that differ between them are listed.
# $(call handoff_differences,BEFORE,AFTER,OUT) lists each view as the same
# or differing between two sets.
handoff_differences = \
	if [ -f $(HANDOFF_DIR)/$(1)/MANIFEST.tsv ] && [ -f $(HANDOFF_DIR)/$(2)/MANIFEST.tsv ]; then \
	    awk -F'\t' '/^\#/ { next } FNR == NR { before[$$1] = $$3; next } \
	        { print $$1 "\t" ($$3 == before[$$1] ? "same" : "differs") }' \
	        $(HANDOFF_DIR)/$(1)/MANIFEST.tsv $(HANDOFF_DIR)/$(2)/MANIFEST.tsv > $(HANDOFF_DIR)/$(3); \
	    echo "handoff: $$(grep -c differs $(HANDOFF_DIR)/$(3)) views differ between the $(1) and $(2) sets"; \
	fi

# A pair is compared only when HANDOFF_SETS names both sets, because the
# folder of a set left out may be stale from an older run.
handoff_pair = $(if $(and $(filter $(1),$(HANDOFF_SETS)),$(filter $(2),$(HANDOFF_SETS))),$(call \
    handoff_differences,$(1),$(2),$(3)),true)

handoff:
	@status=0; \
	for set in $(HANDOFF_SETS); do $(MAKE) --no-print-directory handoff-$$set || status=1; done; \
	$(call handoff_pair,frozen,eco,differences.tsv); \
	$(call handoff_pair,eco,eco2,differences_eco2.tsv); \
	$(call handoff_pair,eco2,fast,differences_fast.tsv); \
	exit $$status

# Every view of HANDOFF_VIEWS, in each set and in the table of the
# integration notes, present, of its kind and as in the manifest, taken
# from what the set's sign-off runs judged, and every plain SDC read in
# OpenSTA without a message.
handoff_check = python3 scripts/handoff_check.py --dir $(1) --doc doc/integration.rst \
    --reports $(2) --views $(HANDOFF_VIEWS) > $(3) 2>&1

handoff_reports = $(addsuffix /report.json,$(HANDOFF_$(1)_PART_SIGNOFF) $(HANDOFF_$(1)_TOP_SIGNOFF))

handoff-check:
	@status=0; $(foreach set,$(HANDOFF_SETS),$(call handoff_check,$(HANDOFF_DIR)/$(set),$(call handoff_reports,$(call \
	    uppercase,$(set))),$(HANDOFF_DIR)/check_$(set).log) || status=1; cat $(HANDOFF_DIR)/check_$(set).log;) exit $$status

# The check must pass on the first set of HANDOFF_SETS as it stands, and
# fail on copies of it with one Liberty view removed and with a plain SDC
# replaced by the helper's constraints.
HANDOFF_BAD_DIR     := $(HANDOFF_DIR)/check_bad
HANDOFF_BAD_SET     := $(firstword $(HANDOFF_SETS))
HANDOFF_BAD_REPORTS := $(call handoff_reports,$(call uppercase,$(HANDOFF_BAD_SET)))
handoff-check-bad:
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	$(call handoff_check,$(HANDOFF_DIR)/$(HANDOFF_BAD_SET),$(HANDOFF_BAD_REPORTS),$(HANDOFF_BAD_DIR)/$(HANDOFF_BAD_SET).log) \
	    || { cat $(HANDOFF_BAD_DIR)/$(HANDOFF_BAD_SET).log; exit 1; }
	cp -al $(HANDOFF_DIR)/$(HANDOFF_BAD_SET) $(HANDOFF_BAD_DIR)/missing_view
	rm $(HANDOFF_BAD_DIR)/missing_view/lib/epn_part_TT.lib
	! $(call handoff_check,$(HANDOFF_BAD_DIR)/missing_view,$(HANDOFF_BAD_REPORTS),$(HANDOFF_BAD_DIR)/missing_view.log)
	grep -q "FAIL missing view lib/epn_part_TT.lib" $(HANDOFF_BAD_DIR)/missing_view.log
	cp -al $(HANDOFF_DIR)/$(HANDOFF_BAD_SET) $(HANDOFF_BAD_DIR)/helper_sdc
	rm $(HANDOFF_BAD_DIR)/helper_sdc/sdc/epn_part_func_SS.sdc
	cp constraints/epn_part.sdc $(HANDOFF_BAD_DIR)/helper_sdc/sdc/epn_part_func_SS.sdc
	! $(call handoff_check,$(HANDOFF_BAD_DIR)/helper_sdc,$(HANDOFF_BAD_REPORTS),$(HANDOFF_BAD_DIR)/helper_sdc.log)
	grep -q "FAIL sdc/epn_part_func_SS.sdc still calls at_mean_arrival" $(HANDOFF_BAD_DIR)/helper_sdc.log
	@grep -h "FAIL" $(HANDOFF_BAD_DIR)/*.log
	@echo "handoff-check-bad: the check failed on both bad inputs, as it must"

# ============================================================================
# Partition ECO
# ============================================================================
# The rounding change is laid into the routed, signed-off partition. The
# patched sources are synthesized again, the fan-in cones of the registers
# that the change reaches replace the old ones in the frozen database, and
# only the new cells are placed and their nets routed. The frozen netlist,
# database and DEF are read as they stand and never rebuilt from here.
ECO_SYN_DIR        := $(ECO_DIR)/syn
ECO_PART_DIR       := $(ECO_DIR)/part
ECO_PART_RTL       := $(addprefix $(ECO_SRC)/,$(COMMON_RTL) $(PART_RTL))
ECO_FROZEN_NETLIST := $(SYN_DIR)/epn_part/synth.v
ECO_FROZEN_DB      := $(PART_DIR)/final.odb
ECO_FROZEN_DEF     := $(PART_DIR)/final.def

# The patch reaches the next state of the rounded register alone.
ECO_REGISTERS := u_compute.u_layer_output.u_requant.rounded[*
ECO_LIMIT_PCT := 2
ECO_LEFS      := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
ECO_FUNCTIONS := $(filter-out %_SEQ_RVT_SS_nldm_220123.lib,$(filter %_RVT_SS_nldm_220122.lib.gz %_RVT_SS_nldm_211120.lib.gz,$(CELL_LIBS)))

# $(call eco_frozen_input,FILE) stops a recipe on a missing frozen file.
eco_frozen_input = test -f $(1) || { echo "eco: FAIL no frozen input $(1)"; exit 1; }

# $(call eco_cones,FROZEN,REGISTERS,OUT)
eco_cones = python3 scripts/eco_cones.py --frozen $(1) --new $(ECO_SYN_DIR)/epn_part/synth.v \
    $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_FUNCTIONS)) --registers '$(2)' --out $(3)

.PHONY: eco-synth eco-part eco-gds eco-equivalence eco-cones-bad eco-count-bad eco-signoff

eco-synth:       $(ECO_SYN_DIR)/epn_part/synth.v
eco-part:        $(ECO_PART_DIR)/final.odb
eco-gds:         $(ECO_PART_DIR)/final.gds
eco-equivalence: $(ECO_PART_DIR)/equivalence/verdict.txt

$(ECO_SYN_DIR)/epn_part/synth.v: $(ECO_SRC)/.patched $(call stamp,tools/synth.tcl constraints/epn_part.sdc)
	@mkdir -p $(ECO_SYN_DIR)
	SYNTH_DIR=$(ECO_SYN_DIR) RTL_FILES="$(ECO_PART_RTL)" RTL_PARAMETERS="$(PART_PARAMETERS)" $(SYNTH) part \
	    > $(ECO_SYN_DIR)/epn_part.log 2>&1 || { tail -20 $(ECO_SYN_DIR)/epn_part.log; exit 1; }
	@cat $(ECO_SYN_DIR)/epn_part/summary.txt

$(ECO_PART_DIR)/cones.tcl: $(call stamp,$(ECO_SYN_DIR)/epn_part/synth.v scripts/eco_cones.py)
	@mkdir -p $(ECO_PART_DIR)
	@$(call eco_frozen_input,$(ECO_FROZEN_NETLIST))
	$(call eco_cones,$(ECO_FROZEN_NETLIST),$(ECO_REGISTERS),$@)

# The cone script must fail on a missing netlist and on a register list
# that leaves out registers whose next state changed.
ECO_CONES_BAD_DIR := $(ECO_DIR)/cones_bad
eco-cones-bad: $(ECO_SYN_DIR)/epn_part/synth.v
	@rm -rf $(ECO_CONES_BAD_DIR) && mkdir -p $(ECO_CONES_BAD_DIR)
	@$(call eco_frozen_input,$(ECO_FROZEN_NETLIST))
	! $(call eco_cones,$(ECO_CONES_BAD_DIR)/missing.v,$(ECO_REGISTERS),$(ECO_CONES_BAD_DIR)/missing.tcl) \
	    > $(ECO_CONES_BAD_DIR)/missing.log 2>&1
	grep -q "FAIL no netlist $(ECO_CONES_BAD_DIR)/missing.v" $(ECO_CONES_BAD_DIR)/missing.log
	! $(call eco_cones,$(ECO_FROZEN_NETLIST),u_compute.u_layer_output.u_requant.rounded_shift[*,$(ECO_CONES_BAD_DIR)/short.tcl) \
	    > $(ECO_CONES_BAD_DIR)/short.log 2>&1
	grep -q "FAIL .* registers off the list change their next state" $(ECO_CONES_BAD_DIR)/short.log
	@grep -h "FAIL" $(ECO_CONES_BAD_DIR)/*.log
	@echo "eco-cones-bad: the cone script failed on both bad inputs, as it must"

# The stage fails, and its database is deleted, when the count reaches the
# limit.
$(ECO_PART_DIR)/final.odb: $(call stamp,$(ECO_PART_DIR)/cones.tcl constraints/epn_part.sdc flow/part/setup.tcl \
        flow/part/corners.tcl flow/part/eco.tcl $(ECO_HOOK) scripts/eco_count.py)
	@$(call eco_frozen_input,$(ECO_FROZEN_DB))
	@$(call eco_frozen_input,$(ECO_FROZEN_DEF))
	PART_DIR=$(ECO_PART_DIR) ECO_START=$(ECO_FROZEN_DB) ECO_CONES=$(ECO_PART_DIR)/cones.tcl LAYOUT_HOOK=$(ECO_HOOK) \
	    $(LAYOUT) flow/part/eco.tcl > $(ECO_PART_DIR)/eco.log 2>&1 || { tail -20 $(ECO_PART_DIR)/eco.log; exit 1; }
	@grep "^eco:" $(ECO_PART_DIR)/eco.log
	python3 scripts/eco_count.py --frozen $(ECO_FROZEN_DEF) --eco $(ECO_PART_DIR)/final.def \
	    --limit-pct $(ECO_LIMIT_PCT) --list $(ECO_PART_DIR)/count.txt > $(ECO_PART_DIR)/count.log; \
	    status=$$?; cat $(ECO_PART_DIR)/count.log; exit $$status

$(ECO_PART_DIR)/final.gds: $(call stamp,$(ECO_PART_DIR)/final.odb scripts/def_to_gds.py)
	klayout -zz -r scripts/def_to_gds.py -rd def=$(ECO_PART_DIR)/final.def -rd out=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(ECO_PART_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO_PART_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(ECO_PART_DIR)/gds.log

# Routed ECO netlist against the patched RTL, with scan held off.
$(ECO_PART_DIR)/equivalence/verdict.txt: $(ECO_SRC)/.patched \
        $(call stamp,$(ECO_PART_DIR)/final.odb $(ECO_SYN_DIR)/epn_part/synth.v)
	$(call prove_partition,$(ECO_PART_DIR)/equivalence,$(ECO_PART_RTL),$(ECO_PART_DIR)/final.v,$(ECO_SYN_DIR)/epn_part/stages)

# The count must fail on a missing DEF and on the frozen placed DEF, which
# lacks the clock tree and every later repair.
ECO_BAD_DIR := $(ECO_DIR)/count_bad
eco-count-bad:
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	@$(call eco_frozen_input,$(ECO_FROZEN_DEF))
	! python3 scripts/eco_count.py --frozen $(ECO_FROZEN_DEF) --eco $(ECO_BAD_DIR)/missing.def \
	    --limit-pct $(ECO_LIMIT_PCT) > $(ECO_BAD_DIR)/missing.log 2>&1
	grep -q "FAIL no DEF $(ECO_BAD_DIR)/missing.def" $(ECO_BAD_DIR)/missing.log
	! python3 scripts/eco_count.py --frozen $(ECO_FROZEN_DEF) --eco $(PART_DIR)/2_place.def \
	    --limit-pct $(ECO_LIMIT_PCT) > $(ECO_BAD_DIR)/placed.log 2>&1
	grep -q "FAIL .* % of the partition, limit under $(ECO_LIMIT_PCT) %" $(ECO_BAD_DIR)/placed.log
	@grep -h "FAIL" $(ECO_BAD_DIR)/*.log
	@echo "eco-count-bad: the count failed on both bad inputs, as it must"

# The whole sign-off of the ECO database, against the frozen one.
eco-signoff: $(ECO_PART_DIR)/final.gds $(ECO_PART_DIR)/equivalence/verdict.txt $(ECO_DIR)/design_part.json
	signoff run signoff/epn_part_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff_part \
	    > $(ECO_DIR)/signoff_part.log 2>&1; status=$$?; tail -3 $(ECO_DIR)/signoff_part.log; exit $$status

# ============================================================================
# Top reassembly after the ECO
# ============================================================================
# The top is put together again on views written from the ECO partition,
# with the frozen top's die, copies, pins, grid and clock tree. Its wiring is
# kept unless the new views break setup or hold, and only then repaired in
# place. The frozen top and the ECO partition are read as they stand: they
# are named by absolute path, so that no rule here starts the stages that
# write them.
ECO_VIEWS_DIR  := $(ECO_DIR)/part_views
ECO_TOP_DIR    := $(ECO_DIR)/top
ECO_CHECK_DIR  := $(ECO_TOP_DIR)/checks
ECO_PART_DB    := $(abspath $(ECO_PART_DIR)/final.odb)
ECO_PART_GDS   := $(abspath $(ECO_PART_DIR)/final.gds)
ECO_PART_SPEF  := $(ECO_VIEWS_DIR)/epn_part.spef
ECO_TOP_START  := $(abspath $(TOP_DIR)/final.odb)
ECO_TOP_SPEF   := $(abspath $(TOP_DIR)/final.spef)
ECO_FROZEN_LEF := $(abspath $(TREE_VIEWS_DIR)/epn_part.lef)
ECO_VIEWS      := $(ECO_VIEWS_DIR)/epn_part.lef $(foreach corner,$(TREE_CORNERS),$(ECO_VIEWS_DIR)/epn_part_$(corner).lib)
ECO_VIEW_INPUTS := $(ECO_PART_DB) $(ECO_PART_SPEF) constraints/epn_part.sdc flow/top/setup.tcl flow/top/part_views.tcl

.PHONY: eco-top-views eco-top eco-top-gds eco-lef-check-bad eco-signoff-top

eco-top-views: $(ECO_VIEWS) $(ECO_VIEWS_DIR)/lef_check.log
eco-top:       $(ECO_TOP_DIR)/final.odb
eco-top-gds:   $(ECO_TOP_DIR)/final.gds

# Extracted as the partition's route stage extracts, because the frozen
# views were written from that stage's parasitics.
$(ECO_PART_SPEF): $(call stamp,$(ECO_PART_DB) constraints/epn_part.sdc flow/part/setup.tcl flow/part/corners.tcl \
        flow/top/eco_parasitics.tcl $(ECO_HOOK))
	@mkdir -p $(ECO_VIEWS_DIR)
	PART_DIR=$(ECO_VIEWS_DIR) ECO_PART_DB=$(ECO_PART_DB) ECO_PART_SPEF=$@ LAYOUT_HOOK=$(ECO_HOOK) \
	    $(LAYOUT) flow/top/eco_parasitics.tcl > $(ECO_VIEWS_DIR)/parasitics.log 2>&1 \
	    || { tail -20 $(ECO_VIEWS_DIR)/parasitics.log; exit 1; }
	@grep "^eco_parasitics:" $(ECO_VIEWS_DIR)/parasitics.log

# One session a corner, as for the frozen views. The slow corner's session
# also writes the abstract.
define eco_part_view
	VIEWS_DIR=$(ECO_VIEWS_DIR) CORNER=$(1) PART_DB=$(ECO_PART_DB) PART_SPEF=$(ECO_PART_SPEF) PART_TREE_BUILT=1 \
	    $(LAYOUT) flow/top/part_views.tcl > $(ECO_VIEWS_DIR)/views_$(1).log 2>&1 \
	    || { tail -20 $(ECO_VIEWS_DIR)/views_$(1).log; exit 1; }
endef

$(ECO_VIEWS_DIR)/epn_part_SS.lib $(ECO_VIEWS_DIR)/epn_part.lef &: $(call stamp,$(ECO_VIEW_INPUTS))
	$(call eco_part_view,SS)

ECO_OTHER_VIEWS := $(foreach corner,$(filter-out SS,$(TREE_CORNERS)),$(ECO_VIEWS_DIR)/epn_part_$(corner).lib)
$(ECO_OTHER_VIEWS): $(ECO_VIEWS_DIR)/epn_part_%.lib: $(call stamp,$(ECO_VIEW_INPUTS))
	$(call eco_part_view,$*)

# The ECO must leave the abstract's outline and pins exactly as the frozen
# top was built on. Obstructions are left out of the comparison.
lef_abstract = grep -v '^\#' $(1) | sed '/^  OBS$$/,/^  END$$/d'

# $(call lef_check,LEF,FROZEN,LOG)
lef_check = ( for lef in $(1) $(2); do \
        [ -s $$lef ] || { echo "eco_lef: FAIL no LEF at $$lef"; exit 1; }; \
        grep -q '^  SIZE ' $$lef && grep -q '^  PIN ' $$lef || { echo "eco_lef: FAIL no outline or pins in $$lef"; exit 1; }; \
    done; \
    if diff <($(call lef_abstract,$(1))) <($(call lef_abstract,$(2))) > $(3).diff; then \
        echo "eco_lef: outline and $$(grep -c '^  PIN ' $(1)) pins of $(1) equal those of $(2)"; \
    else \
        echo "eco_lef: FAIL outline or pins of $(1) differ from $(2), $$(grep -c '^[<>]' $(3).diff) lines"; exit 1; \
    fi ) > $(3) 2>&1

$(ECO_VIEWS_DIR)/lef_check.log: $(ECO_VIEWS_DIR)/epn_part.lef $(ECO_FROZEN_LEF)
	@$(call lef_check,$(ECO_VIEWS_DIR)/epn_part.lef,$(ECO_FROZEN_LEF),$@.tmp); status=$$?; cat $@.tmp; \
	    [ $$status -eq 0 ] && mv $@.tmp $@

# The check must fail on a missing LEF, on a pin moved 0.144 um along the
# edge and on an outline one site wider.
ECO_LEF_BAD_DIR := $(ECO_VIEWS_DIR)/lef_bad
eco-lef-check-bad:
	@rm -rf $(ECO_LEF_BAD_DIR) && mkdir -p $(ECO_LEF_BAD_DIR)
	! $(call lef_check,$(ECO_LEF_BAD_DIR)/missing.lef,$(ECO_FROZEN_LEF),$(ECO_LEF_BAD_DIR)/missing.log)
	grep -q "FAIL no LEF at $(ECO_LEF_BAD_DIR)/missing.lef" $(ECO_LEF_BAD_DIR)/missing.log
	sed '0,/RECT  194.976 0 195 0.288 ;/s//RECT  195.12 0 195.144 0.288 ;/' $(ECO_FROZEN_LEF) > $(ECO_LEF_BAD_DIR)/moved_pin.lef
	! $(call lef_check,$(ECO_LEF_BAD_DIR)/moved_pin.lef,$(ECO_FROZEN_LEF),$(ECO_LEF_BAD_DIR)/moved_pin.log)
	grep -q "FAIL outline or pins of .* differ from .*, 2 lines" $(ECO_LEF_BAD_DIR)/moved_pin.log
	sed 's/^  SIZE 214.152 BY /  SIZE 214.206 BY /' $(ECO_FROZEN_LEF) > $(ECO_LEF_BAD_DIR)/wide.lef
	! $(call lef_check,$(ECO_LEF_BAD_DIR)/wide.lef,$(ECO_FROZEN_LEF),$(ECO_LEF_BAD_DIR)/wide.log)
	grep -q "FAIL outline or pins of .* differ from .*, 2 lines" $(ECO_LEF_BAD_DIR)/wide.log
	@grep -h "FAIL" $(ECO_LEF_BAD_DIR)/*.log
	@echo "eco-lef-check-bad: the check failed on every bad input, as it must"

# The frozen top's extraction prices the wires during the stage, and its
# own extraction is written at the end.
$(ECO_TOP_DIR)/final.odb: $(ECO_VIEWS_DIR)/lef_check.log $(call stamp,$(ECO_TOP_START) $(ECO_TOP_SPEF) $(ECO_VIEWS) \
        constraints/epn_top.sdc flow/top/setup.tcl flow/top/corners.tcl flow/top/eco.tcl $(TOP_ROUTE_HOOK))
	@mkdir -p $(ECO_TOP_DIR)
	TOP_DIR=$(ECO_TOP_DIR) TREE_VIEWS_DIR=$(ECO_VIEWS_DIR) ECO_TOP_START=$(ECO_TOP_START) ECO_TOP_SPEF=$(ECO_TOP_SPEF) \
	    LAYOUT_HOOK=$(TOP_ROUTE_HOOK) $(LAYOUT) flow/top/eco.tcl > $(ECO_TOP_DIR)/eco.log 2>&1 \
	    || { tail -20 $(ECO_TOP_DIR)/eco.log; exit 1; }
	@grep "^eco_top:" $(ECO_TOP_DIR)/eco.log

# The partition copies take the ECO partition's GDS.
$(ECO_TOP_DIR)/final.gds: $(call stamp,$(ECO_TOP_DIR)/final.odb $(ECO_PART_GDS) $(ECO_VIEWS_DIR)/epn_part.lef scripts/def_to_gds.py)
	klayout -zz -r scripts/def_to_gds.py -rd def=$(ECO_TOP_DIR)/final.def -rd out=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd block_lef=$(ECO_VIEWS_DIR)/epn_part.lef \
	    -rd block_gds=$(ECO_PART_GDS) > $(ECO_TOP_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO_TOP_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(ECO_TOP_DIR)/gds.log

# The whole sign-off of the reassembled top, after the ECO partition's. Its
# design description is built here, since nothing earlier in a clean build
# writes it.
eco-signoff-top: $(ECO_TOP_DIR)/final.gds $(ECO_VIEWS) $(ECO_DIR)/design_top.json
	@for input in $(ECO_DIR)/design_top.json $(ECO_DIR)/signoff_part/report.json; do \
	    test -s $$input || { echo "eco: FAIL no $$input"; exit 1; }; \
	done
	signoff run signoff/epn_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff_top \
	    > $(ECO_TOP_DIR)/signoff.log 2>&1; status=$$?; tail -3 $(ECO_TOP_DIR)/signoff.log; exit $$status

# Without a repair the reassembled DEF must equal the frozen one. It then
# stands in for the pins, outline, placement and wiring that sign-off's
# frozen check does not compare against the final layout itself.
# $(call same_def,DEF,FROZEN,LOG)
same_def = ( for def in $(1) $(2); do [ -s $$def ] || { echo "eco_same: FAIL no DEF at $$def"; exit 1; }; done; \
    if cmp -s $(1) $(2); then \
        echo "eco_same: $(1) equals $(2), $$(wc -l < $(1)) lines"; \
    else \
        echo "eco_same: FAIL $(1) differs from $(2) from line $$(cmp $(1) $(2) | sed -n 's/.* line \([0-9]*\)$$/\1/p')"; \
        exit 1; \
    fi ) > $(3) 2>&1

.PHONY: eco-top-same eco-top-same-bad eco-slot-latency eco-slot-latency-bad eco-signoff-checks

eco-top-same:
	@mkdir -p $(ECO_CHECK_DIR)
	@$(call same_def,$(ECO_TOP_DIR)/final.def,$(abspath $(TOP_DIR)/final.def),$(ECO_CHECK_DIR)/same.log); \
	    status=$$?; cat $(ECO_CHECK_DIR)/same.log; exit $$status

# It must fail on a missing DEF and on one cell moved by one site.
ECO_SAME_BAD_DIR := $(ECO_CHECK_DIR)/same_bad
eco-top-same-bad:
	@rm -rf $(ECO_SAME_BAD_DIR) && mkdir -p $(ECO_SAME_BAD_DIR)
	! $(call same_def,$(ECO_SAME_BAD_DIR)/missing.def,$(abspath $(TOP_DIR)/final.def),$(ECO_SAME_BAD_DIR)/missing.log)
	grep -q "FAIL no DEF at $(ECO_SAME_BAD_DIR)/missing.def" $(ECO_SAME_BAD_DIR)/missing.log
	awk '!moved && /\+ PLACED \( [0-9]+ [0-9]+ \)/ { match($$0, /\+ PLACED \( [0-9]+/); \
	    x = substr($$0, RSTART + 11, RLENGTH - 11); sub(/\+ PLACED \( [0-9]+/, "+ PLACED ( " x + 54); moved = 1 } 1' \
	    $(ECO_TOP_DIR)/final.def > $(ECO_SAME_BAD_DIR)/moved.def
	! $(call same_def,$(ECO_SAME_BAD_DIR)/moved.def,$(abspath $(TOP_DIR)/final.def),$(ECO_SAME_BAD_DIR)/moved.log)
	grep -q "FAIL .*/moved.def differs from .* from line [0-9]" $(ECO_SAME_BAD_DIR)/moved.log
	@rm -f $(ECO_SAME_BAD_DIR)/moved.def
	@grep -h "FAIL" $(ECO_SAME_BAD_DIR)/*.log
	@echo "eco-top-same-bad: the check failed on both bad inputs, as it must"

# Slot-to-symbol latency of the patched RTL, from the bench's workload run.
# The ECO must leave it at the frozen design's 6 cycles (Coppermine-EPN
# Specification, section 5.1).
SLOT_LATENCY_CYCLES := 6
ECO_SLOT_DIR        := $(ECO_CHECK_DIR)/slot

# $(call slot_latency,LOG,OUT)
slot_latency = ( [ -s $(1) ] || { echo "slot_latency: FAIL no workload log at $(1)"; exit 1; }; \
    figure=$$(sed -n 's/^FIGURE slot_latency_cycles //p' $(1)); \
    [[ "$$figure" =~ ^[0-9]+$$ ]] || { echo "slot_latency: FAIL no single slot_latency_cycles figure in $(1)"; exit 1; }; \
    [ $$figure -eq $(SLOT_LATENCY_CYCLES) ] \
        || { echo "slot_latency: FAIL $$figure cycles, the frozen design takes $(SLOT_LATENCY_CYCLES)"; exit 1; }; \
    echo "slot_latency: $$figure cycles from slot to symbol, as in the frozen design" ) > $(2) 2>&1

eco-slot-latency:
	@mkdir -p $(ECO_SLOT_DIR)
	@$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(ECO_SLOT_DIR)) \
	    BENCH_RUNS=+test=workload > $(ECO_SLOT_DIR)/bench.log 2>&1; status=$$?; cat $(ECO_SLOT_DIR)/bench.log; \
	    [ $$status -eq 0 ] || exit 1
	@$(call slot_latency,$(ECO_SLOT_DIR)/logs/test=workload.log,$(ECO_SLOT_DIR)/latency.log); \
	    status=$$?; cat $(ECO_SLOT_DIR)/latency.log; exit $$status

# It must fail on a missing log, on a log without the figure and on a
# latency one cycle longer.
ECO_SLOT_BAD_DIR := $(ECO_SLOT_DIR)/bad
eco-slot-latency-bad:
	@rm -rf $(ECO_SLOT_BAD_DIR) && mkdir -p $(ECO_SLOT_BAD_DIR)
	! $(call slot_latency,$(ECO_SLOT_BAD_DIR)/missing.log,$(ECO_SLOT_BAD_DIR)/missing.out)
	grep -q "FAIL no workload log" $(ECO_SLOT_BAD_DIR)/missing.out
	grep -v '^FIGURE slot_latency_cycles ' $(ECO_SLOT_DIR)/logs/test=workload.log > $(ECO_SLOT_BAD_DIR)/no_figure.log
	! $(call slot_latency,$(ECO_SLOT_BAD_DIR)/no_figure.log,$(ECO_SLOT_BAD_DIR)/no_figure.out)
	grep -q "FAIL no single slot_latency_cycles figure" $(ECO_SLOT_BAD_DIR)/no_figure.out
	sed 's/^FIGURE slot_latency_cycles .*/FIGURE slot_latency_cycles $(shell echo $$(($(SLOT_LATENCY_CYCLES) + 1)))/' \
	    $(ECO_SLOT_DIR)/logs/test=workload.log > $(ECO_SLOT_BAD_DIR)/longer.log
	! $(call slot_latency,$(ECO_SLOT_BAD_DIR)/longer.log,$(ECO_SLOT_BAD_DIR)/longer.out)
	grep -q "FAIL $(shell echo $$(($(SLOT_LATENCY_CYCLES) + 1))) cycles" $(ECO_SLOT_BAD_DIR)/longer.out
	@grep -h "FAIL" $(ECO_SLOT_BAD_DIR)/*.out
	@echo "eco-slot-latency-bad: the check failed on every bad input, as it must"

# The project's own checks of the sign-off stage, run on the ECO design by
# the same targets: flat timing and clock skew on the ECO sign-off runs'
# netlists and parasitics, the netlist checks and the scan shift on the
# routed ECO netlists, the drop sum of both ECO sign-off reports, the
# four-state reset simulation and the slot latency on the patched RTL, and
# the top's floorplan check on the ECO abstract. Layout folders are given
# by absolute path, so that the targets never start a layout rule there.
ECO_SIGNOFF_PART := $(ECO_DIR)/signoff_part
ECO_SIGNOFF_TOP  := $(ECO_DIR)/signoff_top
ECO_SIGNOFF_LINK := $(ECO_CHECK_DIR)/signoff

ECO_ROUTED_CHECKS := FLAT_DIR=$(ECO_CHECK_DIR)/flat \
                     FLAT_PART_NETLIST=$(ECO_SIGNOFF_PART)/layout/final.v \
                     FLAT_TOP_NETLIST=$(ECO_SIGNOFF_TOP)/layout/final.v \
                     FLAT_PART_SPEF=$(ECO_SIGNOFF_PART)/parasitics/CORNER.spef \
                     FLAT_TOP_SPEF=$(ECO_SIGNOFF_TOP)/parasitics/CORNER.spef

ECO_ROUTED_NETLISTS := NETLIST_CHECK_DIR=$(ECO_CHECK_DIR)/netlist \
                       CHECK_PART_NETLIST=$(ECO_PART_DIR)/final.v CHECK_TOP_NETLIST=$(ECO_TOP_DIR)/final.v

ECO_LAYOUT_DIRS := PART_DIR=$(abspath $(ECO_PART_DIR)) TOP_DIR=$(abspath $(ECO_TOP_DIR))

eco-signoff-checks:
	@mkdir -p $(ECO_SIGNOFF_LINK)
	@ln -sfn $(abspath $(ECO_SIGNOFF_PART)) $(ECO_SIGNOFF_LINK)/epn_part
	@ln -sfn $(abspath $(ECO_SIGNOFF_TOP)) $(ECO_SIGNOFF_LINK)/epn_top
	@status=0; \
	for check in eco-top-same eco-top-same-bad eco-lef-check-bad; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory -o $(abspath $(ECO_TOP_DIR))/final.odb top-check-routed $(ECO_LAYOUT_DIRS) \
	    VIEWS_DIR=$(abspath $(ECO_VIEWS_DIR)) || status=1; \
	$(MAKE) --no-print-directory ir-drop-sum SIGNOFF_OUT=$(ECO_SIGNOFF_LINK) || status=1; \
	for check in flat-timing clock-skew; do \
	    $(MAKE) --no-print-directory $$check $(ECO_ROUTED_CHECKS) || status=1; \
	done; \
	for check in vt-share gather-latency; do \
	    $(MAKE) --no-print-directory $$check $(ECO_ROUTED_NETLISTS) || status=1; \
	done; \
	$(MAKE) --no-print-directory top-scan-sim-routed $(ECO_LAYOUT_DIRS) SCAN_DIR=$(ECO_CHECK_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk -f $(CURDIR)/tools/sim.mk sim-xcheck \
	    SIM_DIR=$(abspath $(ECO_CHECK_DIR))/xcheck || status=1; \
	for check in eco-slot-latency eco-slot-latency-bad; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ============================================================================
# Layout analysis
# ============================================================================
# The rules read the layouts as they stand and never name them as
# prerequisites, so that no analysis starts a layout step. A missing file
# fails the script instead. The paths are variables, so that a later ECO can
# be passed in on the command line.
ANALYSIS_DIR    := build/analysis
LAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# ----------------------------------------------------------------------------
# Layer XOR of two GDS files
# ----------------------------------------------------------------------------
# Flat tiles on 4 threads gave the same table as hierarchical regions on
# frozen against release 1.0, in 61 to 73 s against 341 s.
MASKS_DIR         := $(ANALYSIS_DIR)/masks
MASKS_BAD_DIR     := $(ANALYSIS_DIR)/masks_bad
MASKS_FROZEN_GDS   = $(PART_DIR)/final.gds
MASKS_RELEASE_GDS  = $(ECO_PART_DIR)/final.gds
MASKS_BEFORE_GDS  ?= $(MASKS_FROZEN_GDS)
MASKS_AFTER_GDS   ?= $(MASKS_RELEASE_GDS)
MASKS_MODE        ?= tiled

# $(call masks_diff,BEFORE,AFTER,LOG,OPTIONS)
masks_diff = $(LAYOUT_PYTHON) scripts/gds_layer_diff.py $(1) $(2) --mode $(MASKS_MODE) --threads 4 $(4) > $(3) 2>&1

.PHONY: masks-diff masks-diff-bad

masks-diff:
	@mkdir -p $(MASKS_DIR)
	@start=$$SECONDS; \
	$(call masks_diff,$(MASKS_BEFORE_GDS),$(MASKS_AFTER_GDS),$(MASKS_DIR)/layers.log); status=$$?; \
	    cat $(MASKS_DIR)/layers.log; echo "masks-diff: $$((SECONDS - start)) s, exit $$status"; exit $$status

# The comparison must fail on a missing and a cut GDS, and on frozen
# against release 1.0 under --base-must-match, since the first ECO added
# cells.
masks-diff-bad:
	@rm -rf $(MASKS_BAD_DIR) && mkdir -p $(MASKS_BAD_DIR)
	! $(call masks_diff,$(MASKS_BAD_DIR)/missing.gds,$(MASKS_RELEASE_GDS),$(MASKS_BAD_DIR)/missing.log)
	grep -q "FAIL no GDS at $(MASKS_BAD_DIR)/missing.gds" $(MASKS_BAD_DIR)/missing.log
	head -c 1000000 $(MASKS_FROZEN_GDS) > $(MASKS_BAD_DIR)/cut.gds
	! $(call masks_diff,$(MASKS_BAD_DIR)/cut.gds,$(MASKS_RELEASE_GDS),$(MASKS_BAD_DIR)/cut.log)
	grep -q "FAIL GDS $(MASKS_BAD_DIR)/cut.gds cannot be read" $(MASKS_BAD_DIR)/cut.log
	! $(call masks_diff,$(MASKS_FROZEN_GDS),$(MASKS_RELEASE_GDS),$(MASKS_BAD_DIR)/base.log,--base-must-match)
	grep -q "FAIL [0-9]* base layers differ: .*Active drawing (11/0)" $(MASKS_BAD_DIR)/base.log
	@grep -h "FAIL" $(MASKS_BAD_DIR)/*.log
	@echo "masks-diff-bad: the comparison failed on every bad input, as it must"

# ----------------------------------------------------------------------------
# Spare block distances
# ----------------------------------------------------------------------------
SPARE_DIR     := $(ANALYSIS_DIR)/spares
SPARE_BAD_DIR := $(ANALYSIS_DIR)/spares_bad
SPARE_DEF     ?= $(ECO_PART_DIR)/final.def
SPARE_UNITS   ?= u_compute.u_layer_output.u_requant

# $(call spare_distance,DEF,LOG)
spare_distance = python3 scripts/spare_distance.py --def $(1) --unit $(SPARE_UNITS) > $(2) 2>&1

.PHONY: spare-distance spare-distance-bad

ifeq ($(GRADE),fast)
# The 833 ps grade spreads its spares, so its distance figure is the reach
# from every standard cell to the nearest spare cluster, on the routed
# layouts of both levels.
spare-distance:
	@$(MAKE) --no-print-directory spare-reach SPARE_REACH_STAGE=final

spare-distance-bad:
	@$(MAKE) --no-print-directory spare-reach-bad SPARE_REACH_STAGE=final
else
spare-distance:
	@mkdir -p $(SPARE_DIR)
	@start=$$SECONDS; \
	$(call spare_distance,$(SPARE_DEF),$(SPARE_DIR)/distance.log); status=$$?; \
	    cat $(SPARE_DIR)/distance.log; echo "spare-distance: $$((SECONDS - start)) s, exit $$status"; exit $$status

# The report must fail on a missing DEF, on one without spare cells and on
# one with a cell that no LEF sizes.
spare-distance-bad:
	@rm -rf $(SPARE_BAD_DIR) && mkdir -p $(SPARE_BAD_DIR)
	! $(call spare_distance,$(SPARE_BAD_DIR)/missing.def,$(SPARE_BAD_DIR)/missing.log)
	grep -q "FAIL no DEF at $(SPARE_BAD_DIR)/missing.def" $(SPARE_BAD_DIR)/missing.log
	sed 's/^\( *- \)spare_/\1extra_/' $(SPARE_DEF) > $(SPARE_BAD_DIR)/no_spares.def
	! $(call spare_distance,$(SPARE_BAD_DIR)/no_spares.def,$(SPARE_BAD_DIR)/no_spares.log)
	grep -q "FAIL no spare_\* instance in" $(SPARE_BAD_DIR)/no_spares.log
	sed '0,/ SDFHx1_ASAP7_75t_R /s// SDFHx1_ASAP7_75t_XL /' $(SPARE_DEF) > $(SPARE_BAD_DIR)/unknown_cell.def
	! $(call spare_distance,$(SPARE_BAD_DIR)/unknown_cell.def,$(SPARE_BAD_DIR)/unknown_cell.log)
	grep -q "FAIL no LEF size for SDFHx1_ASAP7_75t_XL" $(SPARE_BAD_DIR)/unknown_cell.log
	@grep -h "FAIL" $(SPARE_BAD_DIR)/*.log
	@echo "spare-distance-bad: the report failed on every bad input, as it must"
endif

# ----------------------------------------------------------------------------
# Clock tree and repair cells
# ----------------------------------------------------------------------------
# The frozen set is checked against the count line of its clock tree log.
# An ECO set is counted against the frozen DEF that it started from.
CENSUS_DIR            := $(ANALYSIS_DIR)/repairs
CENSUS_BAD_DIR        := $(ANALYSIS_DIR)/repairs_bad
CENSUS_FROZEN_NETLIST ?= $(PART_DIR)/final.v
CENSUS_FROZEN_DEF     ?= $(PART_DIR)/final.def
CENSUS_PLACED_DEF     ?= $(PART_DIR)/2_place.def
CENSUS_CTS_DEF        ?= $(PART_DIR)/3_cts.def
CENSUS_CTS_LOG        ?= $(PART_DIR)/3_cts.log
CENSUS_ECO_NETLIST    ?= $(ECO_PART_DIR)/final.v
CENSUS_ECO_DEF        ?= $(ECO_PART_DIR)/final.def
CENSUS_ECO_START_DEF  ?= $(PART_DIR)/final.def

# $(call repair_census,NETLIST,DEF,LOG,OPTIONS)
repair_census = python3 scripts/repair_census.py --netlist $(1) --def $(2) $(4) > $(3) 2>&1
census_stages = --placed-def $(1) --cts-def $(2) --cts-log $(CENSUS_CTS_LOG)

.PHONY: repair-census repair-census-bad

repair-census:
	@mkdir -p $(CENSUS_DIR)
	@start=$$SECONDS; status=0; \
	$(call repair_census,$(CENSUS_FROZEN_NETLIST),$(CENSUS_FROZEN_DEF),$(CENSUS_DIR)/frozen.log,\
	    $(call census_stages,$(CENSUS_PLACED_DEF),$(CENSUS_CTS_DEF))) || status=1; \
	$(call repair_census,$(CENSUS_ECO_NETLIST),$(CENSUS_ECO_DEF),$(CENSUS_DIR)/eco.log,\
	    --frozen-def $(CENSUS_ECO_START_DEF)) || status=1; \
	    cat $(CENSUS_DIR)/frozen.log $(CENSUS_DIR)/eco.log; \
	    echo "repair-census: $$((SECONDS - start)) s, exit $$status"; exit $$status

# The census must fail on a missing netlist, on a netlist read with the DEF
# of another layout, and on the placed DEF given as the clock tree's, whose
# counts then disagree with the log.
repair-census-bad:
	@rm -rf $(CENSUS_BAD_DIR) && mkdir -p $(CENSUS_BAD_DIR)
	! $(call repair_census,$(CENSUS_BAD_DIR)/missing.v,$(CENSUS_FROZEN_DEF),$(CENSUS_BAD_DIR)/missing.log)
	grep -q "FAIL no netlist at $(CENSUS_BAD_DIR)/missing.v" $(CENSUS_BAD_DIR)/missing.log
	! $(call repair_census,$(CENSUS_FROZEN_NETLIST),$(CENSUS_ECO_DEF),$(CENSUS_BAD_DIR)/mixed.log)
	grep -q "FAIL netlist and DEF differ" $(CENSUS_BAD_DIR)/mixed.log
	! $(call repair_census,$(CENSUS_FROZEN_NETLIST),$(CENSUS_FROZEN_DEF),$(CENSUS_BAD_DIR)/stages.log,\
	    $(call census_stages,$(CENSUS_PLACED_DEF),$(CENSUS_PLACED_DEF)))
	grep -q "FAIL the DEFs give 0 and 0" $(CENSUS_BAD_DIR)/stages.log
	@grep -h "FAIL" $(CENSUS_BAD_DIR)/*.log
	@echo "repair-census-bad: the census failed on every bad input, as it must"

# ============================================================================
# Metal-only ECO of the partition
# ============================================================================
# The mean rounding change is laid into the routed partition of release 1.0
# in metal and via layers alone. The patched sources are synthesized again
# for the equivalence proof, the carry that changes is cut out of the
# rounding cone, and placed spare cells are wired in its place. No cell is
# added, removed, moved or resized. The database of release 1.0 is read as
# it stands, by absolute path, and never rebuilt from here.
ECO2_SYN_DIR    := $(ECO2_DIR)/syn
ECO2_PART_DIR   := $(ECO2_DIR)/part
ECO2_PART_RTL   := $(addprefix $(ECO2_SRC)/,$(COMMON_RTL) $(PART_RTL))
ECO2_START_DB   := $(abspath $(ECO_PART_DIR)/final.odb)
ECO2_START_DEF  := $(abspath $(ECO_PART_DIR)/final.def)
ECO2_START_V    := $(abspath $(ECO_PART_DIR)/final.v)
ECO2_START_GDS  := $(abspath $(ECO_PART_DIR)/final.gds)
ECO2_REGISTERS  := u_compute.u_layer_output.means[*
ECO2_FORMS      := flow/part/mean_rounding.forms
ECO2_FORM       ?= ao22_nand

# $(call eco2_patch,NETLIST,REGISTERS,FORM,OUT)
eco2_patch = python3 scripts/eco_metal.py --netlist $(1) --def $(ECO2_START_DEF) \
    --new $(ECO2_SYN_DIR)/epn_part/synth.v $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_FUNCTIONS)) \
    --registers '$(2)' --forms $(ECO2_FORMS) --form $(3) --out $(4)

.PHONY: eco2-synth eco2-part eco2-gds eco2-equivalence eco2-patch-bad eco2-masks eco2-image eco2-signoff

eco2-synth:       $(ECO2_SYN_DIR)/epn_part/synth.v
eco2-part:        $(ECO2_PART_DIR)/final.odb
eco2-gds:         $(ECO2_PART_DIR)/final.gds
eco2-equivalence: $(ECO2_PART_DIR)/equivalence/verdict.txt
eco2-masks:       $(ECO2_PART_DIR)/masks.log

$(ECO2_SYN_DIR)/epn_part/synth.v: $(ECO2_SRC)/.patched $(call stamp,tools/synth.tcl constraints/epn_part.sdc)
	@mkdir -p $(ECO2_SYN_DIR)
	SYNTH_DIR=$(ECO2_SYN_DIR) RTL_FILES="$(ECO2_PART_RTL)" RTL_PARAMETERS="$(PART_PARAMETERS)" $(SYNTH) part \
	    > $(ECO2_SYN_DIR)/epn_part.log 2>&1 || { tail -20 $(ECO2_SYN_DIR)/epn_part.log; exit 1; }
	@cat $(ECO2_SYN_DIR)/epn_part/summary.txt

# The patch: the changed registers, the cut pins, the spares and the nets
# they read, checked on random patterns and on every value of the
# requantizer's output register against the new synthesis.
$(ECO2_PART_DIR)/patch.tcl: $(call stamp,$(ECO2_SYN_DIR)/epn_part/synth.v $(ECO2_START_V) $(ECO2_START_DEF) \
        scripts/eco_metal.py scripts/eco_cones.py $(ECO2_FORMS))
	@mkdir -p $(ECO2_PART_DIR)
	@$(call eco2_patch,$(ECO2_START_V),$(ECO2_REGISTERS),$(ECO2_FORM),$@) > $(ECO2_PART_DIR)/patch.log 2>&1; \
	    status=$$?; cat $(ECO2_PART_DIR)/patch.log; [ $$status -eq 0 ] || { rm -f $@; exit 1; }

# The patch script must fail on a missing netlist, on a register list that
# leaves out registers whose next state changed, and on a form whose carry
# is wrong: the old carry of release 1.0 itself.
ECO2_PATCH_BAD_DIR := $(ECO2_DIR)/patch_bad
eco2-patch-bad: $(ECO2_SYN_DIR)/epn_part/synth.v
	@rm -rf $(ECO2_PATCH_BAD_DIR) && mkdir -p $(ECO2_PATCH_BAD_DIR)
	! $(call eco2_patch,$(ECO2_PATCH_BAD_DIR)/missing.v,$(ECO2_REGISTERS),$(ECO2_FORM),$(ECO2_PATCH_BAD_DIR)/missing.tcl) \
	    > $(ECO2_PATCH_BAD_DIR)/missing.log 2>&1
	grep -q "FAIL no netlist $(ECO2_PATCH_BAD_DIR)/missing.v" $(ECO2_PATCH_BAD_DIR)/missing.log
	! $(call eco2_patch,$(ECO2_START_V),u_compute.u_layer_output.means[0]*,$(ECO2_FORM),$(ECO2_PATCH_BAD_DIR)/short.tcl) \
	    > $(ECO2_PATCH_BAD_DIR)/short.log 2>&1
	grep -q "FAIL .* registers off the list change their next state" $(ECO2_PATCH_BAD_DIR)/short.log
	! $(call eco2_patch,$(ECO2_START_V),$(ECO2_REGISTERS),old_carry,$(ECO2_PATCH_BAD_DIR)/old.tcl) \
	    > $(ECO2_PATCH_BAD_DIR)/old.log 2>&1
	grep -q "FAIL the patched cone differs from the new synthesis" $(ECO2_PATCH_BAD_DIR)/old.log
	@grep -h "FAIL" $(ECO2_PATCH_BAD_DIR)/*.log
	@echo "eco2-patch-bad: the patch script failed on every bad input, as it must"

# The stage fails on any cell that came, went, moved or changed.
$(ECO2_PART_DIR)/final.odb: $(call stamp,$(ECO2_PART_DIR)/patch.tcl $(ECO2_START_DB) constraints/epn_part.sdc \
        flow/part/setup.tcl flow/part/corners.tcl flow/part/eco_metal.tcl $(ECO_HOOK))
	PART_DIR=$(ECO2_PART_DIR) ECO_START=$(ECO2_START_DB) ECO_PATCH=$(ECO2_PART_DIR)/patch.tcl LAYOUT_HOOK=$(ECO_HOOK) \
	    $(LAYOUT) flow/part/eco_metal.tcl > $(ECO2_PART_DIR)/eco_metal.log 2>&1 \
	    || { tail -20 $(ECO2_PART_DIR)/eco_metal.log; exit 1; }
	@grep "^eco_metal:" $(ECO2_PART_DIR)/eco_metal.log

$(ECO2_PART_DIR)/final.gds: $(call stamp,$(ECO2_PART_DIR)/final.odb scripts/def_to_gds.py)
	klayout -zz -r scripts/def_to_gds.py -rd def=$(ECO2_PART_DIR)/final.def -rd out=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(ECO2_PART_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO2_PART_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(ECO2_PART_DIR)/gds.log

# Routed netlist against the RTL with both patch sets, with scan held off.
$(ECO2_PART_DIR)/equivalence/verdict.txt: $(ECO2_SRC)/.patched \
        $(call stamp,$(ECO2_PART_DIR)/final.odb $(ECO2_SYN_DIR)/epn_part/synth.v)
	$(call prove_partition,$(ECO2_PART_DIR)/equivalence,$(ECO2_PART_RTL),$(ECO2_PART_DIR)/final.v,$(ECO2_SYN_DIR)/epn_part/stages)

# The masks that change, layer by layer, against release 1.0. A base layer
# that differs fails the step.
$(ECO2_PART_DIR)/masks.log: $(call stamp,$(ECO2_PART_DIR)/final.gds $(ECO2_START_GDS) scripts/gds_layer_diff.py)
	@$(call masks_diff,$(ECO2_START_GDS),$(ECO2_PART_DIR)/final.gds,$@.tmp,--base-must-match); status=$$?; \
	    cat $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@

# Picture of the spares, the cut cells and the new nets.
eco2-image: doc/images/epn_part_eco2_patch.png

doc/images/epn_part_eco2_patch.png: $(call stamp,$(ECO2_PART_DIR)/final.odb scripts/eco_metal_image.tcl)
	DEF=$(ECO2_PART_DIR)/final.def PATCH=$(ECO2_PART_DIR)/patch.tcl IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit scripts/eco_metal_image.tcl > $(ECO2_PART_DIR)/image.log 2>&1 \
	    || { tail -20 $(ECO2_PART_DIR)/image.log; exit 1; }

# The whole sign-off of the metal-only database, against release 1.0.
eco2-signoff: $(ECO2_PART_DIR)/final.gds $(ECO2_PART_DIR)/equivalence/verdict.txt $(ECO2_PART_DIR)/masks.log \
        $(ECO2_DIR)/design_part.json
	signoff run signoff/epn_part_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO2_DIR)/signoff_part \
	    > $(ECO2_DIR)/signoff_part.log 2>&1; status=$$?; tail -3 $(ECO2_DIR)/signoff_part.log; exit $$status

# ============================================================================
# Top reassembly after the metal-only ECO
# ============================================================================
# As after the first ECO, on views written from the metal-only partition,
# starting from the top of release 1.0.
ECO2_VIEWS_DIR   := $(ECO2_DIR)/part_views
ECO2_TOP_DIR     := $(ECO2_DIR)/top
ECO2_CHECK_DIR   := $(ECO2_TOP_DIR)/checks
ECO2_PART_DB     := $(abspath $(ECO2_PART_DIR)/final.odb)
ECO2_PART_GDS    := $(abspath $(ECO2_PART_DIR)/final.gds)
ECO2_PART_SPEF   := $(ECO2_VIEWS_DIR)/epn_part.spef
ECO2_TOP_START   := $(abspath $(ECO_TOP_DIR)/final.odb)
ECO2_TOP_SPEF    := $(abspath $(ECO_TOP_DIR)/final.spef)
ECO2_RELEASE_LEF := $(abspath $(ECO_VIEWS_DIR)/epn_part.lef)
ECO2_RELEASE_DEF := $(abspath $(ECO_TOP_DIR)/final.def)
ECO2_VIEWS       := $(ECO2_VIEWS_DIR)/epn_part.lef $(foreach corner,$(TREE_CORNERS),$(ECO2_VIEWS_DIR)/epn_part_$(corner).lib)
ECO2_VIEW_INPUTS := $(ECO2_PART_DB) $(ECO2_PART_SPEF) constraints/epn_part.sdc flow/top/setup.tcl flow/top/part_views.tcl

.PHONY: eco2-top-views eco2-top eco2-top-gds eco2-signoff-top

eco2-top-views: $(ECO2_VIEWS) $(ECO2_VIEWS_DIR)/lef_check.log
eco2-top:       $(ECO2_TOP_DIR)/final.odb
eco2-top-gds:   $(ECO2_TOP_DIR)/final.gds

$(ECO2_PART_SPEF): $(call stamp,$(ECO2_PART_DB) constraints/epn_part.sdc flow/part/setup.tcl flow/part/corners.tcl \
        flow/top/eco_parasitics.tcl $(ECO_HOOK))
	@mkdir -p $(ECO2_VIEWS_DIR)
	PART_DIR=$(ECO2_VIEWS_DIR) ECO_PART_DB=$(ECO2_PART_DB) ECO_PART_SPEF=$@ LAYOUT_HOOK=$(ECO_HOOK) \
	    $(LAYOUT) flow/top/eco_parasitics.tcl > $(ECO2_VIEWS_DIR)/parasitics.log 2>&1 \
	    || { tail -20 $(ECO2_VIEWS_DIR)/parasitics.log; exit 1; }
	@grep "^eco_parasitics:" $(ECO2_VIEWS_DIR)/parasitics.log

define eco2_part_view
	VIEWS_DIR=$(ECO2_VIEWS_DIR) CORNER=$(1) PART_DB=$(ECO2_PART_DB) PART_SPEF=$(ECO2_PART_SPEF) PART_TREE_BUILT=1 \
	    $(LAYOUT) flow/top/part_views.tcl > $(ECO2_VIEWS_DIR)/views_$(1).log 2>&1 \
	    || { tail -20 $(ECO2_VIEWS_DIR)/views_$(1).log; exit 1; }
endef

$(ECO2_VIEWS_DIR)/epn_part_SS.lib $(ECO2_VIEWS_DIR)/epn_part.lef &: $(call stamp,$(ECO2_VIEW_INPUTS))
	$(call eco2_part_view,SS)

ECO2_OTHER_VIEWS := $(foreach corner,$(filter-out SS,$(TREE_CORNERS)),$(ECO2_VIEWS_DIR)/epn_part_$(corner).lib)
$(ECO2_OTHER_VIEWS): $(ECO2_VIEWS_DIR)/epn_part_%.lib: $(call stamp,$(ECO2_VIEW_INPUTS))
	$(call eco2_part_view,$*)

$(ECO2_VIEWS_DIR)/lef_check.log: $(ECO2_VIEWS_DIR)/epn_part.lef $(ECO2_RELEASE_LEF)
	@$(call lef_check,$(ECO2_VIEWS_DIR)/epn_part.lef,$(ECO2_RELEASE_LEF),$@.tmp); status=$$?; cat $@.tmp; \
	    [ $$status -eq 0 ] && mv $@.tmp $@

$(ECO2_TOP_DIR)/final.odb: $(ECO2_VIEWS_DIR)/lef_check.log $(call stamp,$(ECO2_TOP_START) $(ECO2_TOP_SPEF) \
        $(ECO2_VIEWS) constraints/epn_top.sdc flow/top/setup.tcl flow/top/corners.tcl flow/top/eco.tcl $(TOP_ROUTE_HOOK))
	@mkdir -p $(ECO2_TOP_DIR)
	TOP_DIR=$(ECO2_TOP_DIR) TREE_VIEWS_DIR=$(ECO2_VIEWS_DIR) ECO_TOP_START=$(ECO2_TOP_START) \
	    ECO_TOP_SPEF=$(ECO2_TOP_SPEF) LAYOUT_HOOK=$(TOP_ROUTE_HOOK) $(LAYOUT) flow/top/eco.tcl \
	    > $(ECO2_TOP_DIR)/eco.log 2>&1 || { tail -20 $(ECO2_TOP_DIR)/eco.log; exit 1; }
	@grep "^eco_top:" $(ECO2_TOP_DIR)/eco.log

$(ECO2_TOP_DIR)/final.gds: $(call stamp,$(ECO2_TOP_DIR)/final.odb $(ECO2_PART_GDS) $(ECO2_VIEWS_DIR)/epn_part.lef \
        scripts/def_to_gds.py)
	klayout -zz -r scripts/def_to_gds.py -rd def=$(ECO2_TOP_DIR)/final.def -rd out=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd block_lef=$(ECO2_VIEWS_DIR)/epn_part.lef \
	    -rd block_gds=$(ECO2_PART_GDS) > $(ECO2_TOP_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO2_TOP_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(ECO2_TOP_DIR)/gds.log

eco2-signoff-top: $(ECO2_TOP_DIR)/final.gds $(ECO2_VIEWS) $(ECO2_DIR)/design_top.json
	@for input in $(ECO2_DIR)/design_top.json $(ECO2_DIR)/signoff_part/report.json; do \
	    test -s $$input || { echo "eco2: FAIL no $$input"; exit 1; }; \
	done
	signoff run signoff/epn_top_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO2_DIR)/signoff_top \
	    > $(ECO2_TOP_DIR)/signoff.log 2>&1; status=$$?; tail -3 $(ECO2_TOP_DIR)/signoff.log; exit $$status

# The project's own checks on the metal-only design, by the same targets as
# after the first ECO, and the patched bench on the RTL of release 1.0,
# which must fail at the mean ties.
ECO2_SIGNOFF_PART := $(ECO2_DIR)/signoff_part
ECO2_SIGNOFF_TOP  := $(ECO2_DIR)/signoff_top
ECO2_SIGNOFF_LINK := $(ECO2_CHECK_DIR)/signoff

ECO2_ROUTED_CHECKS := FLAT_DIR=$(ECO2_CHECK_DIR)/flat \
                      FLAT_PART_NETLIST=$(ECO2_SIGNOFF_PART)/layout/final.v \
                      FLAT_TOP_NETLIST=$(ECO2_SIGNOFF_TOP)/layout/final.v \
                      FLAT_PART_SPEF=$(ECO2_SIGNOFF_PART)/parasitics/CORNER.spef \
                      FLAT_TOP_SPEF=$(ECO2_SIGNOFF_TOP)/parasitics/CORNER.spef

ECO2_ROUTED_NETLISTS := NETLIST_CHECK_DIR=$(ECO2_CHECK_DIR)/netlist \
                        CHECK_PART_NETLIST=$(ECO2_PART_DIR)/final.v CHECK_TOP_NETLIST=$(ECO2_TOP_DIR)/final.v

ECO2_LAYOUT_DIRS := PART_DIR=$(abspath $(ECO2_PART_DIR)) TOP_DIR=$(abspath $(ECO2_TOP_DIR))

.PHONY: eco2-top-same eco2-signoff-checks

eco2-top-same:
	@mkdir -p $(ECO2_CHECK_DIR)
	@$(call same_def,$(ECO2_TOP_DIR)/final.def,$(ECO2_RELEASE_DEF),$(ECO2_CHECK_DIR)/same.log); \
	    status=$$?; cat $(ECO2_CHECK_DIR)/same.log; exit $$status

eco2-signoff-checks:
	@mkdir -p $(ECO2_SIGNOFF_LINK)
	@ln -sfn $(abspath $(ECO2_SIGNOFF_PART)) $(ECO2_SIGNOFF_LINK)/epn_part
	@ln -sfn $(abspath $(ECO2_SIGNOFF_TOP)) $(ECO2_SIGNOFF_LINK)/epn_top
	@status=0; \
	for check in eco2-top-same eco2-masks eco2-patch-bad masks-diff-bad eco2-bench-frozen eco2-bench-frozen-bad \
	        spare-distance spare-distance-bad repair-census repair-census-bad; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory -o $(abspath $(ECO2_TOP_DIR))/final.odb top-check-routed $(ECO2_LAYOUT_DIRS) \
	    VIEWS_DIR=$(abspath $(ECO2_VIEWS_DIR)) || status=1; \
	$(MAKE) --no-print-directory ir-drop-sum SIGNOFF_OUT=$(ECO2_SIGNOFF_LINK) || status=1; \
	for check in flat-timing clock-skew; do \
	    $(MAKE) --no-print-directory $$check $(ECO2_ROUTED_CHECKS) || status=1; \
	done; \
	for check in vt-share gather-latency; do \
	    $(MAKE) --no-print-directory $$check $(ECO2_ROUTED_NETLISTS) || status=1; \
	done; \
	$(MAKE) --no-print-directory top-scan-sim-routed $(ECO2_LAYOUT_DIRS) SCAN_DIR=$(ECO2_CHECK_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f tb/bench.mk -f $(CURDIR)/tools/sim.mk sim-xcheck \
	    SIM_DIR=$(abspath $(ECO2_CHECK_DIR))/xcheck || status=1; \
	$(MAKE) --no-print-directory eco-slot-latency ECO_SRC=$(ECO2_SRC) ECO_SLOT_DIR=$(ECO2_CHECK_DIR)/slot || status=1; \
	exit $$status

# ============================================================================
# Surviving mutants of the release 1.1 top draw
# ============================================================================
# Each survivor is applied to a copy of the RTL with both patch sets. Top 21
# is proved equal to the unmutated register file at its ports from reset.
# Top 23 is proved in two parts. At the top, a reset of the compute side
# lasts two edges and its start input is 0 from the second edge on. In the
# compute side, start_pin reaches nothing while rst_n is low. Each bad input
# breaks one of these and must fail.
SURVIVORS_DIR := build/survivors
SURVIVOR_UNIT := rtl/top/epn_reg_file.v
SURVIVOR_TOP  := $(sort $(wildcard rtl/common/*.v rtl/part/*.v rtl/top/*.v))
SURVIVOR_PART := $(sort $(wildcard rtl/common/*.v rtl/part/*.v))
SURVIVOR_SBY  := tb/probe/kit_boxes.v tb/probe/formal_statements.sv tb/probe/start_pin_check.sv

# $(call survivor_copy,NAME,PATCHES) applies the patches to a copy of the RTL.
define survivor_copy
	rm -rf $(SURVIVORS_DIR)/$(1) && mkdir -p $(SURVIVORS_DIR)/$(1)
	cp -r $(ECO2_SRC)/rtl $(SURVIVORS_DIR)/$(1)/
	for patch in $(2); do \
	    patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -d $(SURVIVORS_DIR)/$(1) < $$patch || exit 1; \
	done
endef

# $(call survivor_unit,NAME,EXIT) compares the register file with its copy.
survivor_unit = $(call prove_from_reset,$(SURVIVORS_DIR)/$(1)/equivalence,epn_reg_file,$(ECO2_SRC)/$(SURVIVOR_UNIT),$(SURVIVORS_DIR)/$(1)/$(SURVIVOR_UNIT),clk,rst_n,,$(2))

# $(call survivor_reset_order,NAME,STATUS) proves the reset order at the top,
# where STATUS is the status the run must end with, PASS or FAIL.
define survivor_reset_order
	rm -rf $(SURVIVORS_DIR)/$(1)/reset_order && mkdir -p $(SURVIVORS_DIR)/$(1)/reset_order
	{ sed 's#@SOURCES@#$(notdir $(SURVIVOR_TOP))#' tb/probe/start_pin.sby; \
	  printf '%s\n' $(abspath $(SURVIVOR_SBY) $(addprefix $(SURVIVORS_DIR)/$(1)/,$(SURVIVOR_TOP))); \
	} > $(SURVIVORS_DIR)/$(1)/reset_order/start_pin.sby
	(cd $(SURVIVORS_DIR)/$(1)/reset_order && timeout 600 sby -f start_pin.sby > sby.log 2>&1); \
	    tail -1 $(SURVIVORS_DIR)/$(1)/reset_order/sby.log; \
	    grep -q 'DONE ($(2),' $(SURVIVORS_DIR)/$(1)/reset_order/sby.log
	grep 'failed assertion' $(SURVIVORS_DIR)/$(1)/reset_order/sby.log | head -1 | cut -c1-160 || true
endef

# $(call survivor_cone,NAME,RESULT) checks the fan-out of start_pin in reset.
# RESULT is none, or sinks where the check must find a register it reaches.
define survivor_cone
	sed 's#@SOURCES@#$(addprefix $(SURVIVORS_DIR)/$(1)/,$(SURVIVOR_PART))#' tb/probe/start_pin_cone.ys \
	    > $(SURVIVORS_DIR)/$(1)/start_pin_cone.ys
	yosys -q -l $(SURVIVORS_DIR)/$(1)/start_pin_cone.log $(SURVIVORS_DIR)/$(1)/start_pin_cone.ys \
	    > /dev/null 2>&1; status=$$?; \
	    if [ $(2) = none ]; then [ $$status -eq 0 ]; \
	    else [ $$status -ne 0 ] && grep -q 'selection is not empty: @sinks' $(SURVIVORS_DIR)/$(1)/start_pin_cone.log; fi
	grep 'objects\.$$' $(SURVIVORS_DIR)/$(1)/start_pin_cone.log | paste -sd ' '
endef

.PHONY: review-survivors review-survivors-bad

review-survivors: eco2-src
	$(call survivor_copy,top21,tb/probe/top21.patch)
	$(call survivor_unit,top21,0)
	$(call survivor_copy,top23,tb/probe/top23.patch)
	$(call survivor_reset_order,top23,PASS)
	$(call survivor_cone,top23,none)
	@echo "review-survivors: top 21 equal from reset, top 23 reset order and fan-out proved"

# Bad inputs: bit 10 of HEIGHT's reset value, the partition's reset register
# bypassed, and the sequencer's reset branch loading active from start.
review-survivors-bad: eco2-src
	$(call survivor_copy,top21_bad,tb/probe/top21_bad.patch)
	$(call survivor_unit,top21_bad,1)
	$(call survivor_copy,reset_order_bad,tb/probe/top23.patch tb/probe/reset_order_bad.patch)
	$(call survivor_reset_order,reset_order_bad,FAIL)
	$(call survivor_copy,start_cone_bad,tb/probe/top23.patch tb/probe/start_cone_bad.patch)
	$(call survivor_cone,start_cone_bad,sinks)
	@echo "review-survivors-bad: every check failed on its bad input, as it must"

# ============================================================================
# 833 ps grade
# ============================================================================
# make fast-TARGET makes TARGET of the 833 ps grade, for example make
# fast-part-place. The grade's design descriptions take release 1.1's bench,
# cases and model from build/eco2/src, and the grade's own RTL and tie-cell
# models.
fast-%:
	@$(MAKE) --no-print-directory GRADE=fast $*

GRADE_MODELS := $(sort $(wildcard tb/fast/models/*.v))

ifeq ($(GRADE),fast)
$(BUILD)/design_part.json: $(ECO2_DIR)/design_part.json $(HASH_DIR)/part_rtl.list $(HASH_DIR)/top_rtl.list \
        $(call stamp,$(COMMON_RTL) $(PART_RTL) $(TOP_RTL) $(GRADE_MODELS) scripts/grade_design.py)
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --base $< --out $@ --rtl "$(COMMON_RTL) $(PART_RTL)" \
	    --bench-rtl "$(TOP_RTL)" --models "$(GRADE_MODELS)" --period $(GRADE_PERIOD) \
	    --sdc "$(GRADE_SDC) constraints/epn_part.sdc"

$(BUILD)/design_top.json: $(ECO2_DIR)/design_top.json $(HASH_DIR)/part_rtl.list $(HASH_DIR)/top_rtl.list \
        $(call stamp,$(COMMON_RTL) $(PART_RTL) $(TOP_RTL) $(GRADE_MODELS) scripts/grade_design.py)
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --base $< --out $@ --rtl "$(COMMON_RTL) $(PART_RTL) $(TOP_RTL)" \
	    --models "$(GRADE_MODELS)" --period $(GRADE_PERIOD) --sdc "$(GRADE_SDC) constraints/epn_top.sdc"

# The top-level bench of release 1.1, with both ECO patch sets and cases,
# runs in its copy of the sources on the grade's RTL at the grade's period.
.PHONY: grade-bench

grade-bench: eco2-src
	@start=$$SECONDS; $(MAKE) --no-print-directory -C $(ECO2_SRC) -f tb/bench.mk bench \
	    BENCH_DIR=$(abspath $(BUILD))/bench BENCH_RTL="$(abspath $(COMMON_RTL) $(PART_RTL) $(TOP_RTL))" \
	    BENCH_MODELS="$(BENCH_MODELS) $(abspath $(GRADE_MODELS))" BENCH_PERIOD=$(GRADE_PERIOD) \
	    > $(BUILD)/bench.log 2>&1; status=$$?; \
	    cat $(BUILD)/bench.log; echo "grade-bench: $$((SECONDS - start)) s, exit $$status"; exit $$status

# The unit benches of release 1.1, with both ECO patch sets, judge the
# grade's units wherever the grade keeps a unit's latency, in the
# simulator. The MAC array runs at the lane count of the design, 8, and at
# the benches' own 16. A bench listed in tb/pending under unit:NAME is a
# known miss: it still runs, and is reported as MISS with its result.
UNIT_DIR     := $(BUILD)/unit
UNIT_SOURCES := $(abspath $(COMMON_RTL) $(PART_RTL) $(TOP_RTL) $(BENCH_MODELS) $(GRADE_MODELS))

.PHONY: unit-benches

unit-benches: eco2-src
	@rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)
	@passed=0; failed=0; missed=0; \
	for run in $(patsubst tb_%.sv,%,$(notdir $(wildcard $(ECO2_SRC)/tb/unit/tb_*.sv))) epn_mac_array:-GLANES=8; do \
	    unit=$${run%%:*}; option=$$(echo "$$run" | sed -n 's/^[^:]*://p'); name=$$unit$${option:+_lanes8}; \
	    folder=$(UNIT_DIR)/$$name; mkdir -p $$folder; \
	    (cd $$folder && $(UNIT_SIM) --top tb_$$unit $$option $(abspath $(ECO2_SRC))/tb/unit/tb_$$unit.sv \
	        $(UNIT_SOURCES) > run.log 2>&1); code=$$?; \
	    result=$$(grep -h "^tb_$$unit: \|^PASS tb_\|^FAIL tb_" $$folder/run.log | tail -1); \
	    if [ $$code -eq 0 ] && grep -q "^PASS" $$folder/run.log && ! grep -q "^FAIL\|^ERROR" $$folder/run.log; then \
	        passed=$$((passed + 1)); echo "PASS  $$name  $$result"; \
	    elif grep -q "^unit:$$unit " tb/pending; then \
	        missed=$$((missed + 1)); echo "MISS  $$name  $$result  (listed in tb/pending)"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$name  $$folder"; \
	        grep -h -m 3 "^FAIL\|^ERROR\|FATAL" $$folder/run.log | sed 's/^/      /'; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$missed listed misses"; [ $$failed -eq 0 ]

# The two units that the grade changes for timing, the MAC array and the
# requantization, are proved equal to release 1.1's at their ports: the MAC
# array from reset, at the design's 8 lanes, and the requantization from any
# power-up state once 8 clk ticks have passed, which holds a reset of 8
# ticks too (its proof from reset gave no answer in 40 minutes). Their port
# behaviour is then that which the unit benches of release 1.1 judge. Each
# bad input must be told apart: a MAC array whose row copies of first take
# the entry's last, and a requantization whose negative increment is two
# less than half.
UNIT_EQ_DIR := $(BUILD)/unit_equivalence

# $(call unit_equivalence,NAME,UNIT,CANDIDATE,SED,EXIT[,settled]) compares
# release 1.1's UNIT with CANDIDATE after the edit SED, which must change the
# copy.
define unit_equivalence
	rm -rf $(UNIT_EQ_DIR)/$(1) && mkdir -p $(UNIT_EQ_DIR)/$(1)/src
	sed 's/parameter LANES = 16/parameter LANES = 8/' $(ECO2_SRC)/rtl/part/$(2).v > $(UNIT_EQ_DIR)/$(1)/src/golden.v
	sed -e 's/parameter LANES = 16/parameter LANES = 8/' -e '$(4)' $(3) > $(UNIT_EQ_DIR)/$(1)/src/candidate.v
	$(if $(4),sed 's/parameter LANES = 16/parameter LANES = 8/' $(3) | cmp -s - $(UNIT_EQ_DIR)/$(1)/src/candidate.v \
	    && { echo "unit_equivalence: the edit of $(1) changes nothing"; exit 1; } || true)
	$(if $(filter epn_mac_array,$(2)),grep -q 'parameter LANES = 8' $(UNIT_EQ_DIR)/$(1)/src/golden.v \
	    && grep -q 'parameter LANES = 8' $(UNIT_EQ_DIR)/$(1)/src/candidate.v)
	$(call prove_from_reset,$(UNIT_EQ_DIR)/$(1)/proof,$(2),$(UNIT_EQ_DIR)/$(1)/src/golden.v,$(UNIT_EQ_DIR)/$(1)/src/candidate.v,clk,rst_n,,$(5),$(6))
endef

.PHONY: unit-equivalence unit-equivalence-bad

unit-equivalence: eco2-src
	$(call unit_equivalence,mac_array,epn_mac_array,rtl/fast/epn_mac_array.v,,0)
	$(call unit_equivalence,requant,epn_requant,rtl/fast/epn_requant.v,,0,settled)
	@echo "unit-equivalence: the MAC array equals release 1.1's from reset, the requantization once settled"

unit-equivalence-bad: eco2-src
	$(call unit_equivalence,mac_array_bad,epn_mac_array,rtl/fast/epn_mac_array.v,s/row_first <= entry_first/row_first <= entry_last/,1)
	$(call unit_equivalence,requant_bad,epn_requant,rtl/fast/epn_requant.v,s/partial_half - 47'\''d1/partial_half - 47'\''d2/,1,settled)
	@echo "unit-equivalence-bad: both bad inputs told apart"

# The project's checks on the grade's routed layouts, with the sign-off
# command's parasitics, and its benches. Each runs even when an earlier one
# failed, and the target fails if any did.
.PHONY: grade-signoff-checks grade-slot-latency

grade-slot-latency: grade-bench
	@$(call slot_latency,$(BUILD)/bench/logs/test=workload.log,$(BUILD)/bench/latency.log); \
	    status=$$?; cat $(BUILD)/bench/latency.log; exit $$status

grade-signoff-checks:
	@status=0; \
	for check in part-check-routed part-check-routed-bad top-check-routed ir-drop-sum ir-drop-sum-bad; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory spare-reach spare-reach-bad SPARE_REACH_STAGE=final || status=1; \
	for check in flat-timing clock-skew; do \
	    $(MAKE) --no-print-directory $$check $(ROUTED_CHECKS) || status=1; \
	done; \
	for check in vt-share gather-latency; do \
	    $(MAKE) --no-print-directory $$check $(ROUTED_NETLISTS) || status=1; \
	done; \
	$(MAKE) --no-print-directory top-scan-sim-routed || status=1; \
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f tb/bench.mk -f $(CURDIR)/tools/sim.mk sim-xcheck \
	    SIM_DIR=$(abspath $(BUILD))/xcheck BENCH_RTL="$(abspath $(COMMON_RTL) $(PART_RTL) $(TOP_RTL))" \
	    BENCH_MODELS="$(BENCH_MODELS) $(abspath $(GRADE_MODELS))" BENCH_PERIOD=$(GRADE_PERIOD) || status=1; \
	for check in grade-slot-latency unit-benches; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
endif

# make signoff signs off the newest release, the 833 ps grade: its layouts
# from the sources to GDS, the sign-off command on the partition and then
# the top, the project's checks and the hand-off. One top runs at a time.
SIGNOFF_FAST_LAYOUTS   := part-gds top-gds top-tree-views eco2-src grade-designs
SIGNOFF_FAST_FOLLOWING := grade-signoff-checks handoff handoff-check handoff-check-bad

.PHONY: grade-designs

grade-designs: $(GRADE_DESIGNS)

signoff:
	@mkdir -p build/fast/signoff
	@status=0; start=$$SECONDS; \
	$(MAKE) --no-print-directory GRADE=fast $(SIGNOFF_FAST_LAYOUTS) || status=1; \
	echo "signoff: layouts took $$((SECONDS - start)) s"; \
	for step in signoff-part signoff-top $(SIGNOFF_FAST_FOLLOWING); do \
	    $(MAKE) --no-print-directory GRADE=fast signoff-step-$$step || status=1; \
	done; \
	echo "signoff: all steps took $$((SECONDS - start)) s, exit $$status"; \
	exit $$status

# ----------------------------------------------------------------------------
# Setup failures by path family
# ----------------------------------------------------------------------------
# Setup at SS in func mode, with the worst path of every endpoint sorted
# into families. The table lists failures without failing on them, because
# it measures a design against a grade that it has not met yet.
FAMILY_DIR     := $(FLAT_DIR)/families
FAMILY_BAD_DIR := $(FLAT_DIR)/families_bad

.PHONY: path-families path-families-bad

path-families: $(FLAT_INPUTS)
	@mkdir -p $(FAMILY_DIR)
	@$(call flat_run,scripts/path_families.tcl,SS,$(FAMILY_DIR)/func_SS.log,SIGNOFF_MODE=func \
	    FAMILY_REPORT_DIR=$(FAMILY_DIR)) || { tail -20 $(FAMILY_DIR)/func_SS.log; exit 1; }
	@grep "^path_families: " $(FAMILY_DIR)/func_SS.log | grep -v "^path_families: \(epn_\|every\|done\)"

# The table must fail on a missing netlist.
path-families-bad: $(FLAT_INPUTS)
	@mkdir -p $(FAMILY_BAD_DIR)
	! $(call flat_run,scripts/path_families.tcl,SS,$(FAMILY_BAD_DIR)/missing.log,SIGNOFF_MODE=func \
	    FAMILY_REPORT_DIR=$(FAMILY_BAD_DIR) FLAT_PART_NETLIST=$(FAMILY_BAD_DIR)/missing.v)
	grep -q "FAIL missing input: partition netlist" $(FAMILY_BAD_DIR)/missing.log
	@grep -h "FAIL" $(FAMILY_BAD_DIR)/missing.log
	@echo "path-families-bad: the table failed on a missing netlist, as it must"

# ----------------------------------------------------------------------------
# Spare cluster reach
# ----------------------------------------------------------------------------
# For the 833 ps grade: make fast-spare-reach and make fast-spare-reach-bad.
# Both read the placed DEFs by default, SPARE_REACH_STAGE=final for the
# routed ones.
SPARE_REACH_DIR     := $(BUILD)/spare_reach
SPARE_REACH_BAD_DIR := $(BUILD)/spare_reach_bad
SPARE_REACH_STAGE   ?= 2_place
SPARE_REACH_LIMIT   ?= 40
SPARE_REACH_PART    := $(PART_DIR)/$(SPARE_REACH_STAGE).def
SPARE_REACH_TOP     := $(TOP_DIR)/$(SPARE_REACH_STAGE).def
SPARE_REACH_TOP_ARGS = --extra-lef $(VIEWS_DIR)/epn_part.lef --id-pairs 32

# The place stages of the grade read the spare scripts as well.
ifeq ($(GRADE),fast)
$(PART_DIR)/2_place.odb: $(call stamp,flow/part/spares.tcl flow/spare_sites.tcl)
$(TOP_DIR)/2_place.odb:  $(call stamp,flow/top/spares.tcl flow/spare_sites.tcl)
endif

# $(call spare_reach,DEF,LOG,ARGUMENTS)
spare_reach = python3 scripts/spare_reach.py --def $(1) --limit $(SPARE_REACH_LIMIT) $(3) > $(2) 2>&1

.PHONY: spare-reach spare-reach-bad spare-reach-grade

spare-reach-grade:
	@[ "$(SPARE_LAYOUT)" = spread ] || { echo "spare-reach: only the 833 ps grade spreads its spares, use make fast-spare-reach"; exit 1; }

spare-reach: spare-reach-grade
	@mkdir -p $(SPARE_REACH_DIR)
	@status=0; \
	$(call spare_reach,$(SPARE_REACH_PART),$(SPARE_REACH_DIR)/part.log) || status=1; cat $(SPARE_REACH_DIR)/part.log; \
	$(call spare_reach,$(SPARE_REACH_TOP),$(SPARE_REACH_DIR)/top.log,$(SPARE_REACH_TOP_ARGS)) || status=1; \
	    cat $(SPARE_REACH_DIR)/top.log; exit $$status

# The report must fail at both levels on a missing DEF, on one without
# spares, on a cluster without its tie cell and on a limit that the layout
# cannot meet, and at the top on an ID tie pair pulled apart.
spare-reach-bad: spare-reach-grade
	@rm -rf $(SPARE_REACH_BAD_DIR) && mkdir -p $(SPARE_REACH_BAD_DIR)
	! $(call spare_reach,$(SPARE_REACH_BAD_DIR)/missing.def,$(SPARE_REACH_BAD_DIR)/missing.log)
	grep -q "FAIL no DEF at $(SPARE_REACH_BAD_DIR)/missing.def" $(SPARE_REACH_BAD_DIR)/missing.log
	@for level in part top; do \
	    def=$$([ $$level = part ] && echo $(SPARE_REACH_PART) || echo $(SPARE_REACH_TOP)); \
	    args=$$([ $$level = part ] || echo "$(SPARE_REACH_TOP_ARGS)"); \
	    bad=$(SPARE_REACH_BAD_DIR)/$$level; \
	    [ -f $$def ] || { echo "spare-reach-bad: FAIL no DEF at $$def"; exit 1; }; \
	    sed 's/^\( *- \)spare_/\1extra_/' $$def > $$bad.no_spares.def; \
	    ! $(call spare_reach,$$bad.no_spares.def,$$bad.no_spares.log,$$args) || exit 1; \
	    grep -q "FAIL no spare_\* instance in" $$bad.no_spares.log || exit 1; \
	    sed 's/\bspare_tie_0\b/extra_tie_0/g' $$def > $$bad.no_tie.def; \
	    ! $(call spare_reach,$$bad.no_tie.def,$$bad.no_tie.log,$$args) || exit 1; \
	    grep -q "FAIL cluster net spare_low_0 has 0 tie cells" $$bad.no_tie.log || exit 1; \
	    ! $(call spare_reach,$$def,$$bad.limit.log,$$args --limit 5) || exit 1; \
	    grep -q "FAIL cell .* um from the nearest spare cluster, over 5.0 um" $$bad.limit.log || exit 1; \
	done
	sed '/u_id_tie\.g_bit\\*\[0\\*\]\.u_low /s/( [0-9-]* [0-9-]* )/( 1080 1080 )/' $(SPARE_REACH_TOP) \
	    > $(SPARE_REACH_BAD_DIR)/top.pair.def
	! $(call spare_reach,$(SPARE_REACH_BAD_DIR)/top.pair.def,$(SPARE_REACH_BAD_DIR)/top.pair.log,$(SPARE_REACH_TOP_ARGS))
	grep -q "FAIL the ID tie cells of .*g_bit.*0.* are .* um apart" $(SPARE_REACH_BAD_DIR)/top.pair.log
	@grep -h "FAIL" $(SPARE_REACH_BAD_DIR)/*.log
	@echo "spare-reach-bad: the report failed on every bad input, as it must"

# The stage ends with the routing stage's checks through $(TOP_ROUTE_HOOK),
# as flow/top/eco.tcl does, so it needs no hook of its own.

# ============================================================================
# ID change in metal
# ============================================================================
# For the 833 ps grade: make fast-id-metal and the proofs below. The ID
# register reads a tie-cell pair for each bit, and a later revision changes
# the value in metal alone: a bit that changes moves from its tie cell to
# the other cell of its pair, and only those nets are routed again. The
# routed top is read as it stands, by absolute path, and never rebuilt from
# here. The result is a trial layout under $(BUILD)/id_metal that no other
# step reads.
ifeq ($(GRADE),fast)
ID_VALUE      ?= 4550_4E02
ID_DIR        := $(BUILD)/id_metal
ID_START_DB   := $(abspath $(TOP_DIR)/final.odb)
ID_START_SPEF := $(abspath $(TOP_DIR)/final.spef)
ID_START_GDS  := $(abspath $(TOP_DIR)/final.gds)
ID_TREE_VIEWS := $(abspath $(TREE_VIEWS))
ID_PART_LEF   := $(abspath $(VIEWS_DIR)/epn_part.lef)
ID_PART_GDS   := $(abspath $(PART_DIR)/final.gds)
ID_DESIGN     := $(abspath $(BUILD)/design_top.json)
ID_SIGNOFF    := signoff/epn_top_fast_id.toml
ID_SLAVE      := rtl/fast/epn_ahb_slave.v
ID_SLAVE_COPY := $(ID_DIR)/rtl/epn_ahb_slave.v
ID_OLD_RTL    := $(COMMON_RTL) $(PART_RTL) $(TOP_RTL)
ID_NEW_RTL    := $(patsubst $(ID_SLAVE),$(ID_SLAVE_COPY),$(ID_OLD_RTL))
ID_SYN_DIR    := $(ID_DIR)/syn

.PHONY: id-metal id-metal-masks id-metal-signoff id-metal-signoff-bad id-metal-equivalence id-metal-equivalence-bad \
        id-metal-synth id-metal-signoff-equiv id-metal-signoff-equiv-bad

id-metal:             $(ID_DIR)/final.gds
id-metal-masks:       $(ID_DIR)/masks.log
id-metal-equivalence: $(ID_DIR)/equivalence/verdict.txt
id-metal-synth:       $(ID_DIR)/syn/epn_top/synth.v

$(HASH_DIR)/id_value.list: LIST = $(ID_VALUE)

# The stage fails on any cell that came, went, moved or changed, and on any
# router violation.
$(ID_DIR)/final.odb: $(HASH_DIR)/id_value.list $(call stamp,$(ID_START_DB) $(ID_START_SPEF) $(ID_TREE_VIEWS) \
        constraints/epn_top.sdc $(GRADE_SDC) flow/top/setup.tcl flow/top/corners.tcl flow/top/id_metal.tcl $(TOP_ROUTE_HOOK))
	@mkdir -p $(ID_DIR)
	TREE_VIEWS_DIR=$(TREE_VIEWS_DIR) LAYOUT_HOOK=$(TOP_ROUTE_HOOK) ID_START=$(ID_START_DB) ID_START_SPEF=$(ID_START_SPEF) \
	    ID_DIR=$(ID_DIR) ID_VALUE=$(ID_VALUE) $(LAYOUT) flow/top/id_metal.tcl > $(ID_DIR)/id_metal.log 2>&1 \
	    || { tail -20 $(ID_DIR)/id_metal.log; exit 1; }
	@grep "^id_metal:" $(ID_DIR)/id_metal.log

# The partition copies take the partition's own GDS, as in the top's GDS.
$(ID_DIR)/final.gds: $(call stamp,$(ID_DIR)/final.odb $(ID_PART_GDS) $(ID_PART_LEF) scripts/def_to_gds.py)
	klayout -zz -r scripts/def_to_gds.py -rd def=$(ID_DIR)/final.def -rd out=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd block_lef=$(ID_PART_LEF) \
	    -rd block_gds=$(ID_PART_GDS) > $(ID_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ID_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(ID_DIR)/gds.log

# The masks that change, layer by layer, against the routed top. A base
# layer that differs fails the step.
$(ID_DIR)/masks.log: $(call stamp,$(ID_DIR)/final.gds $(ID_START_GDS) scripts/gds_layer_diff.py)
	@$(call masks_diff,$(ID_START_GDS),$(ID_DIR)/final.gds,$@.tmp,--base-must-match); status=$$?; \
	    cat $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@

# The frozen check of the sign-off command alone, against the routed top.
id-metal-signoff: $(ID_DIR)/final.gds $(ID_DIR)/masks.log $(ID_DESIGN)
	signoff run $(ID_SIGNOFF) --only frozen -j $(SIGNOFF_JOBS) --out $(ID_DIR)/signoff_frozen > $(ID_DIR)/signoff_frozen.log 2>&1; \
	    status=$$?; tail -4 $(ID_DIR)/signoff_frozen.log; \
	    [ $$status -eq 0 ] && grep -q "^PASS  *frozen " $(ID_DIR)/signoff_frozen.log

# The frozen check must fail on the changed top with one tie cell moved.
ID_SIGNOFF_BAD := $(ID_DIR)/signoff_bad

id-metal-signoff-bad: $(ID_DIR)/final.odb $(ID_DESIGN)
	@rm -rf $(ID_SIGNOFF_BAD) && mkdir -p $(ID_SIGNOFF_BAD)
	sed '/u_id_tie\.g_bit\\*\[0\\*\]\.u_low /s/( [0-9-]* [0-9-]* )/( 1080 1080 )/' $(ID_DIR)/final.def \
	    > $(ID_SIGNOFF_BAD)/final.def
	! signoff run $(ID_SIGNOFF) --only frozen -j $(SIGNOFF_JOBS) -D id_dir=$(ID_SIGNOFF_BAD) --out $(ID_SIGNOFF_BAD)/run \
	    > $(ID_SIGNOFF_BAD)/run.log 2>&1
	grep -q "fail base_layers: .*u_id_tie.g_bit\[0\].u_low" $(ID_SIGNOFF_BAD)/run.log
	@rm -f $(ID_SIGNOFF_BAD)/final.def
	@echo "id-metal-signoff-bad: the frozen check failed on a moved tie cell, as it must"

# The RTL of the new value: a copy of the AHB slave with the tie pairs'
# VALUE replaced, which must differ from the source in that line alone.
$(ID_SLAVE_COPY): $(HASH_DIR)/id_value.list $(call stamp,$(ID_SLAVE))
	@mkdir -p $(@D)
	sed "s/\(\.VALUE *(32'h\)[0-9A-Fa-f_]*)/\1$(ID_VALUE))/" $(ID_SLAVE) > $@.tmp
	@[ "$$(diff $(ID_SLAVE) $@.tmp | grep -c '^>')" = 1 ] && grep -q "\.VALUE *(32'h$(ID_VALUE))" $@.tmp \
	    || { echo "id-metal: FAIL the copy of $(ID_SLAVE) does not hold 32'h$(ID_VALUE) in one changed line"; \
	         rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# The changed netlist against the RTL of the new value.
$(ID_DIR)/equivalence/verdict.txt: $(ID_SLAVE_COPY) $(call stamp,$(ID_DIR)/final.odb $(ID_NEW_RTL))
	$(call prove_top,$(ID_DIR)/equivalence,$(ID_NEW_RTL),$(ID_DIR)/final.v,0)

# The sign-off command's equiv check compares the changed netlist with a
# synthesis of the RTL that holds the new value, by the top's own script.
$(ID_SYN_DIR)/epn_top/synth.v: $(ID_SLAVE_COPY) $(call stamp,$(ID_NEW_RTL) tools/synth.tcl constraints/epn_top.sdc $(GRADE_SDC))
	@mkdir -p $(ID_SYN_DIR)
	SYNTH_DIR=$(ID_SYN_DIR) RTL_FILES="$(ID_NEW_RTL)" RTL_PARAMETERS= $(SYNTH) top \
	    > $(ID_SYN_DIR)/epn_top.log 2>&1 || { tail -20 $(ID_SYN_DIR)/epn_top.log; exit 1; }
	@cat $(ID_SYN_DIR)/epn_top/summary.txt

id-metal-signoff-equiv: $(ID_DIR)/final.odb $(ID_SYN_DIR)/epn_top/synth.v $(ID_DESIGN)
	signoff run $(ID_SIGNOFF) --only equiv -j $(SIGNOFF_JOBS) --out $(ID_DIR)/signoff_equiv > $(ID_DIR)/signoff_equiv.log 2>&1; \
	    status=$$?; tail -5 $(ID_DIR)/signoff_equiv.log; \
	    [ $$status -eq 0 ] && grep -q "^PASS  *equiv " $(ID_DIR)/signoff_equiv.log

# Against the grade's own synthesis, of the old value, exactly the two
# HRDATA registers of the changed bits must differ.
id-metal-signoff-equiv-bad: $(ID_DIR)/final.odb $(ID_DESIGN)
	@rm -rf $(ID_DIR)/signoff_equiv_bad && mkdir -p $(ID_DIR)/signoff_equiv_bad
	! signoff run $(ID_SIGNOFF) --only equiv -j $(SIGNOFF_JOBS) -D synth=$(SYN_DIR)/epn_top/synth.v \
	    --out $(ID_DIR)/signoff_equiv_bad/run > $(ID_DIR)/signoff_equiv_bad/run.log 2>&1
	grep -q "fail registers: 2 of .*: u_ahb.ahb_hrdata\[0\], u_ahb.ahb_hrdata\[1\]$$" $(ID_DIR)/signoff_equiv_bad/run.log
	@echo "id-metal-signoff-equiv-bad: the old synthesis differs at the two changed HRDATA bits alone, as it must"

# Against the unchanged RTL the proof must find a difference, at HRDATA.
id-metal-equivalence-bad: $(ID_DIR)/final.odb
	$(call prove_top,$(ID_DIR)/equivalence_bad,$(ID_OLD_RTL),$(ID_DIR)/final.v,1)
	grep -q "ahb_hrdata\[" $(ID_DIR)/equivalence_bad/verdict.txt
	@echo "id-metal-equivalence-bad: the netlist differs from the unchanged RTL at HRDATA, as it must"

# The synthesis of the new value against its RTL. With the sign-off
# command's equiv check above, which proves the changed netlist equal to
# this synthesis, it carries the proof from the layout to the RTL. It must
# fail against the unchanged RTL.
.PHONY: id-metal-synth-equivalence id-metal-synth-equivalence-bad

id-metal-synth-equivalence: $(ID_SYN_DIR)/epn_top/synth.v
	$(call prove_top,$(ID_DIR)/synth_equivalence,$(ID_NEW_RTL),$(ID_SYN_DIR)/epn_top/synth.v,0)

id-metal-synth-equivalence-bad: $(ID_SYN_DIR)/epn_top/synth.v
	$(call prove_top,$(ID_DIR)/synth_equivalence_bad,$(ID_OLD_RTL),$(ID_SYN_DIR)/epn_top/synth.v,1)
	grep -q "ahb_hrdata\[" $(ID_DIR)/synth_equivalence_bad/verdict.txt
	@echo "id-metal-synth-equivalence-bad: the new synthesis differs from the unchanged RTL at HRDATA, as it must"
else
id-metal id-metal-masks id-metal-signoff id-metal-signoff-bad id-metal-equivalence id-metal-equivalence-bad \
        id-metal-synth id-metal-signoff-equiv id-metal-signoff-equiv-bad id-metal-synth-equivalence \
        id-metal-synth-equivalence-bad:
	@echo "$@: only the 833 ps grade has the ID tie pairs, use make fast-$@"; exit 1
endif

# ============================================================================
# RTL freeze
# ============================================================================
# The RTL is frozen at commit e56cdb5 (Coppermine-EPN Specification, section
# 13.5), and every later change to the function of the 943 ps grade is an
# ECO patch in eco/. The frozen sources are rtl/common, rtl/part and
# rtl/top; the 833 ps grade's own units in rtl/fast are not frozen.
# The check needs the checkout's history, so it runs by hand and not in
# continuous integration.
RTL_FREEZE     := e56cdb5
RTL_FREEZE_DIR := build/rtl_freeze
RTL_FROZEN_DIRS := rtl/common rtl/part rtl/top

# $(call rtl_freeze,COMMIT,LOG)
rtl_freeze = ( git cat-file -e $(1)^{commit} 2>/dev/null || { echo "rtl_freeze: FAIL no commit $(1) in this checkout"; exit 1; }; \
    changes=$$(git log --format=%h $(1)..HEAD -- $(RTL_FROZEN_DIRS)); \
    [ -z "$$changes" ] || { echo "rtl_freeze: FAIL frozen RTL changed after $(1) in $$(echo $$changes | wc -w) commits:" $$changes; exit 1; }; \
    echo "rtl_freeze: no commit after $(1) changes $(RTL_FROZEN_DIRS), $$(git rev-list --count $(1)..HEAD) commits checked" ) > $(2) 2>&1

.PHONY: rtl-freeze rtl-freeze-bad

rtl-freeze:
	@mkdir -p $(RTL_FREEZE_DIR)
	@$(call rtl_freeze,$(RTL_FREEZE),$(RTL_FREEZE_DIR)/freeze.log); status=$$?; cat $(RTL_FREEZE_DIR)/freeze.log; exit $$status

# It must fail on an unknown commit and on the commit before the freeze,
# whose successor is the last RTL change.
rtl-freeze-bad:
	@rm -rf $(RTL_FREEZE_DIR)/bad && mkdir -p $(RTL_FREEZE_DIR)/bad
	! $(call rtl_freeze,0000000,$(RTL_FREEZE_DIR)/bad/unknown.log)
	grep -q "FAIL no commit 0000000" $(RTL_FREEZE_DIR)/bad/unknown.log
	! $(call rtl_freeze,$(RTL_FREEZE)~1,$(RTL_FREEZE_DIR)/bad/before.log)
	grep -q "FAIL frozen RTL changed after $(RTL_FREEZE)~1 in 1 commits: " $(RTL_FREEZE_DIR)/bad/before.log
	@grep -h "FAIL" $(RTL_FREEZE_DIR)/bad/*.log
	@echo "rtl-freeze-bad: the check failed on both bad inputs, as it must"
