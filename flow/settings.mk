# Flow settings for radar_detector

# Design
DESIGN_NAME := radar_detector
PLATFORM := asap7

# Run
FLOW_THREADS := 8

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
CLOCK_ROUTING_LAYERS := M5-M7
MACRO_CLOCK_LEAD := 60
# The window memories take their address from the scheduler in the same cycle, across the
# channel, so their clock comes 40 ps later than the other macros'.
MACRO_CLOCK_LEADS := u_array.g_window* 20
SETUP_MARGIN := 5
HOLD_MARGIN := 10

# Routing
ROUTING_ADJUSTMENT := 0.25
ROUTE_ITERATIONS := 64
ECO_HOLD_MARGIN := 5
ECO_SETUP_MARGIN := 10
# The ECO routes every net again along its guides, so it takes the first route's limit.
ECO_ROUTE_ITERATIONS := 64

# Timing
SDC_FUNC := constraints/radar_detector.func.sdc
SDC_SHIFT := constraints/radar_detector.shift.sdc
