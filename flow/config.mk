# ==============================================================================
# config.mk    OpenROAD flow settings for nsanje_bie
# ==============================================================================

export BIE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME     = nsanje_bie
export DESIGN_NICKNAME = nsanje_bie
export PLATFORM        = asap7

# Timing is read by the project's own reports after each stage.
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

BIE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BIE_ROOT)/design.json"))["files"]))')

export VERILOG_FILES      = $(addprefix $(BIE_ROOT)/,$(BIE_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(BIE_ROOT)/constraints/func.sdc

# Trial sizes only: the committed size is the RTL's default.
ifneq ($(ENTRIES),)
export VERILOG_TOP_PARAMS = ENTRIES $(ENTRIES)
endif

# ------------------------------------------------------------------------------
# Library
# ------------------------------------------------------------------------------

# The first flavour gives the flops, clock buffers, ties and fill.
export ASAP7_USE_VT = LVT RVT SLVT

MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fake.*

# The macro has a typical view only, so every corner reads it. The flow
# repairs at the slow and fast corners, and the typical list serves the
# hand-off views.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(MACRO_LIB)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Register arrays stay flip-flops of their own. Inferred as memories, their
# entries were packed into wide words under new names, and the check of the
# final netlist against the RTL then paired the wrong bits.
export SYNTH_SLANG_ARGS       = --no-implicit-memories

# Their flip-flops take the names of the array elements, as a read of the
# RTL that infers memories gives them, at the start of the tree stage, after
# placement (synth_names.tcl, clock_pre.tcl).
export SYNTH_SCRIPT           = $(BIE_ROOT)/flow/scripts/synth_top.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline is computed in floorplan.tcl from the synthesized area, unless
# BIE_CORE_SIZE gives the core. It does since the RTL freeze: the core of the
# first routed run, so that later synthesis changes keep the outline.
export BIE_CORE_SIZE       = 133.488 203.040
export BIE_UTILIZATION     = 0.52
export BIE_ASPECT          = 1.5
export BIE_CHANNEL_WIDTH   = 20.0
export BIE_CORE_MARGIN     = 2.16

# Over a macro only M6 runs across a column. With 4 um gaps about 2,900 nets
# crossed the east column against about 2,700 tracks there, and global route
# did not converge (run hb2). Gaps of 8 um, kept free of cells, add about 740
# tracks on M2, M4 and M6, and the route converged (run gap8).

export BIE_MACRO_GAP      ?= 8.0

# ABC's buffers are dropped at floorplan and rebuilt by repair_design on the
# placed netlist; sizing them against wire-load models took longer than placement.
export REMOVE_ABC_BUFFERS  = 1

export PRE_FLOORPLAN_TCL   = $(BIE_ROOT)/flow/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(BIE_ROOT)/flow/scripts/macros.tcl
export PDN_TCL             = $(BIE_ROOT)/flow/scripts/pdn.tcl

export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2

# Rows end more than half a gap from a macro's end, so that the gaps hold no
# row and no tap cell. With rows left in them, taps stood inside the gaps'
# keep-outs and detailed placement failed its check (DPL-0033).
export MACRO_ROWS_HALO_Y   = 4.2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY       = 0.60

# One free site each side of a cell eases pin access on M2 and M3
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

export POST_GLOBAL_PLACE_TCL = $(BIE_ROOT)/flow/scripts/place_gp.tcl
export POST_RESIZE_TCL       = $(BIE_ROOT)/flow/scripts/place.tcl
export POST_DETAIL_PLACE_TCL = $(BIE_ROOT)/flow/scripts/place_repair.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# LVT buffers only. The stock tree is the builder's own below the root, with
# leaf clusters of about one row band of flops. The designed tree
# (clock_trunk.tcl, clock_balance.tcl) puts an input buffer at the clk pin
# and a trunk along the south edge to each side of the macro columns. Each
# side has three roots, for the widely spread gates, the other gates and
# the ungated registers. The builder grows leaf clusters of 16 registers
# within 20 um below them, and delay buffers balance the gated branches.
# In both trees a gate with registers on both sides of a macro column gets
# a copy for each side, and the macro clock pins sit out the build.
#
# The designed tree is the default. The stock tree's upper nets cross the
# macro columns over their length, where M6 is the only horizontal clock
# layer and carries the buses, and at global route they routed up to four
# times their length: 440.4 ps of insertion and 140.5 ps of skew at SS
# (run ck6a). The designed tree crosses the columns only in its trunk along
# the south edge.
export BIE_CLOCK_TREE ?= designed
export PRE_CTS_TCL  = $(BIE_ROOT)/flow/scripts/clock_pre.tcl
# Only the root nets take the double-spacing rule: with it on every one of
# the 2,355 clock nets, the global route after the tree did not clear its
# overflow (run grt_tree).
ifeq ($(BIE_CLOCK_TREE),designed)
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -apply_ndr root_only \
                      -root_buf BUFx16f_ASAP7_75t_L \
                      -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                      -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
                      -macro_clustering_size 4 -macro_clustering_max_diameter 30
else
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -apply_ndr root_only \
                      -root_buf BUFx16f_ASAP7_75t_L \
                      -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                      -sink_clustering_size 24 -sink_clustering_max_diameter 40
endif

# After global route the tree is trimmed on the routed wires
# (clock_trim.tcl): builder delay buffers and balance pads come out of
# branches whose sinks all stay within the window (ps) below the arrival of
# the share of the sinks, where the net that takes their loads stays within
# the span (um), and early branches get pads of the given cell, with its
# delay at SS, to within the tolerance below that arrival.
export BIE_TRIM_SHARE     = 0.995
export BIE_TRIM_WINDOW    = 100
export BIE_TRIM_SPAN      = 40
export BIE_TRIM_TOLERANCE = 10
export BIE_TRIM_PAD       = BUFx4_ASAP7_75t_L 32

# Designed tree: gates whose registers spread wider than the global span (um)
# take their own root, and gates with at most the direct count of registers
# within the direct span drive them without a tree. Delay buffers balance
# the branches, given with their delay at SS in ps, to within the tolerance.
# With global-route wires a gate driving 64 registers directly had a slew
# near 100 ps at SS and spread them over 50 ps (run ck4), so a gate drives
# its registers only when they fit one leaf cluster.
export BIE_GLOBAL_SPAN       = 80
export BIE_DIRECT_SPAN       = 25
export BIE_DIRECT_SINKS      = 16
export BIE_PAD               = BUFx4_ASAP7_75t_L 32
export BIE_FINE_PAD          = BUFx12f_ASAP7_75t_L 19
export BIE_BALANCE_TOLERANCE = 10
# Macro branches are balanced this much (ps) ahead of the registers' target.
# The macros' inputs need 50 ps of hold at every corner, and in run m2 458
# of them were under the repair's 10 ps margin at FF on sign-off's
# parasitics; 35 ps earlier, 34 would have been, for 35 ps of setup on the
# write data. With 50 ps the tree stage's repair ended at -122.5 ps against
# -61.8 ps (trials m2_ct2 and m2_ct1 on m2's placement).
export BIE_MACRO_EARLY       = 35
# A leaf buffer farther than this (um) from the mean location of its registers
# is moved there before the balance (clock.tcl).
export BIE_LEAF_DISTANCE     = 20

# Port budgets follow the built tree, so timing repair after the tree waits
# for clock.tcl, which reads the constraints again. SDC_FILE is gone by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BIE_ROOT)/flow/scripts/clock.tcl
export BIE_SDC                = $(BIE_ROOT)/constraints/func.sdc
export HOLD_SLACK_MARGIN      = 10
export BIE_HOLD_REPAIR       ?= 1
# Hold repair after the tree is not bounded by its share of new buffers,
# which stopped it at 5% with 6,626 endpoints left in run full5. The count
# of hold buffers is reported in the stage's log.
export BIE_HOLD_BUFFER_PERCENT ?= 100

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export MIN_CLK_ROUTING_LAYER  = M5
export PRE_GLOBAL_ROUTE_TCL   = $(BIE_ROOT)/flow/scripts/route_pre.tcl

# The clock-gate enable paths miss setup by more than sizing recovers. A full
# repair after the tree gained about 6 ps a minute on them with 3,528
# endpoints failing, so the route takes the tree's repaired netlist as it is.
export SKIP_INCREMENTAL_REPAIR = 1

# The router bends long nets round congested gcells to two to four times
# their estimated length, which the placement estimate does not foresee
# (run wr4). A bounded repair of slew and setup on the global-route wires
# follows the route instead; it took setup at SS from -309.8 ps (full4) to
# -131.5 ps on the same placement, for 31 minutes in place of 21 (run n5).
export POST_GLOBAL_ROUTE_TCL  = $(BIE_ROOT)/flow/scripts/grt_repair.tcl

# The route goes on with what overflow is left after its congestion rounds,
# so that the detailed route, the GDS and sign-off show every miss; the
# overflow is recorded in the stage's log and runs/.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
                           -allow_congestion -verbose

# The detailed route runs to convergence, with the router's own pass limit.

# The kit has no antenna diode cell, so repair inserts none. With overflow
# left, the repair after global route dropped the routes and the stage
# stopped on EST-0005 without a database (run hb2). check_antennas still
# reports after the detailed route.
export SKIP_ANTENNA_REPAIR = 1

# Each antenna repair after the detailed route reruns it over the whole layout.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(BIE_ROOT)/flow/scripts/final_pre.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Flops become scan flops at floorplan and are stitched after global placement.
export BIE_SCAN_CHAINS = 16
export BIE_SCAN_STITCH = 1
