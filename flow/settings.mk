# Flow settings for sts_che, by stage

# Kit views. The technology and the cells come from the flow platform, as
# sign-off reads them, and the SRAMs from the kit itself. The platform's 1P
# Liberty equals the kit's but for a DOUT max_capacitance of 6.4e-14 pF,
# a unit slip that no load can meet.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_LEFS = $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lef/$(macro).lef)
SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
LAYER_PARASITICS_FILE = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
GDS_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
GDS_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/gds/$(macro).gds)
PLACE_SITE = CoreSite

# Cells
CLOCK_GATE_CELL = sg13g2_slgcp_1
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdfbbp_1
TIE_LOW_CELL = sg13g2_tielo/L_LO
TIE_HIGH_CELL = sg13g2_tiehi/L_HI

# Synthesis
SYNTH_THREADS = 8

# Floorplan
TRACK_PITCH_X = 0.48
TRACK_PITCH_Y = 0.42
CORE_UTILIZATION = 54
CORE_ASPECT_RATIO = 1.25
# Core fixed at the RTL freeze, as the floorplan sized it for 54%
CORE_WIDTH = 1428.48
CORE_HEIGHT = 1787.94
CORE_MARGIN = 10
MACRO_PLACE_HALO = 10
MACRO_PLACE_CHANNEL = 70
IO_PLACER_H = Metal3
IO_PLACER_V = Metal4
IO_CORNER_KEEPOUT = 20
IO_SIDE_OFFSET = 60
IO_SIDE_PITCH = 10

# Scan: each flop and its scan twin, and the twin's scan pins
SCAN_FLOP_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
SCAN_ENABLE_PIN = SCE
SCAN_DATA_PIN = SCD
SCAN_ENABLE_PORT = scan_en

# Power grid
PDN_RAIL_WIDTH = 0.44
PDN_M5_WIDTH = 2.2
PDN_M5_PITCH = 37.8
PDN_TM1_WIDTH = 2.2
PDN_TM1_PITCH = 75.6

# Routing layers
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5

# Placement
NUM_CORES = 8
PLACE_DENSITY = 0.62
GPL_TIMING_DRIVEN = 1

# Repair
SETUP_SLACK_MARGIN = 0.0

# Channels: density cap on the SRAM channels for one incremental placement
CHANNEL_DENSITY = 15

# Scan chains, stitched by location after repair: each clock with its
# chain count, in the order of scan_in
SCAN_CHAINS = clk:7 reg_clk:1
SCAN_CLOCK_PIN = CLK
SCAN_SYNC_FIRST_STAGE = *sync.meta*
SCAN_BAND = 20
SCAN_PORT_BUFFER = sg13g2_buf_2

# Clock trees. The SRAM clock pins are taken early off the trunk, as far as
# the skew limit allows less a margin for routing.
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 100
CTS_MAX_SKEW = 0.25
CLOCK_INSERTION_LIMIT = 2.7
CLOCK_SKEW_LIMIT = 0.6
SRAM_CLOCK = clk
SRAM_CLOCK_MARGIN = 0.2
SRAM_CLOCK_BUFFER = sg13g2_buf_8

# Clock wire per um (kohm, pF) for the check before routing: the mix of
# layers that the routed tree takes (Metal2 17%, Metal3 15%, Metal4 37%,
# Metal5 31%). The platform's clock value is near Metal2's resistance,
# and read 0.3 ns more insertion than the extracted tree.
CLOCK_WIRE_RC = 1.10e-3 1.44e-4

# Repair after the clock tree
HOLD_SLACK_MARGIN = 0.1

# Global route. Pin access crowds Metal2 and Metal3, so they give the most
# capacity away.
GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_MARGIN = 20

# Detailed route, with fill cells alone
FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
