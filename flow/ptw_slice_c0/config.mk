# =============================================================================
# config.mk  Flow settings of the slice, C0
# =============================================================================

include $(dir $(DESIGN_CONFIG))/../ptw_slice_b0/config.mk

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
export SDC_FILE        = $(PROJECT_ROOT)/constraints/ptw_slice_c0.func.sdc
export TIMING_SDC_FILE = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The register file has an empty layout in the kit, as the SRAMs have.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# B0's slice holds 4,771 um2 of cells, taps and SRAMs on its routed layout.
# The six register files take 482 um2 less, and their write masks add about
# 17 um2 of tie cells and their clock gates 3 um2, so at 56% the core is
# about 7,700 um2. It keeps B0's 169 rows (45.63 um), so that the top keeps
# three 49.68 um pitches on the 2.16 um grid, and is 168.696 um (3,124
# sites) wide. The die is 170.856 by 47.79 um (8,165 um2).
export DIE_AREA        = 0 0 170.856 47.79
export CORE_AREA       = 1.08 1.08 169.776 46.71

# No M5 track may cross a register file's pin strip
export ARRAY_PIN_CLEARANCE = 1

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# B0's cell area grew 7.3% from the spare script's basis to the final DEF.
# The script sizes groups with their tie cell (1.342 um2) and the share
# counts them without it (1.298 um2), so 3.1% on the final layout needs
# 3.1 x 1.073 x 1.342 / 1.298 = 3.44% at the basis.
export SPARE_SHARE = 0.0344

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Each register file is clocked through its two clock gates, whose clock
# pins hang on a buffer of their own above the nearest leaf.
export ARRAY_GATE_LEVELS = 2
export ARRAY_GATE_CELL   = ICGx4_ASAP7_75t_SL
