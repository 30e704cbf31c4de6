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
# Unit benches
# ----------------------------------------------------------------------------
# One unit bench in the simulator, run in the current folder; options and
# files follow.
UNIT_SIM := poppy sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)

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

# ----------------------------------------------------------------------------
# Equivalence from reset
# ----------------------------------------------------------------------------
# $(call prove_from_reset,FOLDER,TOP,GOLDEN,CANDIDATE,CLOCKS,RESETS,CONSTANTS,EXIT[,settled])
# compares two RTL versions of TOP at its ports, from a reset that holds every
# port of RESETS low for EQ_RESET_CYCLES ticks, with CONSTANTS held low. The
# reset ports are free after that. eqcheck takes word cells on the golden side
# only, so the candidate is lowered to Yosys gate cells, and its x bits (the
# unreachable defaults of case selects) are read as 0. The run must end with
# EXIT, 0 for equivalent or 1 for a difference. Any other exit fails, no
# answer (2) included. A ninth argument, settled, asks instead that both be
# equal from any power-up state once EQ_RESET_CYCLES ticks have passed, which
# includes a reset of that length and leaves RESETS free; RESETS is then
# unused.
EQ_RESET_CYCLES := 8
EQ_RESET_WALL   := 3000
EQ_LOWER        := yosys -q

eq_quoted_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))]
eq_low_map     = {$(subst @, ,$(subst $(space),$(comma)@,$(foreach port,$(strip $(1)),$(port):@0)))}

define prove_from_reset
	rm -rf $(1) && mkdir -p $(1)/in
	$(EQ_REFERENCE) --top $(2) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIBS)) \
	    --findings $(1)/in/golden.findings -o $(1)/in/golden.v $(3) > $(1)/golden.log 2>&1
	$(EQ_REFERENCE) --top $(2) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIBS)) \
	    --findings $(1)/in/candidate.findings -o $(1)/in/candidate_words.v $(4) > $(1)/candidate.log 2>&1
	$(EQ_LOWER) -l $(1)/lower.log -p 'read_verilog -icells $(1)/in/candidate_words.v; hierarchy -top $(2); \
	    techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(1)/in/candidate.v'
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/candidate_words.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: $(call eq_quoted_list,$(CELL_LIBS) $(SRAM_LIBS))"; \
	  echo "mode: $(if $(9),settled,reset)"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "golden_x: free"; \
	  echo "clock: $(call eq_quoted_list,$(5))"; \
	  $(if $(9),echo "settle_ticks: $(EQ_RESET_CYCLES)";,echo "reset: $(call eq_low_map,$(6))";) \
	  $(if $(9),,echo "reset_cycles: $(EQ_RESET_CYCLES)";) \
	  $(if $(strip $(7)),echo "constants: $(call eq_low_map,$(7))";) \
	  $(if $(word 2,$(5)),echo "control_rule: off";) \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQ_RESET_WALL)"; \
	} > $(1)/job.yaml
	cd "$$(readlink -f $(1))" && $(EQCHECK) job.yaml > run.log 2>&1; status=$$?; \
	    tail -1 run.log | tee verdict.txt; \
	    [ $$status -eq $(8) ] || { rm -f verdict.txt; echo "exit $$status, not $(8)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence of the top
# ----------------------------------------------------------------------------
# $(call prove_top,FOLDER,RTL,NETLIST,EXIT) proves the top's netlist against
# the RTL, with the partition copies as black boxes compared at their pins
# and scan held off. Both clocks count, so the pulse rule is off. The RTL
# ties the spine's scan_out bits low while the chains drive them, so the port
# is taken off the reference, and the copy of the netlist keeps it as a wire.
# The run must end with EXIT, 0 for equivalent or 1 for a difference, whose
# first port is added to the verdict. Any other exit fails.
# The synthesis stages are not given as hints: they hold the constants of
# the value that was synthesized, and with them the proof of a placed
# netlist whose ID had changed ended without an answer (exit 2), where it
# passed in seconds without them.
EQ_TOP_WALL := 1200

define prove_top
	rm -rf $(1) && mkdir -p $(1)/in
	$(EQ_REFERENCE) --top epn_top $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIBS)) --blackbox epn_part \
	    --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(2) > $(1)/reference.log 2>&1
	sed -z -e 's/,\n *scan_out);/);/' -e 's/, *scan_out);/);/' -e 's/\n *scan_out,\n/\n/' \
	    -e 's/\n *output \[\([0-9]*\):0\] scan_out;/\n wire [\1:0] scan_out;/' $(3) > $(1)/in/net.v
	! grep -q '^ *output .* scan_out;' $(1)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'epn_top'"; \
	  echo "verilog_design2_top: 'epn_top'"; \
	  echo "liberty_files: $(call eq_quoted_list,$(CELL_LIBS) $(SRAM_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call eq_quoted_list,clk hclk)"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQ_TOP_WALL)"; \
	} > $(1)/job.yaml
	cd "$$(readlink -f $(1))" && $(EQCHECK) job.yaml > run.log 2>&1; status=$$?; \
	    tail -1 run.log | tee verdict.txt; grep -h -m 1 "Found difference for PO" eqcheck.log | tee -a verdict.txt; \
	    [ $$status -eq $(4) ] || { rm -f verdict.txt; echo "exit $$status, not $(4)"; exit 1; }
endef
