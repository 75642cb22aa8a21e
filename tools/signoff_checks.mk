# ============================================================================
# signoff_checks.mk  Timer command line of the flat timing check
# ============================================================================

# The layout tool times the flat top from Liberty alone and joins each
# tile's parasitics to the top's at the tile pins. OpenSTA runs the same
# script (FLAT_TIMING_EXE=sta) in about six minutes, but leaves the nets
# that cross into a tile partly annotated and stops the clock at gates
# whose test enable is held, so the check fails there.
FLAT_TIMING_EXE     ?= $(PNR_EXE)
FLAT_TIMING_COMMAND  = $(FLAT_TIMING_EXE) -exit -threads $(THREADS)

# The layout tool times inputs of a gate that carry one signal as
# switching together; sign-off's timer takes them one by one, and so does
# this check. With that on, the BIST select constant inside the tiles
# slowed spine gates by up to 36 ps in mbist mode.
FLAT_TIMING_SETUP ?= $(if $(filter $(PNR_EXE),$(FLAT_TIMING_EXE)),set_joint_inputs 0)
