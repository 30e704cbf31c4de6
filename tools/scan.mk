# ============================================================================
# scan.mk : scan shift bench in Poppy
# ============================================================================

# Zero-delay run of a placed netlist with the kit's cell models. The kit's
# models use delayed pins from their timing checks, which -nospecify ties
# to the pins themselves, and the netlist carries no time scale of its own.
SCAN_SIM := poppy sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) -nospecify \
            --timescale 1ns/1ps --top scan_shift_tb
