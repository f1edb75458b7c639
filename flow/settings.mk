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
# and2_0 beside the fill of its padding site broke npc.2 at three places
# (run S6), so it is not used.
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
                         sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0 \
                         sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*

# ----------------------------------------------------------------------------
#  Floorplan
# ----------------------------------------------------------------------------

export TARGET_UTILIZATION := 0.55
# Core width of release 1.2's outline, which later releases keep with its
# pins and grid; left empty, the width follows from the cell area
export CORE_WIDTH         := 2391.54
export ASPECT_RATIO       := 1.4
export MAX_CORE_AREA_MM2  := 7.0
export CORE_MARGIN        := 12.0
# Each bank read channel carries 64 data and about 20 address and clock nets
# of two rows on met1 and met3 alone, since met5 over a row cannot be reached
# from pins on its top and bottom edges; 32 um overflowed (run F4).
export BANK_READ_CHANNEL  := 38.0
export BANK_WRITE_CHANNEL := 30.0
export EAST_CHANNEL       := 40.0
export LOGIC_MIN_WIDTH    := 400.0
export EDGE_MET5_KEEPOUT  := 12.0

# Units whose cells are gathered in a box of their band during global
# placement, after which a free incremental pass spreads them. Boxes for the
# ports, cache and write buffer without that pass kept the cells at the
# boxes' density and global routing overflowed by 2,913 tracks in the logic
# column (run F11), and so did the ports' box alone (run W7). Without a box
# the placer put the write buffer in the ports' band and the ports in the
# middle, and the AHB inputs missed setup by 0.37 ns (run W6). Bank
# registers held in the write channels left no room for leaf buffers (run
# F1).
export PLACE_REGIONS      := ports
export MACRO_HALO         := 6.0
export SRAM_Y_PITCH       := 6.9
export SRAM_Y_OFFSET      := 0.8
export ROW_MIN_WIDTH      := 20.0
export TAP_DISTANCE       := 14
export TAP_CELL           := sky130_fd_sc_hd__tapvpwrvgnd_1
export PIN_LAYER_NS       := met2
export PIN_LAYER_EW       := met3

# Cell density of the region boxes, the gap between the bands, and the least
# height of the sequencer band at the PHY pins
export REGION_DENSITY     := 0.72
export REGION_GAP         := 10.0
export SEQ_BAND           := 60.0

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
# Cells that keep one site free at each side in every legalization: conb_1,
# and and2_0, whose implant beside o21ai_0, nand3_1 or xnor2_1 broke npc.2
# at three places in run S2
export PAD_MASTERS        := sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0
export PLACE_DENSITY      := 0.62
export SETUP_SLACK_MARGIN := 0.1
# Reset nets that feed logic too: the clear and preset pins get a buffer of
# their own where a net has this many of them (place.tcl)
export RESET_SPLIT_MIN    := 16
export RESET_SPLIT_BUFFER := sky130_fd_sc_hd__buf_8
export FLOW_DONT_USE      := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
                             sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0

# ----------------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------------

export CTS_THREADS           := 8
export LIB_FAST              := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Head buffers and branches of the clk_mem trunk, with the longest branch
# segment in um
export ROOT_MUX_CELL         := sky130_fd_sc_hd__mux2_8
export TRUNK_BUFFER          := sky130_fd_sc_hd__clkbuf_16
export FREE_TAP_BUFFER       := sky130_fd_sc_hd__clkbuf_8
export TRUNK_SEGMENT         := 1700
export TRUNK_KEEPOUT         := 10
export TRUNK_HEAD_OFFSET     := 40
export FREE_TAP_OFFSET       := 60

# Trees below the taps: leaf weight (an SRAM clock pin weighs
# TREE_MACRO_WEIGHT), leaf box side in um, and fanout above the leaves and
# of the gate
export TREE_BUFFER           := sky130_fd_sc_hd__clkbuf_16
export TREE_LEAF_SINKS       := 24
export TREE_LEAF_SPAN        := 160
export TREE_MACRO_WEIGHT     := 4
# Tree buffers stand this far (um) clear of the macro halos, out of the
# channel mouths
export TREE_MACRO_CLEARANCE  := 25
# Tree levels whose nets get the spaced rule, besides the trunk and the gate
# outputs
export TREE_SPACED_LEVELS    :=
# A tree with more loads takes a larger fanout (flow/tree.py). Twelve loads
# in every tree, with six roots, gave root and mid nets whose routed delay
# came out up to 0.45 ns over the tree stage's estimate (run H8).
export TREE_FANOUT           := 8
# Six roots beside a regional gate hold 6 x 12 x 12 loads in two levels,
# where the write buffer needs about 580 gates, copies and leaves
export TREE_GATE_FANOUT      := 6
# Widest box (um) of the loads of a level below the roots; run S13's cache
# mid over 704 um was its slowest stage
export TREE_MID_SPAN         := 400

# Register-level gates: registers on one gate or copy, and the load (pF) of
# their clock pins and wire, the wire taken as a Steiner estimate at the slow
# corner's capacitance per um. An sdlclkp_4 drives like a clkbuf_4, which at
# ss gives 0.20 ns of slew into 0.035 pF. Groups held to eight registers in
# a 50 um box were 4.1 registers on average in run H1, since each gate's
# registers spread over some 110 by 310 um, and 380 of the 1,845 groups
# held a single register.
export REGISTER_GATE_SINKS     := 12
export REGISTER_GATE_LOAD      := 0.035
export REGISTER_GATE_PIN_LOAD  := 0.002
export REGISTER_GATE_WIRE_LOAD := 0.0002
# Gates with more registers than this leave them on the ungated clock
# during global placement
export REGISTER_GATE_PLACE_PINS := 64

# SRAM port gates: a gate farther than this (um) from its SRAM clock pin
# drives the pin through a buffer beside it
export PORT_GATE_REACH       := 100
# A gate stands outside the channels when a row there lies within this
# distance (um) of its pin
export PORT_GATE_OUTSIDE     := 60
export PORT_GATE_BUFFER      := sky130_fd_sc_hd__clkbuf_16

# Slow-corner wire capacitance over the platform's layer values, the ratio
# of the slow extraction to the placement estimate on run S10's clock nets
export SLOW_WIRE_CAP_SCALE   := 1.30

# Strobe, APB and scan trees, built by the tree builder
export CTS_BUFFERS           := sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_MAX_SKEW          := 0.3
export CTS_CLUSTER_SIZE      := 40
export CTS_CLUSTER_DIAMETER  := 200
export CTS_BUFFER_DISTANCE   := 600
# Slowest clock-pin slew at the slow corner that keeps the typical corner
# within 150 ps
export CTS_SINK_SLEW         := 0.22
export CTS_HOLD_MARGIN       := 0.12

# Delay cells that even out the tap arrivals, and how far a tap may overshoot
export CTS_DELAY_CELLS       := sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 \
                                sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1 \
                                sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16
export CTS_BALANCE_TOLERANCE := 0.03

# ----------------------------------------------------------------------------
#  Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER  := met1
export MAX_ROUTING_LAYER  := met5
# clk_mem nets above the leaves
export CLOCK_ROUTING_LAYERS := met3-met5

# Global route capacity kept back on each layer for detailed routing. With
# 0.3 on met1 the mouths of the channels beside the small SRAMs came one
# track short (runs F25 and F29), and with 0.25 bank 0's east edge did so
# at four gcells with free tracks (run W5), where few cells need pin access.
export ROUTE_THREADS           := 8
export ROUTE_LAYER_ADJUSTMENTS := met1 0.2 met2 0.1 met3 0.05 met4 0.05 met5 0.05
export ROUTE_CONGESTION_ROUNDS := 100

# Antenna repair after global routing, with its ratio margin in percent
export ANTENNA_DIODE           := sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN          := 30
export ANTENNA_ROUNDS          := 5
# Diodes at each pin that the sign-off antenna check finds after the ECO
export ANTENNA_ECO_DIODES      := 2
# Buffer at a pin that diodes did not cure
export ANTENNA_ECO_BUFFER      := sky130_fd_sc_hd__buf_2

# ----------------------------------------------------------------------------
#  Corners and extraction
# ----------------------------------------------------------------------------

export RC_RULES_DIR            := $(PDK_ROOT)/sky130A/libs.tech/openlane
export RC_RULES_MAX            := $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
export RC_RULES_NOM            := $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
export RC_RULES_MIN            := $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
export VIEW_CORNERS            := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
export VIEW_RC_RULES           := ss_100C_1v60 $(RC_RULES_MAX) tt_025C_1v80 $(RC_RULES_NOM) \
                                  ff_n40C_1v95 $(RC_RULES_MIN)

# ----------------------------------------------------------------------------
#  Finishing
# ----------------------------------------------------------------------------

export DECAP_CELLS             := sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 \
                                  sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 \
                                  sky130_fd_sc_hd__decap_3
export FILL_CELLS              := sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 \
                                  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
export CELL_GDS                := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                                  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# ----------------------------------------------------------------------------
#  ECO
# ----------------------------------------------------------------------------

# Parasitics from a sign-off run (its parasitics folder) and a Tcl file of
# edits; with neither, the round extracts and repairs timing at both corners.
# The port registers' clock is no longer delayed in the first func round:
# with the shorter tree the port paths meet setup by repair alone (+0.085 ns
# at ss by sign-off on run F14's layout), and the delayed registers set the
# skew across regions (0.935 ns in run S5). The first func round instead
# brings the clk_mem sinks that arrive more than ECO_CLOCK_WINDOW before the
# latest one to within ECO_CLOCK_AIM of it, on the extracted wires (run S7
# missed the 0.6 ns skew limit by 0.015 ns on four bank SRAM clock pins).
# From release 2.1 the skew limit counts on-chip variation, which adds
# about 0.26 ns to the spread of the late arrivals at ss, so the window is
# 0.20 ns. The balance runs in the first ECO_CLOCK_ROUNDS func rounds, the
# second on the routed wires of the first: a trial cell has no wire yet, and
# routed cells came out up to 0.16 ns later than their trial (run V2).
# Release 2.2's register-level gates deepen the trees by about 0.13 ns, and
# release 2.1's spread of 0.29 ns would then give about 0.58 ns with
# variation, so the window is 0.15 ns and the aim 0.07 ns.
export ECO_PARASITICS          ?=
export ECO_EDITS               ?= flow/eco_clock_balance.tcl
export ECO_CLOCK_WINDOW        := 0.15
export ECO_CLOCK_AIM           := 0.07
export ECO_CLOCK_ROUNDS        := 2
# A clkbuf_16 leaf with this many sinks or more is split where its register
# clock pins stay over CTS_SINK_SLEW on the routed wires (eco_clock_slew.tcl)
export ECO_CLOCK_SPLIT_MIN     := 8
export ECO_CLOCK_SIZES         := sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
export ECO_CLOCK_CELLS         := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
                                  sky130_fd_sc_hd__clkbuf_16
export ECO_SHIFT_EDITS         ?= flow/eco_shift_balance.tcl
# Sign-off's extraction read setup 0.07 ns worse than the flow's own on the
# same layout, so the repair keeps that in hand.
export ECO_SETUP_MARGIN        := 0.12
export ECO_HOLD_MARGIN         := 0.15
# Rounds of repair, routing and extraction, and the area a repair may spend
# for one percent of the period. Rerouting a round's touched nets can move
# setup at ss by up to 0.09 ns on paths that the round did not touch (run
# S8's first build: +0.005 ns after round 2, -0.081 ns after round 3), so
# the rounds go on until the exit slack is met or five have run.
export ECO_ROUNDS              := 5
export ECO_SETUP_EXIT          := 0.05
# Slew and capacitance margin of the ECO's design repair, in percent
export ECO_SLEW_MARGIN         := 25
# The SDC's slew limit (set_max_transition), against which the ECO counts
# the pins over the limit less the margin
export ECO_MAX_TRANSITION      := 1.0
export ECO_AREA_PER_PERIOD     := 20
