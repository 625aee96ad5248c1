# nneq_tile flow settings

# design
export DESIGN_NAME = nneq_tile
DESIGN_JSON = designs/nneq_tile.json

# Threshold voltages: LVT first. RVT is read only for the clock gates that the RTL
# instantiates, since synthesis otherwise trades speed for leakage on late paths.
export ASAP7_VTS = L R
ASAP7_VTS_BARRED = R

# synthesis
SYNTH_BLACKBOXES =
SYNTH_EFFORT = max

# floorplan
export CORE_UTILIZATION = 70
export CORE_ASPECT_RATIO = 1.91
# Drop-in outline: release 1.2's die, 49.788 x 94.500 um (346 rows), which the top's floorplan and
# pins assume, instead of the outline that the synthesized area would give at CORE_UTILIZATION.
export FIXED_DIE = 49.788 94.500
export CORE_MARGIN = 0.54
export PIN_LAYER = M5
export PIN_SPACING = 0.096
export PIN_DEPTH = 0.384
export TAPCELL_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export PDN_PIN_LAYER = M6
export RESOLVE_REGISTERS = u_resolve.llr_out* u_resolve.entry_llr_held*
export RESOLVE_CONE_ENDS = u_resolve.llr_out*
export RESOLVE_BAND_HEIGHT = 6

# placement
export PLACE_DENSITY = 0.78
export SCAN_CHAINS = 2
export SCAN_STRIP = 1.08

# clock tree
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Leaves of up to 64 registers. With the stage weights on gates of their own the builder's default
# clusters gave 222 buffers at 106G; clusters of 64 took 175 and 0.3 mW less by the flow's power
# estimate, with the clock-pin slew inside sign-off's limit (runs/power_recovery.rst).
export CTS_CLUSTER_SIZE = 64
# The last two stages are clocked late, behind one buffer on their clock gates' outputs: stage 13
# so that its outputs leave later, stage 12 so that the held LLR table (entry_llr_held) launches
# late enough that hold repair need not pad its short path into llr_out on the mux that dec_state
# also passes. A 10 ps hold margin would pad it anyway and cost that path 9 ps of setup; at 5 ps
# sign-off's least hold in the tile is +4.6 ps (a scan input at FF), least setup +15.0 ps.
export HOLD_SLACK_MARGIN = 5
export LATE_CLOCK_GATES = g_stage[12].u_clock_gate.u_icg g_stage[13].u_clock_gate.u_icg
export LATE_CLOCK_BUFFER = BUFx4_ASAP7_75t_L

# size recovery on the global route, with a setup margin of a few ps more than the detailed route
# takes from the global route's estimate
export SIZE_RECOVERY = 1
export SIZE_RECOVERY_SETUP_MARGIN = 10
export SIZE_RECOVERY_HOLD_MARGIN = 5
export SIZE_RECOVERY_KEEP_FANIN =
export SIZE_RECOVERY_KEEP_FANOUT =

# routing
export ROUTING_LAYER_ADJUSTMENT = 0.25

# ECO on the routed tile
export ECO_SETUP_MARGIN = 0

# views from the routed tile and its extracted parasitics
VIEW_SOURCE = final
VIEW_SPEF = final.spef

# picture: registers of the three copies, the weight bank and the resolve stage in colour
export PICTURE_GROUPS = g_copy[0]. g_copy[1]. g_copy[2]. u_bank. u_resolve.
export PICTURE_WIDTH = 216
