# ============================================================================
# checks.mk    Tool commands of the routed-design checks
# ============================================================================

CHECK_THREADS := 6

# Runs one Tcl script in the layout tool and exits
LAYOUT_TCL   = $(LAYOUT_EXE) -threads $(CHECK_THREADS) -exit
WIRING_CHECK = tools/check_wiring.tcl

# Arguments: build folder, routed netlist, threads, wall budget in s
EQUIVALENCE        = tools/equivalence.sh
EQUIVALENCE_BUDGET = 1800
