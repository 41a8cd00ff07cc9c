# Flow settings for radar_detector

# Design
DESIGN_NAME := radar_detector
PLATFORM := asap7

# Run
# The detailed route and the ECO rounds run alone on the machine's 15 cores; the other stages
# take 8 threads, so that two runs can share the machine.
FLOW_THREADS := 8
ROUTE_THREADS := 14

# Synthesis
SYNTH_CORNER := WC
ASAP7_USE_VT := LVT RVT SLVT
SYNTH_ARGS := -noabc
ABC_AREA := 0
# The platform sets DONT_USE_CELLS with '=', so it is passed on make's command line.
# DFFHQx4 has no scan twin, and every other flop must be swappable for SDFH.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
CORE_UTILIZATION := 53
CORE_ASPECT := 2
CORE_MARGIN := 2.16
# Release 1.5's core, sized by the floorplan stage at 53% for the mended netlist and then frozen,
# with its die of 388.80 x 196.56 um (76,423 um2), so that the cells of later changes fill the
# outline instead of growing it
CORE_WIDTH := 384.48
CORE_HEIGHT := 192.24
MACRO_CHANNEL := 12
MACRO_HALO := 2
PIN_ORDER_FILE := constraints/pin_order.txt

# Power grid
POWER_PIN_LAYER := M9

# Placement
PLACE_DENSITY := 0.62
SCAN_CHAINS := 8
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# Clock tree
# The macro lead is in ps, against the flops that each macro reads from and writes to.
# Derived from the macro clock table of run 008 (leads 60 and 20, routed database, SPEF):
# - Delay lines, capture banks, reference and descriptor memories: hold into the macro binds at
#   FF (-13.6 to 35.9 ps) while setup into it has 190 ps or more at SS and the output paths
#   184 ps or more of hold, so their clock comes 40 ps earlier (lead 100).
# - Window memories: setup into the address binds at SS (+49.4 to +75.9 ps); the lead stays 20.
# - Tree memory: setup in +83.1 at SS and hold in +21.5 at FF; 30 ps earlier balances them
#   (lead 90).
# Derived again from run 011's table, with the memory clock gates and the SLVT tree: the window
# memories bind at setup in (+22.1 to +34.7 ps at SS, gate enables +17.0 ps and more) against hold
# in repaired to +10.5 ps, the tree memory is balanced within 4 ps (+37.2 and +30.6), and the
# delay lines and descriptor memory keep 29 ps or more everywhere, so the leads stay. The capture
# banks reach only 21 to 51 ps of their lead of 100, because no earlier tree net lies within the
# branch's reach of the west end; they keep +240 ps of setup in, and hold in is repaired.
CLOCK_ROUTING_LAYERS := M5-M7
# The tree is built in SLVT, which is faster at SS than LVT (run 009's database: insertion delay
# 360.5 ps in LVT, 311.0 ps in SLVT), so that its hold repair sees the final tree.
CLOCK_VT := SL
MACRO_CLOCK_LEAD := 100
MACRO_CLOCK_LEADS := u_array.g_window* 20 u_classifier.u_walker.u_tree_ram* 90
SETUP_MARGIN := 5
HOLD_MARGIN := 10

# Routing
ROUTING_ADJUSTMENT := 0.25
ROUTE_ITERATIONS := 64
ECO_HOLD_MARGIN := 5
# The flow's SPEF read shift hold up to 5.5 ps better than sign-off's parasitics (run 009, at TT),
# so the shift round repairs hold to 10 ps.
ECO_SHIFT_HOLD_MARGIN := 10
# The func round times its changed nets on placement estimates, which can read a long routed wire
# 8 ps short (run 013: the capture_tready repeater's second wire, 48.5 ps estimated, 56.6 ps routed)
# and a path several such wires, so it repairs setup to 30 ps above zero.
ECO_SETUP_MARGIN := 30
# The func round puts a repeater on each wire longer than this, in um, on a path below the setup
# margin (run 013: the capture_tready wire of 163 um).
ECO_MAX_WIRE_LENGTH := 120
# The func round delays the clock of flops whose worst path starts at an input port and lies
# below this slack, in ps, with one buffer in front of them (run 013: the capture hold-off counters)
ECO_SKEW_SLACK := 10
# The ECO routes every net again along its guides, so it takes the first route's limit.
ECO_ROUTE_ITERATIONS := 64
# The setup swap after the routing repair swaps cells to SLVT on every path of mode func below
# this slack, in ps, on the flow's SPEF, which read setup up to 0.2 ps worse than sign-off's
# parasitics (run 014: +10.30 against +10.48 ps).
SWAP_SETUP_MARGIN := 10

# Timing
SDC_FUNC := constraints/radar_detector.func.sdc
SDC_SHIFT := constraints/radar_detector.shift.sdc
