# ============================================================================
#  settings.mk    Flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
#  Kit
# ----------------------------------------------------------------------------

export PLATFORM_DIR   := $(FLOW_HOME)/platforms/sky130hd
export CELL_LIB_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SRAM_DIR       := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export TECH_LEF       := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF         := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export LIB_SLOW       := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export SRAM_MACROS    := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export SRAM_LIBS      := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)
export SRAM_LEFS      := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

# Run-time views for layout: Liberty without the 0.04 ns pin slew limit and
# LEF with antenna gate area on the inputs
export KIT_DIR        := $(BUILD)/kit
export FLOW_SRAM_LIBS := $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/$(m).lib)
export FLOW_SRAM_LEFS := $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/$(m).lef)

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

export SYNTH_THREADS  := 8
export EQUIV_THREADS  := 8

# Scan and enable flops stay out of synthesis, so that every register maps to
# a plain flop with one scan twin.
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
                         sky130_fd_sc_hd__lpflow_* \
                         sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*

# ----------------------------------------------------------------------------
#  Floorplan
# ----------------------------------------------------------------------------

export TARGET_UTILIZATION := 0.55
export ASPECT_RATIO       := 1.4
export MAX_CORE_AREA_MM2  := 7.0
export CORE_MARGIN        := 12.0
export SRAM_CHANNEL       := 60.0
export APB_CHANNEL        := 120.0
export MACRO_HALO         := 6.0
export SRAM_Y_PITCH       := 6.9
export SRAM_Y_OFFSET      := 0.8
export ROW_MIN_WIDTH      := 20.0
export TAP_DISTANCE       := 14
export TAP_CELL           := sky130_fd_sc_hd__tapvpwrvgnd_1
export PIN_LAYER_NS       := met2
export PIN_LAYER_EW       := met3

# Power grid
export RAIL_WIDTH         := 0.48
export STRAP_WIDTH        := 1.6
export MET4_PITCH         := 54.4
export MET5_PITCH         := 54.4

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------

export SCAN_ENABLE_PORT   := scan_en
export SCAN_EXCEPTIONS    := *stage1*

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------

export PLACE_THREADS      := 8
export PLACE_DENSITY      := 0.62
export SETUP_SLACK_MARGIN := 0.1
export FLOW_DONT_USE      := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
                             sky130_fd_sc_hd__lpflow_*

# ----------------------------------------------------------------------------
#  Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER  := met1
export MAX_ROUTING_LAYER  := met5
