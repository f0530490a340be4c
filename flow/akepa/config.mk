export DESIGN_NAME = akepa
export DESIGN_NICKNAME = akepa
export PLATFORM = asap7

# the tile as a macro, from its abstract
TILE_VIEWS = build/flow/akepa_tile/results/asap7/akepa_tile/base
SRAM_VIEWS = $(FLOW_HOME)/platforms/asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out rtl/akepa_tile.sv rtl/akepa_lane.sv rtl/akepa_clock_gate.sv,$(sort $(wildcard rtl/*.sv)))
export SYNTH_BLACKBOXES = akepa_tile
export SDC_FILE = flow/akepa.flow.sdc
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export SYNTH_KEEP_REGISTERS = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 892.8
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/fakeram7_256x256.lef $(TILE_VIEWS)/akepa_tile.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/NLDM/fakeram7_256x256.lib $(TILE_VIEWS)/akepa_tile_slow.lib

# corners
# fakeram7_256x256 has one view, which serves both corners under its 10% derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_VIEWS)/lib/NLDM/fakeram7_256x256.lib \
  $(TILE_VIEWS)/akepa_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_VIEWS)/lib/NLDM/fakeram7_256x256.lib \
  $(TILE_VIEWS)/akepa_tile_fast.lib

# floorplan
# 816 x 204 um, 4:1. The SRAM groups lie at the two ends, a row along the north edge and a row
# along the south edge, and the tile row lies between them at mid-height, so that SRAMs and tiles
# share the die's height. The width is the two groups with their pin channels (90.5 um and
# 159.75 um), the tile row (533.952 um) and two end columns of about 15 um. The core is inset by
# 1.08 um (4 rows), because rails on the die edge left the short rows between macros off the grid.
export DIE_AREA = 0 0 816 204
export CORE_AREA = 1.08 1.08 814.92 202.92
# pin channels in front of the SRAMs, west to east: the staging SRAMs' (east of each), then the
# state and gradient SRAMs' (west of each); the east end reads and writes all six of its SRAMs,
# and with 12 um channels between them global routing overflowed by 3,194 there (run P5)
export SRAM_CHANNELS_WEST = 12 12
export SRAM_CHANNELS_EAST = 12 24 24
# channels between tiles; rows stop 2.7 um from a tile, so they hold no cells
export TILE_CHANNEL = 5.184
export END_COLUMN_MIN = 10
export MACRO_PLACEMENT_TCL = flow/akepa/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2.7
export MACRO_ROWS_HALO_Y = 2
# The floorplan's timing repair had not finished after ten minutes on the 77,000 cells of the
# first netlist, so synthesis buffers are removed there and placement repairs instead.
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = flow/akepa/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export SCAN_EXCLUDE = *_sync.stage1* *_sync.stage2*
export PDN_TCL = flow/akepa/pdn.tcl
# The M5 pitch is a twelfth of the tile pitch (67.392 um), so every tile sees the straps at the
# same place. At 5.4 um the clock pins of tile4 and tile6 came within 0.06 um of a strap, and
# global routing could not reach them with the tree's double spacing (run Q1: 30 iterations a net
# until the rule was dropped). The offset leaves every M5 pin on a tile's south edge 0.35 um clear.
export PDN_M5_STRAPS = 0.12 0.072 5.616 0.672
export PDN_M6_STRAPS = 0.288 0.096 5.4 0.513
export PDN_M7_STRAPS = 0.544 0.544 10.8 2.16
# At a 21.6 um pitch only two M8 pairs crossed the tiles' VDD straps, which left the tile pins at
# 2.07% static drop against the top's 2% (P11's sign-off: 2.0706% at tile0, 122.3 um, 127.4 um).
# Halved, the grid rebuilt into P8's database solved to 0.95% (VDD) and 1.19% (VSS), an estimate.
export PDN_M8_STRAPS = 1.6 1.6 10.8 4.32
export PDN_M9_STRAPS = 1.6 1.6 21.6 4.32
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_CHAINS = clk 32 8 ring_clk 40 1
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/connect_supplies.tcl
# Global placement can leave a cell deep in an SRAM pin channel, which has no rows, up to 84 um
# from the nearest row below the north SRAMs. The legalizer looks 90 um up and down instead of
# its own 27 um, so that such a cell reaches the channel mouth; sideways it keeps 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {27 90}

# clock tree
# Our own H-tree serves the tile pins and the builder makes the register tree from the port;
# the SRAMs hang on the register tree after. The tiles clock their port registers 399 ps after
# their clock pin at the slow corner (mean of the 560 port registers of the routed tile in run
# T9, with the flow's extraction), so the top's registers are balanced to arrive that much after
# the tile pins.
export PRE_CTS_TCL = flow/akepa/clock_tree.tcl
export POST_CTS_TCL = flow/akepa/clock_balance.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# The builder put branch points of the register tree on the tiles, and legalizing moved them to
# either side of the row, so branches crossed it (run Q1: a level-2 net from the south band at
# x = 511 um to two buffers north of the row); -obstruction_aware keeps its buffers off macros.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L \
  -obstruction_aware
# the tree is estimated on M5, so it is routed from M5 up
export MIN_CLK_ROUTING_LAYER = M5
export TILE_CLOCK_INSERTION = 399
# nets of the register tree reach at most this far from their driver, in um, before a repeater,
# and a clock gate drives a buffer beside it when a sink is farther than the second figure
export CLOCK_MAX_REACH = 60
export CLOCK_GATE_REACH = 10
# slew in ps that the register tree is sized for at the slow corner, with placement parasitics
export CLOCK_TREE_SLEW = 60
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = flow/akepa.flow.sdc
# Margins for the repair after global routing, against sign-off's extraction: P11 repaired to
# setup -28.9 ps and hold -15.5 ps with global-route parasitics and signed at -104.2 ps (SS) and
# -39.0 ps (FF); the worst hold misses moved by 24 ps, the mean of the 461 misses at FF was 9 ps.
# A 20 ps hold margin put 13,527 endpoints under repair (P12), most register pairs' hold slack
# lying between 5 and 20 ps, which the repair could not finish; 10 ps covers the mean move.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10
# Hold cells of the flow's hold repairs, SLVT only: at the west inputs the data path
# must fit under about 249 ps at SS and over about 123 ps at FF (run record top-q11-new-machine),
# which SLVT hold cells meet at about 1.8 ps at SS per ps at FF and the RVT ones, at 2.1 to 2.9, do not.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
# Nor may they pad with RVT or LVT buffers: at the clock tree of run Q12a the repair built every
# west data path of six BUFx2 RVT, at 2.6 ps at SS per ps at FF on their light loads.
export HOLD_BARRED_CELLS = BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L

# global route
# The stock repair here spent 8 minutes on slew and 24 on timing, and was stopped with hold repair
# 250 iterations into 1,286 endpoints (run P8), since it may not use the hold buffers. The own
# repair after global routing takes its place.
export SKIP_INCREMENTAL_REPAIR = 1
# long wires are split before global routing instead (flow/akepa/long_wires.tcl)
export LONG_WIRE_LENGTH = 60
export LONG_WIRE_MARGIN = 20
# Without resistance awareness the router took long nets around the east SRAMs on M2 and M3
# (P10: 110.6 fF and 820 ps of wire into group_data[119], -1279.1 ps); with it, over them.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = flow/akepa/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/akepa/grt_repair.tcl

# Routed repair, electrical repair and timing ECO on the routed database. Their settings stand
# apart, since only the ECO steps read them.
include flow/akepa/eco.mk

# finish
# fakeram7_256x256 ships without a layout, so the merge leaves its cells empty
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fakeram7_256x256
export PRE_FINAL_REPORT_TCL = flow/akepa/final_rc.tcl

# reports
export FUNC_SDC = flow/akepa.func.sdc
