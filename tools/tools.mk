# ============================================================================
# tools.mk : commands that run each step of the flow
# ============================================================================

TOOL_THREADS := 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH := gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Under --no-guess a constraint that matches nothing stops the run, as does
# anything else that the tool would drop or guess.
LAYOUT_ALLOW :=
export LAYOUT_HOOK := tools/layout_hook.tcl
ROUTE_HOOK         := tools/route_hook.tcl
TOP_ROUTE_HOOK     := tools/top_route_hook.tcl
ECO_HOOK           := tools/eco_hook.tcl
LAYOUT       := laypnr -threads $(TOOL_THREADS) -no_splash --no-guess \
                $(if $(LAYOUT_ALLOW),--allow $(LAYOUT_ALLOW)) -exit

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The flat timing and clock scripts judge unannotated loaded nets and
# unconstrained endpoints themselves, so those two timer messages pass.
TIMING_HOOK := tools/timing_hook.tcl
TIMING      := LAYOUT_HOOK=$(TIMING_HOOK) laypnr -threads $(TOOL_THREADS) -no_splash --no-guess \
               --allow STA-3366,STA-9764 -exit

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call prove_partition,FOLDER,RTL,NETLIST,STAGES) proves the netlist
# against the RTL. eqcheck refuses a path through a link and inputs in its
# working folder, so it runs in the real folder with its inputs in in/. The
# RTL ties scan_out low while the chains drive it, so both designs lose it.
EQ_REFERENCE := gatesyn ref --threads $(TOOL_THREADS)
EQCHECK      := eqcheck --config

define prove_partition
	rm -rf $(1) && mkdir -p $(1)/in
	$(EQ_REFERENCE) --top epn_part $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIBS)) \
	    $(addprefix -G ,$(PART_PARAMETERS)) --remove-port scan_out \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(2) > $(1)/reference.log 2>&1
	cp -r $(4) $(1)/in/stages
	sed -e '/^ *scan_out,$$/d' -e '/^ *output \[[0-9]*:0\] scan_out;$$/d' -e '/^ *assign scan_out\[/d' \
	    $(3) > $(1)/in/net.v
	sed "s#@LIBERTY@#$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(CELL_LIBS) $(SRAM_LIBS)))#" \
	    tools/eqcheck/part.yaml > $(1)/job.yaml
	cd "$$(readlink -f $(1))" && $(EQCHECK) job.yaml > run.log 2>&1; status=$$?; \
	    tail -1 run.log | tee verdict.txt; [ $$status -eq 0 ] || { rm -f verdict.txt; exit 1; }
endef
comma := ,
space := $(subst x,,x x)
