# Flow settings for acq_top, by stage

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export DESIGN_NAME ?= acq_top
export DESIGN_JSON ?= design.json
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS ?= RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export THREADS ?= 8

# Floorplan to placement run at four threads, as in run F2, because global placement
# gives another result at another thread count
PLACE_THREADS ?= 4

# Synthesis
export CLOCK_PERIOD_PS ?= 7299
export ABC_SCRIPT ?= delay
export ADDER_MAP ?= kogge-stone
export DONT_USE_CELLS ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
	sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp

# Floorplan
export CORE_UTILIZATION ?= 46
export CORE_ASPECT ?= 1.5
# Frozen outline: 46% of the core holds 794,580 um2 of cells and 416,205 um2 of SRAM. The margins
# keep the cells on the track grid (0.48 x 0.42 um) and make the die exactly 3:2, 2016.00 x 1344.00 um.
export CORE_WIDTH ?= 1984.32
export CORE_HEIGHT ?= 1323.00
export CORE_MARGIN_X ?= 15.84
export CORE_MARGIN_Y ?= 10.50
export MACRO_HALO ?= 40
export ROW_HALO_X ?= 2.4
export ROW_HALO_Y ?= 4.0
export STRIP_DENSITY ?= 40
export CHANNEL_DENSITY ?= 40
export PIN_LAYER_HORIZONTAL ?= Metal3
export PIN_LAYER_VERTICAL ?= Metal2

# Scan
export SCAN_CHAINS_CLK ?= 8
export SCAN_CHAINS_PCLK ?= 1
export SYNC_FIRST_STAGE ?= *first_stage*

# Power grid
export RAIL_WIDTH ?= 0.44
export STRAP_METAL5_WIDTH ?= 1.6
export STRAP_METAL5_PITCH ?= 98.28
export STRAP_TOPMETAL1_WIDTH ?= 2.2
export STRAP_TOPMETAL1_PITCH ?= 75.6

# Parasitic estimates, by corner as sign-off extracts them (ohm per cut)
export SLOW_CAP_SCALE ?= 1.12
export FAST_CAP_SCALE ?= 0.88
export VIA_RESISTANCE ?= Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2

# Placement
export PLACE_DENSITY ?= 0.60
export TIMING_DRIVEN ?= 1
export BUFFER_GAIN ?= 4
export TIE_FANOUT ?= 8
export MIN_ROUTING_LAYER ?= Metal2
export MAX_ROUTING_LAYER ?= Metal5

# Spare cells (doc/spec.rst, Spare cells): on or off, masters by function, the cells of one group, the
# registers that mark each fine region, the pitches in um and the spare flops by region
export SPARE_CELLS ?= 1
export SPARE_MASTERS ?= nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 and2 sg13g2_and2_1 \
	or2 sg13g2_or2_1 xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1 mux2 sg13g2_mux2_1 aoi21 sg13g2_a21oi_1 \
	oai21 sg13g2_o21ai_1 buffer sg13g2_buf_2 delay sg13g2_dlygate4sd3_1 diode sg13g2_antennanp \
	tielo sg13g2_tielo tiehi sg13g2_tiehi flop sg13g2_sdfrbp_1
export SPARE_GROUP ?= nand2 6 nor2 3 inv 2 and2 1 or2 1 xor2 1 xnor2 1 mux2 1 aoi21 2 oai21 2 buffer 1 delay 1 diode 2
export SPARE_REGIONS ?= detector registers calibration_azimuth calibration_elevation
export SPARE_CONE_DETECTOR ?= u_detector.scan_peak* u_detector.scan_index* u_detector.address_stage* \
	u_detector.read_stage* u_detector.issuing* u_detector.spacing* u_detector.next_address* u_detector.scan_read* \
	u_detector.scan_address* u_detector.scan_mean* u_detector.*total*
export SPARE_CONE_REGISTERS ?= u_registers.* u_sequencer.status* u_sequencer.pass* u_apb.u_core_side.response_data*
export SPARE_CONE_CALIBRATION_AZIMUTH ?= u_calibration.u_azimuth.corrected* u_calibration.u_azimuth.sum_?_whole*
export SPARE_CONE_CALIBRATION_ELEVATION ?= u_calibration.u_elevation.corrected* u_calibration.u_elevation.sum_?_whole*
export SPARE_PERCENTILE ?= 10
export SPARE_REGION_MARGIN ?= 20
export SPARE_KEEP_OUT_MARGIN ?= 10
export SPARE_STRIP_MARGIN ?= 40
export SPARE_GROUP_WIDTH ?= 24
export SPARE_PITCH ?= detector 50 registers 100 calibration_azimuth 50 calibration_elevation 50 coarse 240
export SPARE_FLOPS ?= detector 12 registers 4
export SPARE_FLOP_EAST_LIMIT ?= 1260
export SPARE_CORE_RESET ?= u_core_reset.second_stage*
# Cells of the revision-code pairs, which the place stage puts side by side and keeps
export REVISION_CODE_CELLS ?= *u_revision_code*

# Clock tree
# CLOCK_TREE=planned builds the tree of release 1.1 (doc/spec.rst, Clock tree plan): buffers
# sized by level, the trunk on Metal4 and Metal5, the clock gates on leaves of their own and
# the balance in this stage and the ECO stage. CLOCK_TREE=stock builds release 1.0's tree.
export CLOCK_TREE ?= planned
ifeq ($(CLOCK_TREE),planned)
export CLOCK_ROUTING_LAYERS ?= Metal4-Metal5
export CTS_BUF_DISTANCE ?= 600
export CLOCK_MAX_WIRE ?= 800
export CLOCK_SKEW_TARGET ?= 0.26
export SRAM_CLOCK_LEAD_MAX ?= 0.58
endif
# The clock-tree stage's balance delays an SRAM clock pin that leads the registers' mean by more than
# this, on placement parasitics; the ECO stage applies SRAM_CLOCK_LEAD_MAX on the routed tree.
export CTS_SRAM_CLOCK_LEAD_MAX ?= 0.62
# Root delay cells of the planned register tree to keep: timed (while an ungated register is the
# latest), all, or a count (trials only)
export CTS_REGISTER_ROOT_DELAYS ?= timed
export CLOCK_ROUTING_LAYERS ?= $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CTS_BUFFERS ?= sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER ?= sg13g2_buf_16
export CTS_TREE_BUFFER ?= sg13g2_buf_16
export CTS_LEAF_BUFFER ?= sg13g2_buf_4
export CTS_GATE_CLUSTER_SIZE ?= 2
export CTS_GATE_CLUSTER_DIAMETER ?= 200
export CTS_SKEW_TARGET ?= 0.18
export CTS_SLEW_LIMIT ?= 0.13
export CTS_BALANCE_ROUTED ?= 0
export CTS_CLUSTER_SIZE ?= 8
export CTS_CLUSTER_DIAMETER ?= 60
export CTS_BUF_DISTANCE ?= 200
export CLOCK_MAX_WIRE ?= 300
export SRAM_CLOCK_LEAD ?= 0.5
export SRAM_CLOCK_BUFFER ?= sg13g2_buf_4

# Clock balance in the ECO stage: the register window's width, the leaves' tolerance around it and
# the SRAM lead's upper end at the slow corner without derates, the wire delay assumed for a moved
# leaf input, and the cell put in front of an early leaf or SRAM clock pin. CLOCK_BALANCE=0 builds
# the base without it, as runs F2 and R1 were built.
export CLOCK_BALANCE ?= 1
export CLOCK_SKEW_TARGET ?= 0.42
export SRAM_CLOCK_LEAD_MAX ?= 0.62
export CLOCK_BALANCE_TOLERANCE ?= 0.01
export CLOCK_WIRE_DELAY ?= 0.0004
export CLOCK_DELAY_CELL ?= sg13g2_buf_2
export SRAM_TAP_RADIUS ?= 300
export REPAIR_DONT_USE_CELLS ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SETUP_MARGIN ?= 0.05
export HOLD_MARGIN ?= 0.05
export MAX_UTILIZATION ?= 70
# Capacitance added to the slow corner's extracted wires, in percent, when the ECO stage looks for
# slew and capacitance misses
export ELECTRICAL_MARGIN ?= 5

# Routing
export GRT_ADJUST_METAL2 ?= 0.65
export GRT_ADJUST_METAL3 ?= 0.5
export GRT_ADJUST_UPPER ?= 0.15
export GRT_CRITICAL_NETS ?= 10
export ANTENNA_MARGIN ?= 20
# Reach of the diode that each SRAM input and each input on an SRAM output gets
export MACRO_DIODE_DISTANCE ?= 30
export DETAILED_ROUTE_END_ITER ?= 64
export RCX_RULES ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Finish
export FILL_CELLS ?= sg13g2_fill_*
export GDS_ALLOW_EMPTY ?= RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
