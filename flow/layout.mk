# floorplan
# The outline of RTL freeze: 1.6:1, its core at 54% of release 1.0's synthesized area. The
# north band keeps release 1.0's height, so that a smaller netlist leaves the floorplan as it is.
export DIE_WIDTH = 192.240
export DIE_HEIGHT = 120.150
export CORE_MARGIN = 1.62
export NORTH_BAND = 21.33
export BAND_DENSITY = 0.5
export SRAM_HEIGHT_FRACTION = 0.42
export SRAM_PIN_CLEARANCE = 3.0
export MACRO_HALO = 1.08

# placement
export PLACE_DENSITY = 0.66
# Sites left free on each side of a cell at every legalization. The router's first pass on run
# flow left 8,463 M2 end-of-line keep-out violations between abutting pins, and the count per
# 10 um bin rose from 95 at 50 to 60% cell density to over 400 above 80%.
export PLACE_PADDING = 1
# buffers that electrical repair of the placed netlist leaves alone
export TREE_DONT_USE = BUFx5* BUFx6f* BUFx8* BUFx10* BUFx12* BUFx16f* BUFx24*
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL

# broadcast cloning
# Lane copies come first, since their clones load the next-arm bus.
export BROADCAST_FLOPS = u_lane/arm_(i0|s|kc|q_full|charging)\y u_arm/bus_(i0|s|kc|q_full|charging)\y
export BROADCAST_LIMIT = 16

# scan
export SCAN_CHAINS_CORE = 16
export SCAN_CHAINS_CONFIG = 1
export SCAN_CHAIN_LIMIT = 700

# clock tree
# Clock wires run on M5 and above, so the tree is estimated with M5's resistance.
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_DELAY_MAX = 10
# lead of each SRAM's clock over the flops beside it at the fast corner, ps
export SRAM_CLOCK_LEAD = 55
# A clock pin slower than this at the slow corner on placement parasitics gets a buffer of its
# own, ps. In run rel22 this estimate came within 2% of the slow corner on sign-off's
# extraction at the median, and at most 9 ps above it for any pin; the typical corner,
# where the limit of 60 ps applies, read 0.95 times the slow one at the worst pin (75.3 ps
# SS, 71.8 ps TT). At 75 ps, 8 pins of the next-arm bus register, at 67.6 to 75.3 ps SS,
# went unbuffered and failed at TT. Every pin at 50 ps or less there stayed under 50 ps SS.
export CLOCK_PIN_SLEW = 50
export CLOCK_PIN_BUFFER = BUFx4_ASAP7_75t_L

# timing repair
# Repair may use SLVT, which placement and the tree do not. Margins are in ps. A hold margin
# of 20 ps put a buffer on nearly every scan input (14,900 buffers); 8 ps covers the
# difference between the flow's placement parasitics and extraction.
export REPAIR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
export SETUP_MARGIN = 5
export HOLD_MARGIN = 8
export SLVT_SHARE_MAX = 30
# delay cells that hold repair may use
export HOLD_BUFFERS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7
# Capacity that global route holds back on each layer. The platform's 0.25 on every layer
# filled M2 and M3 to 47% and 48% and left M6 and M7 at 10% and 7%; the detailed router then
# began with 23,710 violations on M2 and 12,074 on M3 (run flow3).
export GLOBAL_ROUTE_ADJUST = M2 0.6 M3 0.45 M4 0.25 M5 0.15 M6 0.15 M7 0.15
# the router's own default; a first pass may stop earlier and keep the violations left
export DETAIL_ROUTE_ITERATIONS = 64

# timing ECO
# A round of the ECO's route that stops on pin access (DRT-1231) or leaves new violations
# frees the nets involved, and the next round routes them again. In the first ECO of run
# flow, the route went from 132 violations to 7 by its fourth iteration and then kept 3 to
# 7 through its sixteenth, each between a new net and a held one, which only the next round
# can move. A round therefore stops well before the detailed route stage's limit. A round
# frees only the nets that it routed and keeps an obstruction at each marker (eco.tcl), so
# later rounds route few nets: 200, 25 and 10 on release run rel11b's block (run eco-keep),
# where freeing both nets of each marker had routed 200, 46, 28 and 20 and still failed
# (run eco11). Such a round takes about ten minutes. In run rel22 one routed net met another
# held line end in each round, and six rounds left two markers (37, 8, 5, 4, 3, 2), so the
# stage allows twelve.
export ECO_ROUTE_ROUNDS = 12
# Margin of the ECO's electrical repair under the slew limit, percent. Release 1.0 stopped at
# the limit and signed off with 319.4 ps against 320 ps at u_arm/_13919_/B.
export ECO_SLEW_MARGIN = 5
# rounds of the threshold-voltage swap after the ECO route (eco_swap.tcl); each round swaps
# one cell on each path under SETUP_MARGIN
export ECO_SWAP_ROUNDS = 10
# The swap stage holds each port register's clock within this of its clock's mean at SS, ps;
# sign-off's limit is 50 ps, and in run rel24 sign-off read the two registers over it 2 ps
# later than the stage. The late derate of the constraints is taken off the arrivals.
export PORT_SKEW_TARGET = 42
export CLOCK_LATE_DERATE = 1.05
# side of the windows in which the rule check after each round of the ECO's route runs, um
export ECO_CHECK_TILE = 20
# half side of the window in which the rule check repeats each marker at a routed net, um
# (eco_check.tcl)
export ECO_CHECK_CONFIRM = 1.5
# growth of the routing obstruction that the ECO's route keeps on a corner-spacing marker of
# an earlier round, nm (eco.tcl)
export ECO_KEEPOUT = 2
export ECO_ROUTE_ITERATIONS = 16

# final
# Filler comes in every flavour in the rows, since the filler placer wants one for each implant.
export FILL_CELLS = $(foreach vt,L R SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
	DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
