export DESIGN_NAME = trig_slice
export DESIGN_NICKNAME = trig_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/dec/*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/trig_slice.sdc

# rs_decoder enters as a hardened block with the views of its own run
export DECODER_VIEWS = $(PROJECT_DIR)/build/flow/rs_decoder/views
export SYNTH_BLACKBOXES = rs_decoder
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(DECODER_VIEWS)/rs_decoder_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(DECODER_VIEWS)/rs_decoder_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
  $(DECODER_VIEWS)/rs_decoder.lef

# outline
# A 5:1 strip of 73.17 um height is 365.85 um long, with the partition flush against
# the east edge. The core reaches the east edge, and the partition stands on its south
# edge, below the band of always-on rows along the north edge. At freeze the always-on
# cells with scan and the eight SRAMs took 6,194 um2, which needs 11,687 um2 at 53%,
# where that strip leaves 11,356 um2 beside the 208.008 um partition. The strip is
# therefore one 5.4 um step longer, the pitch of the M7 and M9 straps, so that the
# partition keeps its place on the top's grid: 371.25 by 73.17 um, 27,164 um2, and
# 11,740 um2 of always-on core.
export DIE_WIDTH_UM = 371.25
export STRIP_ASPECT = 5

# The macros are placed by script. The macro placer still runs and refuses a halo
# around a macro as high as the core, so the top gives it none.
export MACRO_PLACE_HALO = 0 0

# scan
# Chains never mix clocks: three on clk and one on axi_clk at this level, and
# chains 4 to 7 through rs_decoder.
export SCAN_CHAINS = clk:0 clk:1 clk:2 axi_clk:3
export POST_PDN_TCL = $(FLOW_SCRIPTS)/trig_slice/pdn_join.tcl

# clock tree
# Leaf buffers more than 10 um from their registers' centre are moved to it after the
# tree is built (flow/post_cts.tcl).
export LEAF_PULL_UM = 10

# The deskew SRAMs' leaf buffers drive two macro clock pins each from 8 um channels by
# the north edge, where the grid feeds the rails worst. A BUFx12 there took VDD_AON to
# 1.93% on run 25, so the top uses a BUFx6f held 8 um inside the core.
export SRAM_LEAF_BUFFER = BUFx6f_ASAP7_75t_SL
export SRAM_LEAF_EDGE_UM = 8

# Each SRAM leaf buffer then straddles the nearest always-on M5 strap, since one that
# stood between a macro's halo and the first strap set the top's worst drop on run 32
# (flow/leaf_strap.tcl).
export SRAM_LEAF_STRAP = VDD_AON

# The top's clock gates and SRAM leaves are balanced to between 18 ps before and 12 ps
# after their clock's free tree (flow/post_cts.tcl).
export CLOCK_GATE_EARLY_PS = 18
export CLOCK_GATE_LATE_PS = 12

# The port registers get a clock subtree one buffer level shorter than the tree
# builder's (flow/port_clock.tcl), since the chip top balances their insertion delay
# against its neighbours and it is held to 270 ps at every corner. On run 28's placement
# a global route at SS read them at 282 to 303 ps before and 244 to 266 ps after.
export PORT_REGISTER_TREE = 1

# repair
# Routed wires at SS left two port and hold-buffer nets at 367 ps against the 320 ps
# limit, so repair aims 20% below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# On run 15 timing repair left a 90 um partition-port net and a hold buffer's net at
# 334 ps after routing, so the global-route stage ends with one more electrical repair,
# 30% below the limits (flow/final_repair.tcl).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/final_repair.tcl
export FINAL_REPAIR_MARGIN = 30

# The partition's GDS is merged into the top's.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/rs_decoder/results/asap7/rs_decoder/base/6_final.gds
