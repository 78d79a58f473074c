# Juazeiro-PSD flow settings

DESIGN := juazeiro
TOP := juazeiro_chip
BUILD := build/$(DESIGN)
# Results repeat exactly at a fixed thread count. Twelve of the 15 cores go to the flow, which
# runs its stages, sign-off and the checks one after another.
THREADS := 12

# kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
             $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
             $(PLATFORM)/lef/bondpad_70x70.lef
MACROS := RM_IHPSG13_2P_512x16_c2_bm_bist \
          RM_IHPSG13_1P_512x32_c2_bm_bist \
          RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
KIT_SETTINGS := THREADS TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS

# synthesis
CLOCK_PERIOD_PS := 8333
TIE_HIGH := sg13g2_tiehi L_HI
TIE_LOW := sg13g2_tielo L_LO
DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
            sg13g2_antennanp sg13g2_dlygate4sd*
SYNTH_KEEP := sg13g2_IOPad*
SYNTH_SETTINGS := TOP SLOW_LIBS CLOCK_PERIOD_PS TIE_HIGH TIE_LOW DONT_USE SYNTH_KEEP

# floorplan
# The stitched trial placement holds 1.059 mm2 of cells and 1.120 mm2 of macros in a
# 2720.6 um wide core, so 52% utilisation needs a core about 1540 um tall. The die is
# 2300 um, a core of 1556 um after 744 um of pad ring and margins, which leaves 0.5% of
# margin for repair buffers that move from one placement to the next.
DIE_HEIGHT := 2300
SEAL_RING := 70
BOND_PAD := 70
PAD_HEIGHT := 180
PAD_FILLER_WIDTH := 1
PAD_FILLERS := sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
               sg13g2_Filler400 sg13g2_Filler200
CORE_MARGIN_SOUTH := 60
CORE_MARGIN_OTHER := 40
MACRO_HALO := 20
MIN_CHANNEL := 40
DIFFERENCE_ROW_Y := 250
BUFFER_Y := 50
TABLE_GAP := 330
ROW_MIN_WIDTH := 20
# A clock pad's first buffer stands on the row nearest to the pad's core-side pin, which the
# south core margin sets at about 62 um.
CLOCK_PAD_REACH := 65
FLOORPLAN_SETTINGS := $(KIT_SETTINGS) TOP DIE_HEIGHT SEAL_RING BOND_PAD PAD_HEIGHT PAD_FILLER_WIDTH \
                      PAD_FILLERS CORE_MARGIN_SOUTH CORE_MARGIN_OTHER MACRO_HALO MIN_CHANNEL \
                      DIFFERENCE_ROW_Y BUFFER_Y TABLE_GAP ROW_MIN_WIDTH CLOCK_PAD_REACH

# power grid
# The functional estimate is 164 mW in the core (typical corner, activity 0.2, before the clock
# tree), about 137 mA a rail. Each rail has a via stack to every TopMetal1 stripe of its net, and
# at a 75.6 um pitch the mesh drops 4.5 mV at the median pin and 8 mV at the 99.9th percentile,
# against 19.2 mV (1.6%). With the tree built the worst pin drops 9.3 mV at 143 mW. A 37.8 um
# pitch cuts the median by a third and the worst pin by half, but its stacks block about 23% of
# the Metal2 and Metal4 tracks instead of 12%.
RING_WIDTH := 10
RING_WIDTH_SOUTH := 20
RING_SPACING := 5
RING_OFFSET := 5
PAD_STRAP_WIDTH := 30
M5_WIDTH := 2
M5_PITCH := 75.6
M5_MACRO_PITCH := 18.9
TM1_WIDTH := 4
TM2_WIDTH := 5
TM_SPACING := 5
TM_PITCH := 75.6
TM_OFFSET := 10
SOUTH_BAND := 250
PDN_SETTINGS := $(KIT_SETTINGS) MACROS RING_WIDTH RING_WIDTH_SOUTH RING_SPACING RING_OFFSET PAD_STRAP_WIDTH \
                M5_WIDTH M5_PITCH M5_MACRO_PITCH TM1_WIDTH TM2_WIDTH \
                TM_SPACING TM_PITCH TM_OFFSET SOUTH_BAND

# placement
SDC_FUNC := flow/sdc/func.sdc
RC_SETUP := $(PLATFORM)/setRC.tcl
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5
PLACE_DENSITY_MARGIN := 0.10
TIMING_DRIVEN := 1
DONT_USE_PLACE := $(DONT_USE)
PLACE_SETTINGS := $(KIT_SETTINGS) RC_SETUP MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY_MARGIN TIMING_DRIVEN \
                  DONT_USE_PLACE

# clock tree and timing repair
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
SDC_SHIFT := flow/sdc/shift.sdc
SDC_CAPTURE := flow/sdc/capture.sdc
CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUFFER := sg13g2_buf_16
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 60
# A buf_16 carries 250 um of clock wire within the slew target, so the tree's wire repeaters
# stand 200 um apart: at 100 um the group trees had three levels of them, 0.11 to 0.16 ns each.
CTS_BUFFER_DISTANCE := 200
CLOCK_SLEW_LIMIT := 0.15
# A clock input pad's output and its first buffer's input are held to the pad's own transition
# at slow into that buffer at the pad's pin (specification, Clock pads).
CLOCK_PAD_SLEW_LIMIT := 0.195
# The tree is built to a lower slew than the limit: on run pass3 the routed clock nets read
# from 0.65 to 2.2 times their placement estimate at slow, and 35 pins ended over 0.15 ns.
CTS_SLEW_TARGET := 0.12
# clock nets over this slew on the placement estimate get a buffer or repeaters (ns, um)
# A buf_16 driving 400 um of clock wire at slow gives about 0.13 ns on its own, so repeaters
# stand 250 um apart.
CLOCK_NET_TARGET := 0.12
CLOCK_NET_LENGTH := 250
# An input pad's core-side output is weak, so its first buffer is a small one.
PAD_CLOCK_BUFFER := sg13g2_buf_4
# The clock gate comes in size 1 only, so a small buffer at its output takes the tree.
CLOCK_GATE_CELL := sg13g2_slgcp_1
CLOCK_GATE_BUFFER := sg13g2_buf_4
# rounds of clock net splitting at the macros, each one tree level up
CLOCK_SPLIT_ROUNDS := 12
GROUP_BALANCE_BUFFER := sg13g2_buf_2
GROUP_BALANCE_STEP := 0.1
GROUP_BALANCE_LIMIT := 10
GROUP_SAMPLE := 40
SETUP_MARGIN := 0.0
HOLD_MARGIN := 0.05
HOLD_CELLS := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# delay cell put ahead of an event output pad that hold repair leaves short
PAD_HOLD_CELL := sg13g2_dlygate4sd3_1
# Every event output gets the same delay chain ahead of its pad, to hold past the forwarded
# clock at fast with room for routing (ns), a few cells at most: each costs about 0.5 ns of
# the 4.4 ns of setup that the outputs had at slow on run pass3.
EVENT_DELAY_CELL := sg13g2_dlygate4sd3_1
EVENT_HOLD_TARGET := 0.3
EVENT_DELAY_LIMIT := 4
HOLD_BUFFER_PERCENT := 10
CTS_SETTINGS := $(PLACE_SETTINGS) FAST_LIBS CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
                CTS_BUFFER_DISTANCE CLOCK_SLEW_LIMIT CLOCK_PAD_SLEW_LIMIT CTS_SLEW_TARGET CLOCK_NET_TARGET CLOCK_NET_LENGTH PAD_CLOCK_BUFFER CLOCK_GATE_CELL CLOCK_GATE_BUFFER CLOCK_SPLIT_ROUNDS GROUP_BALANCE_BUFFER GROUP_BALANCE_STEP GROUP_BALANCE_LIMIT GROUP_SAMPLE SETUP_MARGIN \
                HOLD_MARGIN HOLD_CELLS PAD_HOLD_CELL EVENT_DELAY_CELL EVENT_HOLD_TARGET EVENT_DELAY_LIMIT HOLD_BUFFER_PERCENT

# global route
LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
ANTENNA_CELL := sg13g2_antennanp
ANTENNA_ITERATIONS := 5
ANTENNA_MARGIN := 10
GROUTE_REPAIR := 1
GROUTE_SETTINGS := $(CTS_SETTINGS) LAYER_ADJUSTMENTS ANTENNA_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN GROUTE_REPAIR

# detailed route
FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2
# Detailed routing starts only from a global route that timing nearly closes; the ECO on the
# extracted wires repairs the rest. Global route's reading is no closer than that: run pass2 read
# -0.001 ns there and -1.00 ns once routed and extracted, and its ECO ended at -0.016 ns. At
# -0.1 the gate stopped run pass3 at -0.104 ns (endpoints at -0.10 to -0.06 ns).
ROUTE_SETUP_LIMIT := -0.3
ROUTE_OVERFLOW_LIMIT := 0
ROUTE_ITERATIONS := 64
ROUTE_SETTINGS := $(GROUTE_SETTINGS) PLATFORM FILL_CELLS ROUTE_SETUP_LIMIT ROUTE_OVERFLOW_LIMIT ROUTE_ITERATIONS

# timing ECO
# One dlygate4sd3 adds about 0.62 ns at the slow corner in front of the rising-edge ADC tree.
ADC_DELAY_CELL := sg13g2_dlygate4sd3_1
ADC_DELAY_STEP := 0.62
# The ECO's setup repair times the nets of its new buffers without wires until they are routed.
ECO_SETUP_MARGIN := 0.1
# slew and load repair keeps this much room (%) for the wires of the rounds after it
ECO_SLEW_MARGIN := 20
ECO_CAP_MARGIN := 20
# nets whose extracted wires stand within this much (%) of a slew or load limit at slow get a
# buffer beside their driver, in each round after repair_design
ECO_SPLIT_MARGIN := 10
ECO_SPLIT_BUFFER := sg13g2_buf_4
# delay cells (ADC_DELAY_CELL) at the ring clock mux's test input, for the capture port skew
RING_TEST_DELAY := 1
# rounds on the final routed and extracted wires, each routing only the nets that it touches
# The second reads the wires that the first routed again.
ECO_FINAL_ROUNDS := 2
# delay of one PAD_HOLD_CELL at each corner, for event clock hold fixed by the ECO (ns)
EVENT_HOLD_STEP := fast 0.24 slow 0.45
# sign-off's capacitance scaling of the extraction rules at each corner
SLOW_RC_FACTOR := 1.12
FAST_RC_FACTOR := 0.88
ECO_SETTINGS := $(ROUTE_SETTINGS) ADC_DELAY_CELL ADC_DELAY_STEP ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN \
                ECO_SPLIT_MARGIN ECO_SPLIT_BUFFER RING_TEST_DELAY \
                ECO_FINAL_ROUNDS EVENT_HOLD_STEP SLOW_RC_FACTOR FAST_RC_FACTOR

# finishing
TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
            $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
FINAL_SETTINGS := $(KIT_SETTINGS) FILL_CELLS PAD_FILLERS
KLAYOUT_TECH := $(PLATFORM)/sg13g2.lyt
LAYER_MAP := $(PLATFORM)/sg13g2.map
GDS_FILES := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
             $(PLATFORM)/gds/bondpad_70x70.gds \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
# The kit's SRAM layouts hold these bit-cell frames empty.
GDS_EMPTY_ALLOWED := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
SEAL_RING_SCRIPT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
PICTURE_WIDTH := 2400
STREAM_SETTINGS := TOP TECH_LEF CELL_LEFS MACRO_LEFS KLAYOUT_TECH LAYER_MAP GDS_FILES GDS_EMPTY_ALLOWED SEAL_RING_SCRIPT
SIGNOFF_OUT := build/signoff/$(DESIGN)
SIGNOFF_CORES := $(THREADS)
# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the record check compares with
SIGNOFF_FLAGS ?=

# hand-off
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_TIMING := func_slow_1p08V_125C func_fast_1p32V_m40C shift_slow_1p08V_125C shift_fast_1p32V_m40C
# Sign-off times the standard cells with the flow platform's Liberty files, an earlier
# revision of the kit's with other tables and pin capacitances, so the views and reports use
# them too.
# On run pass3 the functional setup slack at slow reads +0.196 ns with them, as sign-off
# reports, and +0.069 ns with the kit's. Pads and SRAMs keep the kit's files, as in sign-off.
HANDOFF_SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter-out $(KIT)/sg13g2_stdcell/%,$(SLOW_LIBS))
HANDOFF_TYP_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(filter-out $(KIT)/sg13g2_stdcell/%,$(TYP_LIBS))
HANDOFF_FAST_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter-out $(KIT)/sg13g2_stdcell/%,$(FAST_LIBS))
# 1 builds the views of a layout whose sign-off failed, for trials; never for a release
HANDOFF_IGNORE_VERDICT ?= 0
