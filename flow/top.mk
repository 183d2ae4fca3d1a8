# TOP LEVEL
TOP_DIR ?= build/mocoa_tae
TOP_CONFIG = flow/top/config.mk
TOP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/mocoa_tae.json'))['files']))")
TOP_SDC = flow/sdc/mocoa_tae.sdc
TOP_SCRIPTS = flow/scripts
TOP_COMMON_SCRIPTS = $(TOP_SCRIPTS)/top_load.tcl $(TOP_SCRIPTS)/rc.tcl $(TOP_SCRIPTS)/top_ports.tcl
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
	WORK_HOME=$(CURDIR)/$(TOP_DIR)/orfs COLLECTOR_VIEWS=$(CURDIR)/$(COLLECTOR_VIEWS)
TOP_ORFS_RESULTS = $(TOP_DIR)/orfs/results/ihp-sg13g2/mocoa_tae/base
TOP_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# PARTITION VIEWS
COLLECTOR_VIEWS ?= build/tae_collector/abstract
COLLECTOR_LEF = $(COLLECTOR_VIEWS)/tae_collector.lef
COLLECTOR_LIBS = $(foreach c,slow fast typ,$(COLLECTOR_VIEWS)/tae_collector_$(c).lib)
export COLLECTOR_VIEWS

# PLATFORM
export TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
export TOP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TOP_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# FLOORPLAN
# Margin from the partitions to the die edge, channel between partitions (um),
# planned share of channel tracks, and the top's utilization target (%).
export TOP_MARGIN = 25.2
export TOP_CHANNEL = 30.0
export TOP_TRACK_USE = 0.70
export TOP_UTILIZATION_TARGET = 52

# With hard keep-outs, the growth of cell area from synthesis to the routed
# top and the share of the placeable regions that the cells may fill.
export TOP_GROWTH = 1.3
export TOP_PLACE_UTIL = 0.60

# The largest bounding box that the outline may take (um2). The locked goal
# is 7,430,000 um2. At H = 1988.28 um the top's cells after routing in R19
# (604,594 um2) fill 52% of the free core at W = 3730.56 um, so the box is
# held to that.
export TOP_DIE_AREA = 7417500

# KEEP-OUTS
# soft: soft blockages in the channels only. hard: no cells in the channels or
# the margins around the column, except within TOP_MOUTH um of the west-edge
# pin groups. place: as hard for global placement, then soft, so that repair
# and the clock tree can buffer along the channels.
export TOP_KEEPOUT ?= place
export TOP_MOUTH = 60.0

# POWER GRID
# TopMetal2 supply pins per rail, and their keep-out from the notch (um).
export TOP_SUPPLY_TAPS = 5
export TOP_TAP_KEEPOUT = 200.0

# PLACEMENT
# Target density, and 1 for timing-driven global placement.
export TOP_PLACE_DENSITY ?= 0.60
export TOP_PLACE_TIMING ?= 0
# Gate groups of spares along the soft keep-outs stand at most this many um
# apart (flow/scripts/top_channel_spares.tcl): 150 um keeps a 30 um channel
# within 85 um of a group's centre, as spares.tcl does elsewhere.
export TOP_CHANNEL_SPARE_PITCH = 150

# REPAIR
# Setup margin (ns), slew and capacitance margins (%). Repair sets no
# maximum wire length: at 400 um it put repeaters every 400 um along the
# column's channels, and the global route then pushed thousands of routes
# over the partitions at the channels (R24).
export TOP_SETUP_MARGIN = 0.05
export TOP_SLEW_MARGIN = 20
export TOP_CAP_MARGIN = 20

# CLOCK TREE
# Sink clusters span at most this many um, and tree buffers stand this far
# apart. Hold is repaired with a margin (ns) that routing still eats.
export TOP_CTS_DIAMETER = 40
export TOP_CTS_DISTANCE = 400
# Registers of clk and pclk per clock tap, and how far apart (ns) the taps'
# mean arrivals may end (flow/scripts/top_clock_taps.tcl).
export TOP_CLOCK_TAP_SINKS = 250
export TOP_CLOCK_TAP_TOLERANCE = 0.04
export TOP_CLOCK_TRUNK_WIRE = 500
export TOP_CLOCK_TAP_REACH = 400
export TOP_HOLD_MARGIN = 0.1

# ROUTING
# Global-route capacity kept back on each layer, as a fraction. The first
# routed top left about 120 gcells over capacity at the mouths of the lower
# channel, and the detailed router is let loose on up to 200.
TOP_GRT = FLOW_REBUFFER_CHAINS=1 GRT_MACRO_EXTENSION=0 GRT_ADJUST_M2=0.4 GRT_ADJUST_M3=0.2 GRT_ADJUST_UPPER=0.15 GRT_OVERFLOW_LIMIT=200 SETUP_MARGIN=0.05 HOLD_MARGIN=0.05 \
	SLEW_MARGIN=20 CAP_MARGIN=20

# ECO
# The ECO on the routed top (flow/scripts/top_eco.tcl) repairs on the
# extraction of the first route and routes again only what it touched, in up
# to ECO_ROUNDS rounds. Nets that it changes are judged on estimates until
# they are routed, hence margins of 20% on slew and capacitance, and wire
# resistance and capacitance per um scaled by ECO_WIRE_SCALE for the slew,
# capacitance and setup repair. Decap within ECO_DECAP_REACH um of a new or
# resized cell, and the nearest beyond, makes room for it.
TOP_ECO = SETUP_MARGIN=0.05 HOLD_MARGIN=0.02 SLEW_MARGIN=20 CAP_MARGIN=20 GRT_MACRO_EXTENSION=0 GRT_ADJUST_M2=0.4 GRT_ADJUST_M3=0.2 \
	GRT_ADJUST_UPPER=0.15 ECO_ROUNDS=2 ECO_DECAP_REACH=10 ECO_WIRE_SCALE=2.5 ANTENNA_ROUNDS=3

# SCAN
export TOP_CHAINS = 8
export TOP_LOCKUP_CELL = sg13g2_dllrq_1

.PHONY: top-synth top-floorplan top-place top-route top-gds check-floorplan check-floorplan-fault check-corridor-fault

# SYNTHESIS
# The partition's views come from its own flow (make collector-abstract).
# ORFS judges its own results by date, so its folder is emptied first.
$(TOP_DIR)/synth.sum: FORCE $(COLLECTOR_LEF) $(COLLECTOR_LIBS)
	$(call hash_inputs,$(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(COLLECTOR_LEF) $(COLLECTOR_LIBS),$(COLLECTOR_VIEWS))

$(TOP_DIR)/1_synth.odb: $(TOP_DIR)/synth.sum
	rm -rf $(TOP_DIR)/orfs
	$(TOP_ORFS) TOP_RTL="$(TOP_RTL)" synth
	cp $(TOP_ORFS_RESULTS)/1_synth.odb $(TOP_DIR)/
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_DIR)/1_synth.v

top-synth: $(TOP_DIR)/1_synth.odb

# STAGES
# Each stage reads the previous database and writes its own, and reruns only
# when the content of its script, its settings, the views or the database
# before it changes.
TOP_STAGES = 2_1_floorplan 2_2_macros 2_3_pins 2_4_scan 2_5_pdn 3_1_global_place 3_2_scan_stitch 3_3_repair 3_4_detail_place \
	4_1_cts 5_1_grt 5_2_drt 5_3_eco 5_4_eco 6_final
2_1_floorplan_script = top_floorplan
2_2_macros_script = top_macros
2_3_pins_script = top_pins
2_4_scan_script = top_scan_replace
2_5_pdn_script = top_pdn
3_1_global_place_script = top_global_place
3_2_scan_stitch_script = top_scan_stitch
3_3_repair_script = top_repair
3_4_detail_place_script = top_detail_place
4_1_cts_script = top_cts
5_1_grt_script = grt
5_2_drt_script = top_drt
5_3_eco_script = top_eco
5_4_eco_script = top_eco_last
6_final_script = top_final
2_1_floorplan_before = 1_synth
2_2_macros_before = 2_1_floorplan
2_3_pins_before = 2_2_macros
2_4_scan_before = 2_3_pins
2_5_pdn_before = 2_4_scan
3_1_global_place_before = 2_5_pdn
3_2_scan_stitch_before = 3_1_global_place
3_3_repair_before = 3_2_scan_stitch
3_4_detail_place_before = 3_3_repair
4_1_cts_before = 3_4_detail_place
5_1_grt_before = 4_1_cts
5_2_drt_before = 5_1_grt
5_3_eco_before = 5_2_drt
5_4_eco_before = 5_3_eco
# The ECO stage also makes the scan ECO's moves (top_scan_eco.tcl), which
# take a synchronizer's first stage off a lockup latch. A last round of the
# same ECO (5_4_eco) repairs what the route of 5_3_eco's last round left: R32's
# second round repaired setup to +0.063 ns, and its route read -0.170 ns,
# so the last round repairs setup to a margin of 0.2 ns, and first buffers
# every logic gate on a path within that margin whose output slew is over
# 1.0 ns (top_eco_last.tcl). TOP_FINAL_FROM=5_2_drt
# finishes the first detailed route without the ECO, and TOP_DRT_END_ITER
# stops that route after so many iterations, for a quicker sign-off of the
# routed top.
TOP_FINAL_FROM ?= 5_4_eco
TOP_DRT_END_ITER ?=
# The detailed route and the ECO run at a thread count of their own, so that
# a rebuild repeats the route that a trial made; the stages before them run
# at THREADS. Eleven and the partition's sign-off at -j 4, which make signoff
# runs beside the top's flow, fill the machine's 15 cores.
TOP_ROUTE_THREADS ?= 11
5_2_drt_threads = $(TOP_ROUTE_THREADS)
5_3_eco_threads = $(TOP_ROUTE_THREADS)
5_4_eco_threads = $(TOP_ROUTE_THREADS)
6_final_before = $(TOP_FINAL_FROM)
# The top fills Metal2 to Metal5 with the partition's smaller shapes
# (collector.mk). Density counts over the L outline, without the notch: there
# the kit's fill left Metal4 at about 34.5% against the global 35%, and
# Metal5 at 35.8%.
TOP_FILL_RULES = flow/fill_rules_top.json
# The partitions fill TopMetal2 themselves, outside the corridors of the
# top's straps, so the top fills that layer only outside them.
6_final_env = FLOW_FILL_RULES=$(TOP_FILL_RULES) FLOW_FILLED_BLOCKS=tae_collector:TopMetal2
6_final_settings = $(TOP_FILL_RULES) tae_collector:TopMetal2
6_final_files = $(TOP_FILL_RULES) $(TOP_SCRIPTS)/final.tcl
3_1_global_place_files = $(TOP_SCRIPTS)/spares.tcl $(TOP_SCRIPTS)/top_channel_spares.tcl
3_3_repair_files = $(TOP_SCRIPTS)/top_rebuffer.tcl
4_1_cts_files = $(TOP_SCRIPTS)/top_rebuffer.tcl $(TOP_SCRIPTS)/top_clock_taps.tcl
5_1_grt_files = $(TOP_SCRIPTS)/port_diodes.tcl $(TOP_SCRIPTS)/top_rebuffer.tcl
5_2_drt_files = $(TOP_SCRIPTS)/decap.tcl $(TOP_SCRIPTS)/drt.tcl
5_2_drt_env = $(if $(TOP_DRT_END_ITER),TOP_DRT_END_ITER=$(TOP_DRT_END_ITER))
5_2_drt_settings = $(TOP_DRT_END_ITER)
5_3_eco_files = $(TOP_SCRIPTS)/top_scan_eco.tcl $(TOP_SCRIPTS)/top_extract.tcl
5_4_eco_files = $(5_3_eco_files) $(TOP_SCRIPTS)/top_eco.tcl
2_1_floorplan_settings = $(TM2_STRAP_SPACING) $(TOP_MARGIN) $(TOP_CHANNEL) $(TOP_TRACK_USE) $(TOP_UTILIZATION_TARGET) $(TOP_SRAMS) \
	$(TOP_KEEPOUT) $(TOP_GROWTH) $(TOP_PLACE_UTIL) $(TOP_DIE_AREA)
2_2_macros_settings = $(TOP_CHANNEL) $(TOP_KEEPOUT) $(TOP_MOUTH)
2_5_pdn_settings = $(TOP_SUPPLY_TAPS) $(TOP_TAP_KEEPOUT) $(TM2_STRAP_WIDTH) $(TM2_STRAP_SPACING)
3_1_global_place_settings = $(TOP_PLACE_DENSITY) $(TOP_PLACE_TIMING) $(TOP_KEEPOUT) $(TOP_CHANNEL_SPARE_PITCH)
3_2_scan_stitch_settings = $(TOP_CHAINS) $(TOP_LOCKUP_CELL)
3_3_repair_settings = $(TOP_SETUP_MARGIN) $(TOP_SLEW_MARGIN) $(TOP_CAP_MARGIN)
4_1_cts_settings = $(TOP_CTS_DIAMETER) $(TOP_CTS_DISTANCE) $(TOP_CLOCK_TAP_SINKS) $(TOP_CLOCK_TAP_TOLERANCE) $(TOP_CLOCK_TRUNK_WIRE) $(TOP_CLOCK_TAP_REACH) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN)
5_1_grt_env = $(TOP_GRT)
5_1_grt_settings = $(TOP_GRT)
5_3_eco_env = $(TOP_ECO)
5_3_eco_settings = $(TOP_ECO)
5_4_eco_env = $(TOP_ECO) ECO_ROUNDS=1 SETUP_MARGIN=0.2 ECO_PATH_SLEW=1.0 ECO_PATH_BUFFER=sg13g2_buf_4
5_4_eco_settings = $(TOP_ECO) ECO_ROUNDS=1 SETUP_MARGIN=0.2 ECO_PATH_SLEW=1.0 ECO_PATH_BUFFER=sg13g2_buf_4

# The routing stages share the partition's scripts, which load the top
# through FLOW_LOAD.
TOP_ROUTE_ENV = FLOW_LOAD=$(TOP_SCRIPTS)/top_load.tcl FLOW_PLATFORM=$(TOP_PLATFORM) FLOW_REPORT=$(TOP_DIR)/reports/$(1).rpt \
	FLOW_MAX_DISPLACEMENT=1000

define top_stage
$(TOP_DIR)/$(1).sum: FORCE $(TOP_DIR)/$($(1)_before).odb
	$$(call hash_inputs,$(TOP_SCRIPTS)/$($(1)_script).tcl $($(1)_files) $(TOP_COMMON_SCRIPTS) $(TOP_SDC) $(COLLECTOR_LIBS) $(TOP_DIR)/$($(1)_before).odb,$$($(1)_settings))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).sum
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "stage $(1)"
	@start=$$$$(date +%s); \
	TOP_IN=$(TOP_DIR)/$($(1)_before).odb TOP_OUT=$$@ TOP_STAGE=$(1) TOP_DIR=$(TOP_DIR) \
	FLOW_OUT=$$@ $(call TOP_ROUTE_ENV,$(1)) $($(1)_env) $(OPENROAD) -no_init -no_splash -threads $(or $($(1)_threads),$(THREADS)) -exit \
	$(TOP_SCRIPTS)/$($(1)_script).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
	|| { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(TOP_DIR)/logs/times.txt
endef
$(foreach s,$(TOP_STAGES),$(eval $(call top_stage,$(s))))

top-floorplan: $(TOP_DIR)/2_5_pdn.odb

# REPORTS
$(TOP_DIR)/reports/place_timing.rpt: $(TOP_DIR)/3_4_detail_place.odb $(TOP_SCRIPTS)/top_report.tcl \
	$(TOP_SCRIPTS)/top_image.tcl $(TOP_COMMON_SCRIPTS) $(TOP_SDC)
	TOP_IN=$< TOP_DIR=$(TOP_DIR) $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_report.tcl > $(TOP_DIR)/logs/report.log 2>&1 \
	|| { tail -20 $(TOP_DIR)/logs/report.log; exit 1; }
	QT_QPA_PLATFORM=offscreen TOP_IN=$< TOP_IMAGE=$(TOP_DIR)/reports/place.png \
	$(TOP_OPENROAD) $(TOP_SCRIPTS)/top_image.tcl > $(TOP_DIR)/logs/image.log 2>&1 \
	|| { tail -20 $(TOP_DIR)/logs/image.log; exit 1; }
	@grep -E "^(wns|tns|hold)" $@

top-place: $(TOP_DIR)/reports/place_timing.rpt

# GDS
# The partition's own GDS replaces its abstract in the stream, as do the kit's
# cells and SRAMs. A few of the SRAMs' bit-cell tap and edge cells are empty
# in the kit's GDS, so the streamer is told to allow those. The outline that
# final.tcl writes, the L without the notch, becomes the GDS's boundary.
TOP_LEFS = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lef/$(sram).lef) $(COLLECTOR_LEF)
TOP_GDS_CELLS = $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_DIR)/gds/$(sram).gds) \
	$(COLLECTOR_DIR)/6_final.gds

$(TOP_DIR)/klayout.lyt: $(TOP_LEFS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	--output $@ --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR) \
	--map-files $(TOP_PLATFORM)/sg13g2.map > $(TOP_DIR)/logs/klayout_tech.log 2>&1

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TOP_DIR)/klayout.lyt $(COLLECTOR_DIR)/6_final.gds flow/scripts/boundary.py
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=mocoa_tae -rd in_def=$(TOP_DIR)/6_final.def \
	-rd in_files="$(TOP_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_DIR)/klayout.lyt \
	-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/gds.log 2>&1 \
	|| { tail -20 $(TOP_DIR)/logs/gds.log; rm -f $@; exit 1; }
	klayout -zz -rd gds=$@ -rd outline=$(TOP_DIR)/6_final.outline -r flow/scripts/boundary.py >> $(TOP_DIR)/logs/gds.log 2>&1 \
	|| { tail -5 $(TOP_DIR)/logs/gds.log; rm -f $@; exit 1; }

top-route: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

# FLOORPLAN CHECK
# Partition targets come from its flow, the rest from the settings above.
COLLECTOR_PLACED ?= build/tae_collector/3_place.odb
CHECK_ENV = CHECK_COLLECTOR_UTILIZATION=$(or $(COLLECTOR_UTILIZATION),53) CHECK_COLLECTOR_CHAINS=$(or $(COLLECTOR_CHAINS),2)

check-floorplan: $(TOP_DIR)/3_4_detail_place.odb $(COLLECTOR_PLACED)
	TOP_ODB=$< COLLECTOR_ODB=$(COLLECTOR_PLACED) $(CHECK_ENV) $(TOP_OPENROAD) scripts/check_floorplan.tcl

# A copy of the placed top with u_col2 turned R0 and one event pin moved to the
# west edge must fail the check, on those two items among the others that the
# turned copy upsets.
check-floorplan-fault: $(TOP_DIR)/3_4_detail_place.odb $(COLLECTOR_PLACED)
	@mkdir -p $(TOP_DIR)/fault
	@printf '%s\n' 'read_db $<' 'set block [ord::get_db_block]' \
		'[$$block findInst u_col2] setPlacementStatus PLACED' '[$$block findInst u_col2] setOrient R0' \
		'place_pin -pin_name {evt_data[0]} -layer Metal3 -location {0.5 100.0} -pin_size {1.0 0.2}' \
		'write_db $(TOP_DIR)/fault/bad.odb' > $(TOP_DIR)/fault/plant.tcl
	$(TOP_OPENROAD) $(TOP_DIR)/fault/plant.tcl > $(TOP_DIR)/fault/plant.log 2>&1
	! TOP_ODB=$(TOP_DIR)/fault/bad.odb COLLECTOR_ODB=$(COLLECTOR_PLACED) $(CHECK_ENV) \
		$(TOP_OPENROAD) scripts/check_floorplan.tcl > $(TOP_DIR)/fault/check.log 2>&1
	grep "^FAIL u_col2 orientation" $(TOP_DIR)/fault/check.log
	grep "^FAIL evt_data\[0\] side" $(TOP_DIR)/fault/check.log
	@echo "check-floorplan fails on the planted faults"

# CORRIDOR FAULT
# At a strap spacing of 38.0 um in place of 38.22 the column's period is no
# longer a whole number of spacings, so the grid stage must stop on a strap
# off a partition's corridors.
check-corridor-fault: $(TOP_DIR)/2_4_scan.odb
	@mkdir -p $(TOP_DIR)/faults
	! TOP_IN=$< TOP_OUT=$(TOP_DIR)/faults/corridor.odb TM2_STRAP_SPACING=38.0 \
	$(TOP_OPENROAD) $(TOP_SCRIPTS)/top_pdn.tcl > $(TOP_DIR)/faults/corridor.log 2>&1
	grep "off its corridors" $(TOP_DIR)/faults/corridor.log
	@echo "the grid stage fails on straps off the corridors"
