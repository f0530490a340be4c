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

# Routed repair (flow/akepa/eco_repair.tcl, flow/eco_droute.tcl) and the timing ECO on the routed
# database, with 5 ps kept against sign-off's own extraction for setup.
export ECO_SETUP_MARGIN = 5
# Hold: the flow's extraction read P15's worst hold as sign-off did (-38.8 ps at SS); 5 ps
# covers the hold cells' own wires, which the repair reads as none.
export ECO_HOLD_MARGIN = 5
# The routed repair's clock steps are left out. They read the buffers that they add on routed
# clock nets without wire: on Q10 the repair read +1.5 ps of setup with them, and its route read
# -94.4 ps, the branches having moved by up to 133 ps; without them (Q10c) the repair's -26.7 ps
# read -24.8 ps after its route. A clock-pin slew limit of 1000 ps and no skew buffers turn
# them off; the timing ECO moves branches by threshold swaps instead (ECO_CLOCK_SWAPS).
export ECO_CLOCK_SLEW = 1000
export ECO_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
# Flat timing read tile7 to the east end 25.5 ps worse at hold than the top did with the
# tiles' views (P15, and 25.4 ps in P15e); top registers fed from a tile are held to this margin.
export ECO_TILE_HOLD_MARGIN = 35
# nets across the tile row whose loads see more slew than this at the slow corner get a buffer
# at the far mouth of their channel (the limit is 320 ps)
export ECO_CROSSING_SLEW = 250
export ECO_CROSSING_BUFFER = BUFx6f_ASAP7_75t_L
# a clock gate whose registers miss setup while their outputs have slack is clocked later by up
# to this many buffers
export ECO_SKEW_BUFFER = BUFx4_ASAP7_75t_L
export ECO_SKEW_BUFFERS = 0
# the kit's max_transition (ps), which sign-off holds every pin to
export ECO_SLEW_LIMIT = 320
# The electrical repair after the repair's route (flow/akepa/eco_electrical.tcl) repairs pins over
# this slew at either corner of the flow's extraction, sizing a driver to clear it by a tenth or
# splitting its net, and the timing ECO's swaps may not take a pin over it. On Q10d sign-off read
# up to 11 ps more at FF than the flow's extraction (323.7 ps against 312.7 at _55825_/A).
export ECO_SLEW_TARGET = 308
# A net is split where it has this many loads or more (flow/akepa/split_nets.tcl), and for setup
# where the worst path reaches a pin over more than this many ps of its wire; a driver that is no
# buffer gets this buffer.
export ECO_SPLIT_FANOUT = 16
export ECO_SPLIT_WIRE = 40
export ECO_SPLIT_BUFFER = BUFx6f_ASAP7_75t_L
# The electrical repair gives endpoints still under this hold slack a hold cell. Sign-off's hold
# matched the flow's extraction to 0.1 ps on Q6, but read the west data inputs up to 1.7 ps worse at
# FF on Q10d, where it chose the port budgets' reference pin at that corner alone.
export ECO_LAST_HOLD_MARGIN = 4
# It climbs this ladder of cells, from the shortest delay to the longest (by the kit's tables, 20 ps
# of input slew into 1.5 fF: 13.2 to 37.2 ps at FF, 21.3 to 66.4 ps at SS). On Q10f sign-off left
# 39 west data inputs under zero at FF; their registers' window between setup at SS and hold at FF
# is narrow, and the shortest kit hold cell, HB1xp67 RVT (21.4 ps at FF, 40.3 ps at SS), costs 1.9
# ps of SS delay for each ps of FF delay, where these SLVT cells cost 1.6 to 1.8 and come in steps of
# 2 to 8 ps.
export ECO_LAST_HOLD_CELLS = BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL \
  HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
# the timing ECO's swaps keep hold at this slack (or where it already was) and its hold pass stops here
export ECO_SWAP_HOLD_MARGIN = 2
# and its setup and hold passes pass over an endpoint that no swap mends, going on with the others
export ECO_PASS_OVER = 1
# each of its setup and hold passes stops after this many minutes
export ECO_MINUTES = 20
# The timing ECO swaps the flavor of clock buffers on the worst path's launch and capture clock
# paths too (flow/eco_timing.tcl). Clock pins are judged at the typical corner against 60 ps; a
# clock swap may not take the swapped cell's loads over this at the slow corner, whose clock-pin
# slews ran 6 to 10% above the typical corner's in P15's sign-off.
export ECO_CLOCK_SWAPS = 1
export ECO_CLOCK_SWAP_SLEW = 58
# nor widen the clock arrival gap between neighbouring tiles past 8 ps (the clock report holds
# them to 10 ps at each corner; the ECO reads the latest and earliest arrival over both corners)
export ECO_CLOCK_ALIGNED_MASTER = akepa_tile
export ECO_CLOCK_ALIGNED_SKEW = 8
# Pins whose nets each of the repair's detailed routes takes from their guides (flow/eco_droute.tcl).
# The router stopped on this pin with DRT-1231 in the third pass of both routes that kept its wires
# (Q6's repair route and Q7's electrical route), and went through whenever its net was routed anew.
export ECO_ROUTE_RELEASE_PINS = east_end.east.queue\[1\]\[50\]$$_DFF_P_/SE

# finish
# fakeram7_256x256 ships without a layout, so the merge leaves its cells empty
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fakeram7_256x256
export PRE_FINAL_REPORT_TCL = flow/akepa/final_rc.tcl

# reports
export FUNC_SDC = flow/akepa.func.sdc
