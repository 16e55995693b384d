# ------------------------------------------------------------------
# config.mk
# Flow settings of the verifier by stage
# ------------------------------------------------------------------

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ==================================================================
# Design and platform
# ==================================================================

export DESIGN_NAME     = sprt_verifier
export DESIGN_NICKNAME = sprt_verifier
export PLATFORM        = ihp-sg13g2
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/ihp-sg13g2

export SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist \
                     RM_IHPSG13_1P_256x48_c2_bm_bist \
                     RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# The platform bars the scan clock gate, which the design instantiates.
override export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ==================================================================
# Synthesis
# ==================================================================

export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Units that stay modules, so that cells carry the unit's name
export SYNTH_KEEP_MODULES = sample_port* sample_broadcast* correlator_lane* statistics_unit* \
                            dwell_scheduler* verdict_queue* ring_slave* sram_* \
                            clock_gate* clock_mux* sync_* reset_sync* revision_cells*

# Tie cells of the revision, one a bit
export REVISION_TIE_CELLS = *u_revision.g_bit*

# Scan enable is freed in the layout, so that shift paths get hold repair.
export POST_SYNTH_TCL = $(FLOW_DIR)/layout_constraints.tcl

# ==================================================================
# Floorplan
# ==================================================================

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# Outline: width over height, utilization after placement, the share by
# which placement grows the netlist's cell area, and the space between
# core and die. The growth was measured on release 2.1's layout by make
# placement-growth (1,250,459 um2 placed without the spares against
# 1,195,018 um2 in the netlist with scan flops). FLOORPLAN_CORE_SIZE
# (width and height in um) fixes the core, and make outline prints it
# for the synthesized netlist, with the spare grid and pin mode below.
export FLOORPLAN_ASPECT      = 1.5
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_GROWTH      = 1.046
export FLOORPLAN_MARGIN      = 10
export FLOORPLAN_CORE_SIZE  ?= 1939.20 1292.76

export SCAN_FLOP_PAIRS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                         sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_EDGE_OFFSET   = 100
export MACRO_HALO          = 40
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_BLOCKAGE_HALO = $(MACRO_HALO)

export TAPCELL_TCL  = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Signals use Metal1 to Metal5. Metal1 holds the cell pins and the rails,
# so the router's own tracks start at Metal2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ==================================================================
# Placement
# ==================================================================

export SCAN_CHAINS                   = 8
export SCAN_SYNC_LIST                = $(dir $(SYNTH_NETLIST_FILES))synchronizers.txt
# Height of the bands in which clock groups are walked (um)
export SCAN_GROUP_BAND               = 150
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl

# The chip holds the pins of the abstract handed over before. With
# PIN_MODE exact, for a die of that abstract's size, every pin goes
# where the abstract has it. With follow, for a new outline, every pin
# keeps its edge, layer and order and moves with the macros and the
# edge (flow/pins.tcl). An empty PIN_ABSTRACT lets the pin placer
# choose within the edge regions of pins.tcl. Release 4.1 keeps every
# pin of release 4.0's abstract, on its outline.
export PIN_ABSTRACT                  = $(abspath $(FLOW_DIR)/../handoff/sprt_verifier.release.lef)
export PIN_MODE                     ?= exact
export IO_PLACER_H                   = Metal3
export IO_PLACER_V                   = Metal2

# Spare cells: a cluster at each point of a grid over the standard-cell
# area (specification, section 11.1), created after global placement.
# make outline derives the grid with the outline, and make spare-grid
# on the flow's floorplan, so that every cell lies within SPARE_RADIUS
# less SPARE_CENTRE_TOLERANCE of a point. Release 2.1's grid was set
# by hand, and the derivation on its floorplan gives it to within 1.3 um
# (47.20 90.73, 161.99 160.65). The grid below is release 4.0's, from
# make outline on its netlist. Each tie drives at most the kit's fanout
# limit.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/spares.tcl
export SPARE_PREFIX           = spare
export SPARE_CELLS            = flop:sg13g2_dfrbpq_1 inv0:sg13g2_inv_1 inv1:sg13g2_inv_1 \
                                nand2_0:sg13g2_nand2_1 nand2_1:sg13g2_nand2_1 nor2:sg13g2_nor2_1 \
                                aoi21:sg13g2_a21oi_1 oai21:sg13g2_o21ai_1 mux2:sg13g2_mux2_1 \
                                xor2:sg13g2_xor2_1 buf:sg13g2_buf_2 \
                                tielo0:sg13g2_tielo tielo1:sg13g2_tielo tiehi:sg13g2_tiehi
export SPARE_TIE_FANOUT       = 8
export SPARE_GRID_ORIGIN      = 46.72 90.73
export SPARE_GRID_PITCH       = 156.61 141.75
export SPARE_GRID_SIZE        = 13 9

# Figures that the spare check holds the layout to
export SPARE_REQUIRED         = sg13g2_dfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 \
                                sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_tiehi sg13g2_tielo
export SPARE_CENTRE_TOLERANCE = 20
export SPARE_RADIUS           = 150
export SPARE_SHARE            = 1 3
export REVISION_PAIR_DISTANCE = 10
export REVISION_EXPECTED      = 0x01

export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY         = 0.60
export SKIP_REPORT_METRICS   = 1

# ==================================================================
# Clock tree and routing
# ==================================================================

# Port paths keep PORT_HOLD_MARGIN more hold slack than register paths
# (flow/layout_constraints.tcl). Before hold was repaired again on the
# global routes, hold at the ports came out up to 0.1 ns below the
# estimate after the tree, and the margin was 0.10 ns. At 160 MHz that
# margin put a 0.25 ns delay cell on each of 80 candidate and sample
# inputs, which kept +0.23 ns at sign-off and switched with the port
# activity in idle (0.14 mW of 1.38). At 0.15 ns on every path release
# 2.0's register paths kept 0.14 to 0.29 ns of hold slack at sign-off
# behind 3,780 hold cells. Setup at sign-off, with the slow corner's
# larger wire values, came out up to 0.27 ns below the flow's own
# figure on paths that carry hold delay.
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN  = 0.05
export PORT_HOLD_MARGIN   = 0.02

# ==================================================================
# Clock tree
# ==================================================================

# Timing repair runs in the hook after the tree, once the SRAMs hang on
# it and the constraints have been read again with the tree built.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC_FILES       = $(SDC_FILE) $(FLOW_DIR)/layout_constraints.tcl
export SHIFT_SDC_FILES        = $(PROJECT_DIR)/constraints/shift.sdc

# The wires from the ring input pins are estimated up to 0.25 ns slower
# after the tree than they route, and no later repair times the shift
# mode, so these inputs keep this much more hold margin there (ns).
export CTS_SHIFT_PORTS        = ring_in_*
export CTS_SHIFT_PORT_MARGIN  = 0.25

# Inputs whose hold is repaired on the global routes only, in both modes
export CTS_ROUTED_HOLD_PORTS  = smp_* cand_* vrd_ready

# The trunk to the clock gates and the always-running registers switches
# every cycle, so it is built without the time behind the gates and with
# no wire limit between buffers. Balanced against the gates, the ungated
# registers took a trunk of 23 levels. The always-running registers get
# a tree of their own below one buffer, and the subtrees below the gates
# are evened out after the tree. CTS_TOOL_ARGS holds the router's own
# options.
# Clusters of 250 um and cells up to x4 gave the least power at level 0.
# With x8 cells the trunk and the always-running tree took 0.27 mW more
# in idle, and clusters of 120, 150, 350 and 500 um took 0.02 to 0.13 mW
# more than 250 um.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 250
export CTS_BUF_LIST         = sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_2 sg13g2_inv_4
export CTS_ARGS             = -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                              -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                              -no_insertion_delay -buf_list {$(CTS_BUF_LIST)} $(CTS_TOOL_ARGS)

# Gate subtrees are padded up to the latest register arrival of this
# share of the gates, within the tolerance (ns). The always-running
# registers are padded to within CTS_PORT_SKEW (ns) of the mean arrival
# of the gated ones, and those on port paths to within it of the mean of
# all registers. A pad buffer drives the registers, and delay cells go
# ahead of it, longest first, each given with its delay at the slow
# corner for a light load (ns).
export CTS_PAD_BUFFER        = sg13g2_buf_2
export CTS_LEAF_PAD_BUFFER   = sg13g2_buf_4
export CTS_DELAY_CELLS       = sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_2 0.10
export CTS_PAD_ROUNDS        = 16
export CTS_GATE_TARGET_SHARE = 0.95
export CTS_PAD_TOLERANCE     = 0.05

# The snapshot copies the 512 active bits in one cycle without logic, and
# its tree of 512 registers lies about 0.4 ns below those of the active
# groups of 32 at the slow corner, so that each copy needed a hold cell.
# The active groups follow the snapshot's latest arrival less the lead
# (ns), leader, follower pattern and lead in each entry.
export CTS_GATE_FOLLOW       = u_scheduler.u_slot_pool.u_snapshot_gate.u_cell \
                               u_scheduler.u_slot_pool.g_group*.u_active_gate.u_cell 0.2
export CTS_PORT_SKEW         = 0.3

# In shift the ring registers are padded to within CTS_SHIFT_SKEW (ns)
# of the mean arrival of clk.
export CTS_SHIFT_SKEW        = 0.9

# Drivers of the SRAM clock leaves, of the always-running registers'
# tree and of the trees of small clocks
export CLOCK_TREE_BUFFER      = sg13g2_buf_8
export CLOCK_TREE_INVERTER    = sg13g2_inv_8

# ==================================================================
# Global route
# ==================================================================

export SRAM_ANTENNA_CELL     = sg13g2_antennanp
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_report.tcl

# ==================================================================
# Detailed route and fill
# ==================================================================

# Decap cells break the kit's rule M1.b, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ==================================================================
# Final report
# ==================================================================

export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
