# Settings of the 112G speed grade: clk at 640.0 ps, 112.5 Gb/s over 72 bits a cycle.
#
# The Makefile reads this file after the base level's config.mk (flow/nneq_tile or flow/nneq) for
# the levels nneq_tile_112g and nneq_112g, which build in folders of their own under the grade's
# constraints (sdc/nneq_tile_112g_*.sdc, sdc/nneq_112g_*.sdc). Every setting in which the grades
# differ stands here, so that the 106G levels of release 1.2 read nothing of it.

# Threshold voltages. LVT stays the first flavour: synthesis, flops, clock buffers, hold buffers
# and the electrical repair take LVT only, with RVT read for the RTL's clock gates as in release
# 1.2. SLVT is read at every layout stage, but the setup repairs alone may use it (through
# SETUP_REPAIR_DONT_USE), and the routed ECO swaps every SLVT cell back to LVT whose paths keep
# their margin there (VT_RECOVERY). SLVT flops stay barred in the repairs too.
export ASAP7_VTS = L R SL
ASAP7_VTS_BARRED = R SL
export SETUP_REPAIR_DONT_USE = $(filter-out *_ASAP7_75t_SL,$(DONT_USE_CELLS)) DFF*_ASAP7_75t_SL
export VT_RECOVERY = SL:L
# The swap-back keeps at least these setup and hold margins (ps) on every path through the cell.
export VT_RECOVERY_SETUP_MARGIN = 3
export VT_RECOVERY_HOLD_MARGIN = 5

ifeq ($(FLOW_LEVEL),nneq_tile)
# No size recovery: on release 1.3's RTL it took 674 of the tile's 794 candidates down and the
# sign-off's power did not fall (16.301 against 16.284 mW).
export SIZE_RECOVERY = 0
# The tree builder's own leaf clusters: leaves of 64 gave no less power here (15.408 against 15.363
# mW), and with the mean arrival later against the late branch of edge 13 they left dec_state into
# llr_out at +4.7 ps at sign-off.
export CTS_CLUSTER_SIZE =
# The routed repair and the swap-back keep 4 ps of setup in the flow's count, which read the hidden
# sum rows 2.1 ps under the sign-off's: with margins of 0 and 3 ps the sign-off left them at +4.6 ps,
# under the +5 ps floor.
export ECO_SETUP_MARGIN = 4
export VT_RECOVERY_SETUP_MARGIN = 4
endif

ifeq ($(FLOW_LEVEL),nneq)
# The grade's tile, from its own build folder
TILE_VIEWS = $(TILE_OUT)/views
export MACRO_GDS = $(TILE_OUT)/final.gds
LAYOUT_STAGES = place clock route eco $(if $(wildcard $(TILE_OUT)/final.gds),gds) picture
export SIZE_RECOVERY_KEEP_FANIN = u_tile*/pre_map*
export SIZE_RECOVERY_KEEP_FANOUT = u_tile*/map_out*
# Leaves of 16 registers, and early FEC leaves up to 28 ps ahead of the mean (5% is 32 ps): leaves
# of 24 gave this top 2,890 hold buffers against 2,478 and no less power.
export CTS_CLUSTER_SIZE = 16
export EARLY_CLOCK_LEAD = 28
# Placement density of 60%: the monitor's half counters crowded the second tile column's tracks at
# 70%, and at 65% the full-width inputs of the end tiles kept less than 5 ps of setup
# (runs/link_monitor.rst).
export PLACE_DENSITY = 0.60
# With the monitor, the sign-off read the full-width inputs of the end tiles (win_valid, the
# wrapped samples) 3 ps below the flow's count, and the weight store's data pins 2 ps below: the
# routed repair keeps 20 ps of setup and 7 ps of hold here.
export ECO_SETUP_MARGIN = 20
export HOLD_SLACK_MARGIN = 7
# The 112G top read +7.0 ps of hold at FF with the routed repair at 7 ps (run top16-a).
export ECO_HOLD_SLACK_MARGIN = 7
# Chain ends whose clock leads the mean by more than 10 ps get a later clock (flow/nneq/clock.tcl):
# in run top16-a the end of chain 1 read 35.4 ps ahead at sign-off, against 32, and 20.5 ps here.
export PORT_CLOCK_LEAD = 10
export PORT_CLOCK_PORTS = scan_out*
export PORT_CLOCK_BUFFER = BUFx2_ASAP7_75t_L
endif

# compute clock period, for the checks that set their own clocks (the SDCs give it as well)
CLK_PERIOD_PS = 640.0
