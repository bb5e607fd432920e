# ============================================================================
# pnr.mk : layout tool for the floorplan and placement stages
# ============================================================================

# laypnr takes OpenROAD's command line and Tcl, so the stages in flow/ run
# on it unchanged. It draws no pictures: those come from openroad.
PNR_EXE ?= /usr/local/bin/laypnr
PNR     ?= $(PNR_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit
