# ============================================================================
# checks.mk  Simulator command lines of the scan and reset checks
# ============================================================================

# The checks put the bench's module for @TOP@ and their file list for
# @SOURCES@; cell libraries in that list stand behind SIM_LIBRARY_FLAG.
# Netlists run on the kit's cell models without timing and RTL in four
# states, both from the unknown start.
SIM_LIBRARY_FLAG    = -v
SIM_NETLIST_COMMAND = $(SIM_EXE) sim -nospecify --threads $(THREADS) --top @TOP@ -f @SOURCES@
SIM_RTL_COMMAND     = $(SIM_EXE) sim --threads $(THREADS) --top @TOP@ -f @SOURCES@
