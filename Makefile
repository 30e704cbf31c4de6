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
# Partition clock tree, routing and GDS
# ----------------------------------------------------------------------------
.PHONY: part-cts part-route part-gds

part-cts:   $(PART_DIR)/3_cts.odb
part-route: $(PART_DIR)/final.odb
part-gds:   $(PART_DIR)/final.gds

$(PART_DIR)/3_cts.odb: $(call stamp,$(PART_DIR)/2_place.odb constraints/epn_part.sdc \
        flow/part/setup.tcl flow/part/corners.tcl flow/part/cts.tcl $(ROUTE_HOOK))
	LAYOUT_HOOK=$(ROUTE_HOOK) $(LAYOUT) flow/part/cts.tcl > $(PART_DIR)/3_cts.log 2>&1 \
	    || { tail -20 $(PART_DIR)/3_cts.log; exit 1; }
	@grep "^cts:" $(PART_DIR)/3_cts.log

# The route stage writes 4_route and the filled final database and DEF.
$(PART_DIR)/final.odb: $(call stamp,$(PART_DIR)/3_cts.odb constraints/epn_part.sdc \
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
part-image: doc/images/epn_part_placed.png doc/images/epn_part_routed.png

doc/images/epn_part_placed.png: $(call stamp,$(PART_DIR)/2_place.odb scripts/layout_image.tcl)
	DEF=$(PART_DIR)/2_place.def IMAGE=$(PART_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit scripts/layout_image.tcl > $(PART_DIR)/image.log 2>&1
	convert $(PART_DIR)/placed_full.png -resize 600x -colors 8 $@

doc/images/epn_part_routed.png: $(call stamp,$(PART_DIR)/final.odb scripts/layout_image.tcl)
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
top-image:     doc/images/epn_top_placed.png doc/images/epn_top_routed.png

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

doc/images/epn_top_routed.png: $(call stamp,$(TOP_DIR)/final.odb $(VIEWS_DIR)/epn_part.lef flow/top/image.tcl)
	DEF=$(TOP_DIR)/final.def IMAGE=$(TOP_DIR)/routed.png ROUTED=1 QT_QPA_PLATFORM=offscreen openroad -gui -exit \
	    flow/top/image.tcl > $(TOP_DIR)/image_routed.log 2>&1
	convert $(TOP_DIR)/routed.png -resize 800x -colors 16 $@

# Constraints and taps of the placed top, by the sign-off command.
top-early: $(TOP_DIR)/2_place.odb
	signoff run signoff/epn_top.toml --early $(TOP_DIR)/2_place.def > $(TOP_DIR)/early.log 2>&1; \
	    status=$$?; tail -5 $(TOP_DIR)/early.log; \
	    grep -q "SIGNOFF PARTIAL" $(TOP_DIR)/early.log && exit $$status; exit 1

# What continuous integration runs for the top.
ci-top: top-place top-early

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
TREE_VIEWS_DIR := build/part_views
TREE_CORNERS   := SS TT FF
TREE_VIEWS     := $(foreach corner,$(TREE_CORNERS),$(TREE_VIEWS_DIR)/epn_part_$(corner).lib)

.PHONY: top-tree-views top-cts

top-tree-views: $(TREE_VIEWS)
top-cts:        $(TOP_DIR)/3_cts.odb

$(TREE_VIEWS): $(TREE_VIEWS_DIR)/epn_part_%.lib: $(call stamp,$(TREE_VIEW_DB) $(TREE_VIEW_SPEF) constraints/epn_part.sdc \
        flow/top/setup.tcl flow/top/part_views.tcl)
	@mkdir -p $(TREE_VIEWS_DIR)
	VIEWS_DIR=$(TREE_VIEWS_DIR) CORNER=$* PART_DB=$(TREE_VIEW_DB) PART_SPEF=$(TREE_VIEW_SPEF) PART_TREE_BUILT=1 \
	    $(LAYOUT) flow/top/part_views.tcl \
	    > $(TREE_VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(TREE_VIEWS_DIR)/views_$*.log; exit 1; }

$(TOP_DIR)/3_cts.odb: $(call stamp,$(TOP_DIR)/2_place.odb $(TREE_VIEWS) constraints/epn_top.sdc \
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

$(TOP_DIR)/final.odb: $(call stamp,$(TOP_DIR)/3_cts.odb $(TREE_VIEWS) constraints/epn_top.sdc \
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
function-part:
	signoff run signoff/epn_part.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	    --out build/signoff/function_part

function-top:
	signoff run signoff/epn_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	    --out build/signoff/function_top

# ============================================================================
# Continuous integration
# ============================================================================
ci: model-test cases-check function-top function-part ci-part top-views ci-top

# ============================================================================
# Scan shift simulation
# ============================================================================
# Every chain of a placed netlist shifts a pattern at once, with scan_en and
# test_mode asserted. The expected length and polarity of each chain are
# traced from the netlist. A block's chains are traced in its own netlist
# and then followed through its instances in the top.
include tools/scan.mk

SCAN_DIR    := build/scan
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
FLAT_DIR := build/k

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

# Setup at SS and hold at FF, in both modes, one session each.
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

# Flat timing must fail on a missing netlist and on a top register whose
# clock is tied off.
FLAT_BAD     := tests/fixtures/flat_bad
FLAT_BAD_DIR := $(FLAT_DIR)/flat_bad
flat-timing-bad: $(FLAT_INPUTS)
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
	@grep -h "FAIL" $(FLAT_BAD_DIR)/missing.log $(FLAT_BAD_DIR)/top_cut.log
	@echo "flat-timing-bad: the check failed on both bad inputs, as it must"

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
NETLIST_CHECK_DIR  := build/netlist_checks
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
# netlist with no standard cell, a cell with no LEF size and a partition
# whose scan flops are all SLVT.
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
# Sign-off
# ============================================================================
# Every level from its sources to GDS, the sign-off command at each level,
# the partition first, and then the project's own checks on the routed
# layouts with the command's extracted parasitics. Each step runs even when
# an earlier one fails, and the target fails if any did.
SIGNOFF_OUT := build/signoff

.PHONY: signoff signoff-part signoff-top signoff-checks part-check-routed part-check-routed-bad

signoff-part: $(PART_DIR)/final.gds
	signoff run signoff/epn_part.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/epn_part \
	    > $(SIGNOFF_OUT)/epn_part.log 2>&1; status=$$?; tail -3 $(SIGNOFF_OUT)/epn_part.log; exit $$status

signoff-top: $(TOP_DIR)/final.gds $(TREE_VIEWS)
	signoff run signoff/epn_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/epn_top \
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

# It must fail on a signal wire above M5.
part-check-routed-bad: $(PART_DIR)/final.odb
	@mkdir -p $(PART_DIR)/check_bad
	sed -f $(BAD_CASE)/raised_wire.sed $(PART_DIR)/final.def > $(PART_DIR)/check_bad/raised.def
	! DEF=$(PART_DIR)/check_bad/raised.def openroad -exit scripts/check_floorplan.tcl \
	    > $(PART_DIR)/check_bad/raised.log 2>&1
	grep "FAIL net .* is routed above M5" $(PART_DIR)/check_bad/raised.log

signoff-checks:
	@status=0; \
	$(MAKE) --no-print-directory part-check-routed part-check-routed-bad || status=1; \
	for check in flat-timing clock-skew; do \
	    $(MAKE) --no-print-directory $$check $(ROUTED_CHECKS) || status=1; \
	done; \
	for check in vt-share gather-latency; do \
	    $(MAKE) --no-print-directory $$check $(ROUTED_NETLISTS) || status=1; \
	done; \
	for check in top-scan-sim-routed; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	for step in signoff-part signoff-top signoff-checks; do \
	    $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status
