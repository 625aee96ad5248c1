# nneq flow settings

# design
export DESIGN_NAME = nneq
DESIGN_JSON = design.json

# LVT only, RVT read for the clock gate that the weight store instantiates
export ASAP7_VTS = L R
ASAP7_VTS_BARRED = R

# synthesis, with the tile as a black box
SYNTH_BLACKBOXES = nneq_tile
SYNTH_EFFORT = high
MACRO_LIBS = $(LIB_DIR)/fakeram7_128x64.lib

# hard macros: the SRAM from the platform, the tile from its own flow's views
TILE_VIEWS = $(BUILD)/nneq_tile/views
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(TILE_VIEWS)/nneq_tile.lef
export BLOCK_LIBS_SS = $(TILE_VIEWS)/nneq_tile_ss.lib
export BLOCK_LIBS_FF = $(TILE_VIEWS)/nneq_tile_ff.lib
LAYOUT_INPUTS = $(MACRO_LEFS) $(BLOCK_LIBS_SS) $(BLOCK_LIBS_FF)

# The tile's GDS is merged into the top's. The kit's SRAM has no layout, so its LEF abstract
# stands in the GDS.
export MACRO_GDS = $(BUILD)/nneq_tile/final.gds

# floorplan
# Release 1.2's outline, 319.788 x 199.800 um, so that the macro keeps its slot: the spine's height
# and the west column's width follow from it. The estimate of east-west nets that sized the spine
# then only reports the cuts.
export FIXED_DIE = 319.788 199.800
export CORE_UTILIZATION = 64
export TILE_CHANNEL = 0
# The strip east of the SRAM holds only its pin access (M4 line ends and the vias up to M5 beside
# each pin); the column's logic and the SRAM's hold buffers stand above and below it.
export SRAM_ACCESS_WIDTH = 1.3
export SPINE_TRACK_SHARE = 70
export SPINE_LAYERS = M2 M4 M6
export CORE_MARGIN = 0.54
export TAPCELL_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PIN_LAYER = M7
export SIDE_PIN_LAYER = M4
export PIN_DEPTH = 0.384
export RESERVED_TRACK_LAYER = M7
export RESERVED_TRACK_STEP = 3
export PDN_PIN_LAYER = M9
export MID_SPINE_WIDTH = 5.4
export MID_SPINE_REGISTERS = u_decide.word_map* u_decide.dec_last_*
export SPINE_WEST_WIDTH = 5.4
export SPINE_WEST_REGISTERS = u_align.history*
export MONITOR_BOX_WIDTH = 5.4
export MONITOR_EAST_REGISTERS = u_monitor.u_east.*

# placement, with chain 0 on the fabric clock and chain 1 on the compute clock
# 62%: at 70% the link monitor's half counters crowded the tracks of the second tile column past
# what the global route could fill, and at 60% and 64% the routed tree left a port register or a
# fabric hold path just outside the sign-off's limits (runs/link_monitor.rst).
export PLACE_DENSITY = 0.62
export PADDED_REGISTERS = u_monitor.*
export PADDING_SITES = 2
export SCAN_STRIP = 1.08
export SCAN_CHAIN_CLOCKS = fab_clk clk
export SCAN_ASYNC_INPUTS = rst_n fab_rst_n
export OUTPUT_BUFFER = BUFx12f_ASAP7_75t_L

# clock tree
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 25
# Leaves of 24 registers. Clusters of 30 and more reached 65 ps of clock-pin slew at the typical
# corner against sign-off's 60 ps in release 1.0. Against leaves of 16, those of 24 took the 106G
# top from 1,889 to 1,451 hold buffers and its own cells from 9.45 to 8.98 mW by the flow's power
# estimate, at about 30 ps of slew (runs/power_recovery.rst).
export CTS_CLUSTER_SIZE = 24
# The trees' default non-default rule (double spacing on half the levels) crowded the spine's west
# end, where both trees and the column's logic meet: the router needed a second call and 400 s.
export CTS_NDR = none
# Hold repair pads only the ends under its margin, as in the tile. Padding every end near the
# margin put 1,040 cells on FEC register inputs that had 9 to 40 ps of hold slack in release 1.5.
# The margin of 7 ps covers the sample port registers, which sign-off read up to 3.7 ps below the
# flow on that layout.
export HOLD_SLACK_MARGIN = 7
# The routed repair's own hold margin (flow/nneq/eco.tcl): sign-off read ends on the clock root's
# east branch up to 10.3 ps below the flow at FF (run top16-a, at 7 ps: -3.0 ps). At 12 ps the
# repair adds 1,035 hold cells in place of 748, and sign-off reads +6.3 ps (run top16-b).
export ECO_HOLD_SLACK_MARGIN = 12
export SRAM_INSTANCE = u_regs.u_store.u_ram
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export PORT_REGISTERS = u_align.port_* u_fec_out.*
# The tree reached the FEC register about as late as the mean, later than the tiles' registers, and
# hold repair put 421 chains on its inputs in release 1.3's 112G grade. Its leaves go a level up,
# no further than 24 ps ahead of the mean on the placed tree (5% of the period is 33.9 ps).
export EARLY_CLOCK_REGISTERS = u_fec_out.llr*
export EARLY_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export EARLY_CLOCK_LEAD = 24
# The decision-state copies on a leaf of their own, two levels above the one that the tree builder
# gives them, so that they launch the loop about when the tiles capture it
export LOOP_CLOCK_REGISTERS = u_decide.dec_last_*
export LOOP_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export LOOP_CLOCK_LEVELS = 2

# Size recovery on the global route, with the nets of the monitor's and the weight stages'
# registers kept at their drives in both grades: in release 1.5's attempts the routed repair could
# not mend the weak drivers that the recovery left on those long spine nets (runs/link_monitor.rst).
# The port buffers and the sample and FEC nets, 1.7 mW of repair buffers, are what it takes down.
export SIZE_RECOVERY = 1
export SIZE_RECOVERY_SETUP_MARGIN = 15
export SIZE_RECOVERY_HOLD_MARGIN = 5
export SIZE_RECOVERY_KEEP_FANIN =
export SIZE_RECOVERY_KEEP_FANOUT =
export SIZE_RECOVERY_KEEP_SPINE = u_monitor.*/QN u_weight_west.*/QN u_weight_east.*/QN

# routing to M7, fill, and repair on the routed top
# The reserved M7 tracks are routing obstructions from the floorplan on, so the router leaves
# them empty with no setting here.
export ROUTING_LAYER_ADJUSTMENT = 0.10
# The routed repair keeps 15 ps of setup margin: on the narrowed outline it left +0.4 ps by its own
# count, with the pre_map registers at the edge, and +16.9 ps with the margin (run A3m in
# runs/top_floorplan.rst).
export ECO_SETUP_MARGIN = 15
export ECO_ROUNDS = 3
# Slew and load repair in the ECO as well, since a routed data net reached 358 ps at SS against
# the 320 ps limit.
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# The mid-spine, history and monitor boxes hold their registers through placement and every
# repair, and are released in the final database. The sign-off's placement check rejected every
# member of the first two boxes (DPL-0008) although each lies inside its box, and the flow's own
# check passes them; the floorplan check measures the boxes on the placed layout.
export FINAL_RELEASED_REGIONS = mid_spine history monitor_east

# The top has no views of its own yet, and its GDS waits for the tile's.
LAYOUT_STAGES = place clock route eco $(if $(wildcard $(BUILD)/nneq_tile/final.gds),gds) picture

# picture
export PICTURE_GROUPS = u_align. u_decide. u_fec_out. u_regs. u_cmd_fifo. u_rsp_fifo.
export PICTURE_WIDTH = 720

