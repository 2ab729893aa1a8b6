# =============================================================================
# config.mk  Flow settings of the top level, C0
# =============================================================================

include $(dir $(DESIGN_CONFIG))/../korat_ptw_b0/config.mk

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
export SDC_FILE        = $(PROJECT_ROOT)/constraints/korat_ptw_c0.func.sdc
export TIMING_SDC_FILE = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The LLB tag array is a register file, the data arrays stay SRAMs.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(SLICE_VIEWS)/ptw_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(SLICE_VIEWS)/ptw_slice_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(SLICE_VIEWS)/ptw_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(SLICE_VIEWS)/ptw_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Slices of 170.856 x 47.79 um stand on a 49.68 um pitch from y = 2.16 um,
# so every origin is on the 2.16 um grid. Three pitches, one slice and
# 7.56 um of margins make the die 204.39 um tall (core 749 rows). B0's top
# holds 11,076 um2 of its own content, and the LLB tag's register file
# takes 80 um2 less, so about 11,000 um2 needs 19,640 um2 beside the slices
# at 56%. The core is then 258.606 um wide (4,789 sites) and the column
# 87.75 um. The die is 260.766 by 204.39 um (53,298 um2, 1.276:1).
export TOP_COLUMN_WIDTH = 87.75
export SLICE_PITCH      = 49.68
export DIE_AREA        = 0 0 260.766 204.39
export CORE_AREA       = 1.08 1.08 259.686 203.31

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# B0's cell area grew 10.5% from the spare script's basis to the final DEF.
# The script sizes groups with their tie cell (1.342 um2) and the share
# counts them without it (1.298 um2), so 3.1% on the final layout would need
# 3.54% at the basis. That count (189 groups, run Z5) ended at 3.19% but put
# the top's cells' power 0.8% over B0's, so the top keeps 3.43% (180
# groups), which ended at 3.06% (run Z4) with the cells' power 0.7% below.
export SPARE_SHARE = 0.0343

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The LLB tag's register file is clocked through its clock gates, whose
# clock pins hang on a buffer of their own above the nearest leaf.
export ARRAY_GATE_LEVELS = 2
export ARRAY_GATE_CELL   = ICGx4_ASAP7_75t_SL
