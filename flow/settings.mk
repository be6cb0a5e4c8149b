# Flow settings of fujara_sfn

# Design and tools
export DESIGN          = fujara_sfn
export PLATFORM_DIR    = /opt/orfs/flow/platforms/asap7
export FLOW_THREADS    = 4
export FUNC_SDC        = constraints/fujara_sfn_func.sdc

# Synthesis
export ABC_DELAY_TARGET_PS  = 750
export ABC_DRIVER_CELL      = BUFx2_ASAP7_75t_R
export ABC_LOAD_FF          = 3.9
export SYNTH_FLOP_VT        = L
export SYNTH_LOGIC_VT       = R L
export CLOCK_GATE_MIN_FLOPS = 8
export DONT_USE_CELLS       = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG* DFFASRHQN* DHL* DLL*
export TIE_HI_CELL          = TIEHIx1_ASAP7_75t_R H
export TIE_LO_CELL          = TIELOx1_ASAP7_75t_R L
export PASS_BUFFER_CELL     = BUFx2_ASAP7_75t_R A Y

# Floorplan
export CORE_UTILIZATION_PCT = 52
export CELL_AREA_GROWTH     = 1.18
export CORE_WIDTH_UM        = 532.224
export DIE_MARGIN_UM        = 2.16
export MIDDLE_CHANNEL_UM    = 9.0
export PIN_CHANNEL_UM       = 20.0
export BACK_GAP_UM          = 2.16
export MACRO_HALO_UM        = 2.0
export TAP_DISTANCE_UM      = 40
export PIN_LAYER_WEST_EAST  = M6
export PIN_LAYER_NORTH_SOUTH = M5
export BUS_PIN_PITCH_UM     = 0.512
export PIN_PITCH_UM         = 0.64
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export MIN_CLOCK_ROUTING_LAYER = M4
export SCAN_CHAINS          = 8

# Power grid
export PDN_M5_WIDTH_UM   = 0.12
export PDN_M5_PITCH_UM   = 5.4
export PDN_M5_OFFSET_UM  = 0.3
export PDN_M8_WIDTH_UM   = 1.6
export PDN_M8_PITCH_UM   = 20.0
export PDN_M9_WIDTH_UM   = 1.6
export PDN_M9_PITCH_UM   = 20.0

# Placement
export PLACE_DENSITY          = 0.50
export BUS_STAGE_WIDTH_UM     = 12
