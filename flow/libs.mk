# ============================================================================
# libs.mk  The Liberty files of the tbs block, named once
# ============================================================================
# Synthesis, every flow stage, the own checks that time or power cells and
# the hand-off views read the standard-cell Liberty that sign-off reads at
# its default corners: the copy in the flow platform, revision 0.1.3. The
# process kit's own copy is revision 0.1.4 (doc/plan.rst, section 3.7).
# The SRAM views are the kit's; sign-off reads the same content.

TBS_CELL_LIB_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TBS_SRAM_LIB_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TBS_MACROS        = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export TBS_CELL_LIB_SLOW = $(TBS_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
export TBS_CELL_LIB_TYP  = $(TBS_CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
export TBS_CELL_LIB_FAST = $(TBS_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib

export TBS_SRAM_LIBS_SLOW = $(foreach macro,$(TBS_MACROS),$(TBS_SRAM_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)
export TBS_SRAM_LIBS_TYP  = $(foreach macro,$(TBS_MACROS),$(TBS_SRAM_LIB_DIR)/$(macro)_typ_1p20V_25C.lib)
export TBS_SRAM_LIBS_FAST = $(foreach macro,$(TBS_MACROS),$(TBS_SRAM_LIB_DIR)/$(macro)_fast_1p32V_m55C.lib)
