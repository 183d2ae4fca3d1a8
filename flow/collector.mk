# COLLECTOR PARTITION
COLLECTOR_DIR = build/tae_collector
COLLECTOR_CONFIG = flow/collector/config.mk
COLLECTOR_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tae_collector.json'))['files']))")
COLLECTOR_SDC = flow/sdc/tae_collector.sdc
COLLECTOR_SCRIPTS = flow/scripts
COLLECTOR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(COLLECTOR_CONFIG) \
	WORK_HOME=$(CURDIR)/$(COLLECTOR_DIR)/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS)
COLLECTOR_ORFS_RESULTS = $(COLLECTOR_DIR)/orfs/results/ihp-sg13g2/tae_collector/base
COLLECTOR_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
COLLECTOR_COMMON = $(COLLECTOR_SCRIPTS)/load.tcl $(COLLECTOR_SCRIPTS)/rc.tcl $(COLLECTOR_SDC)

# PLATFORM
COLLECTOR_ENV = FLOW_PLATFORM=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	FLOW_SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram FLOW_SRAMS=RM_IHPSG13_1P_512x64_c2_bm_bist

# FLOORPLAN
# Utilization is cell area over the core less the SRAM outlines and the east
# channel beside them, which is kept for the pin nets. Cell area
# grows about 18% from synthesis to repaired placement, so the core is sized
# at 45% of the synthesized area to end near the 53% target. Lengths are in
# um: the halo at the sides of each SRAM and the wider one along its pin edge,
# the gap between the two SRAMs of a row, the east channel that takes the nets
# from the signal pins down to the logic band, the margin from the SRAMs to the
# core edge, and the space from core to die. A 50 um channel overflowed in
# global routing with the 130 pin nets, and 80 um gives them 220 tracks.
COLLECTOR_FLOORPLAN = UTILIZATION=45 HALO=4.0 PIN_HALO=2.0 SRAM_GAP=6.0 EAST_CHANNEL=80.0 MARGIN=0.0 \
	CORE_SPACE=3.78 CHANNEL_DENSITY=0

# PINS
COLLECTOR_PINS = PIN_SPAN=70.0 PIN_TRACKS=2 PIN_LAYERS="Metal3 Metal5"

# POWER GRID
# Metal5 straps run over the SRAMs, where they cross the macro supply pins, and
# the TopMetal1 straps are the supply pins of the partition.
COLLECTOR_PDN = M5_WIDTH=2.0 M5_PITCH=24.0 TM1_WIDTH=2.2 TM1_PITCH=50.4

# PLACEMENT
COLLECTOR_PLACE = PLACE_DENSITY=0.62

# SCAN
# Chains sweep strips of this height (um). The first stage of the reset
# synchronizer never ends a chain.
COLLECTOR_SCAN = CHAINS=2 SCAN_STRIP=20 SYNC_FIRST_STAGE="*u_reset_sync.stage1*"

# REPAIR
COLLECTOR_REPAIR = SETUP_MARGIN=0.05 SLEW_MARGIN=20 CAP_MARGIN=20

# CLOCK TREE
# Sink clusters span at most this many um, and tree buffers stand this far
# apart. Hold is repaired with a margin that routing parasitics still eat.
COLLECTOR_CTS = CTS_DIAMETER=40 CTS_DISTANCE=150 SETUP_MARGIN=0.1 HOLD_MARGIN=0.1 SLEW_MARGIN=20 CAP_MARGIN=20

# ROUTING
# Global-route capacity kept back on each layer, as a fraction. The wider slew
# margin keeps the SRAM data inputs, each a 784 um net to four pins, under
# their 0.6 ns limit once routed.
COLLECTOR_GRT = GRT_MACRO_EXTENSION=2 GRT_ADJUST_M2=0.4 GRT_ADJUST_M3=0.2 GRT_ADJUST_UPPER=0.15 GRT_OVERFLOW_LIMIT=40 SETUP_MARGIN=0.1 HOLD_MARGIN=0.05 \
	SLEW_MARGIN=40 CAP_MARGIN=20

.PHONY: collector-synth collector-floorplan collector-place collector-route collector-gds collector-abstract collector-handoff \
	collector-abstract-fault collector-ci collector-ci-faults

# ECO
# Repair on the routed partition with extracted parasitics at sign-off's RC
# scaling, then the repaired netlist is routed again. Rerouting and detailed
# routing cost up to 0.30 ns of the slack that repair reached, which the setup
# margin allows for. At a capacitance margin of 10% one rerouted net drove
# 308 fF against 300 fF. The transition limit (ns) holds only in the ECO.
COLLECTOR_ECO = ECO_MAX_SLEW=0.9 SETUP_MARGIN=0.35 HOLD_MARGIN=0.02 SLEW_MARGIN=10 CAP_MARGIN=20 GRT_MACRO_EXTENSION=2 GRT_ADJUST_M2=0.4 GRT_ADJUST_M3=0.2 \
	GRT_ADJUST_UPPER=0.15

# SYNTHESIS
# ORFS judges its own results by date, so its folder is emptied first.
# TAPS is the RTL default of tae_collector and is never overridden here.
$(COLLECTOR_DIR)/synth.sum: FORCE
	$(call hash_inputs,$(COLLECTOR_RTL) $(COLLECTOR_CONFIG),$(COLLECTOR_RTL))

$(COLLECTOR_DIR)/1_synth.odb: $(COLLECTOR_DIR)/synth.sum
	@mkdir -p $(COLLECTOR_DIR)/logs $(COLLECTOR_DIR)/reports
	@rm -rf $(COLLECTOR_DIR)/orfs
	@start=$$(date +%s); \
	$(COLLECTOR_ORFS) synth > $(COLLECTOR_DIR)/logs/1_synth.log 2>&1 \
	|| { tail -20 $(COLLECTOR_DIR)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(COLLECTOR_DIR)/logs/times.txt
	cp $(COLLECTOR_ORFS_RESULTS)/1_synth.odb $@
	cp $(COLLECTOR_ORFS_RESULTS)/1_2_yosys.v $(COLLECTOR_DIR)/1_synth.v
	cp $(COLLECTOR_DIR)/orfs/reports/ihp-sg13g2/tae_collector/base/synth_stat.txt $(COLLECTOR_DIR)/reports/synth_stat.txt
	@sed -n 's/.*parameter *TAPS *= *\([0-9]*\).*/TAPS \1/p' rtl/tae_collector.v | tee $(COLLECTOR_DIR)/reports/synth.rpt
	@awk '/ cells$$/ {cells = $$1} /sg13g2_buf_/ {buffers += $$1} /RM_IHPSG13/ {srams += $$1} \
	END {print "cells", cells, "of them", buffers, "buffers and", srams, "SRAMs"}' $(COLLECTOR_DIR)/reports/synth_stat.txt \
	| tee -a $(COLLECTOR_DIR)/reports/synth.rpt

collector-synth: $(COLLECTOR_DIR)/1_synth.odb

# STAGES
# Each stage reads the database before it and writes its own, and reruns only
# when its script, its settings or that database change content.
COLLECTOR_STAGES = 2_1_floorplan 2_2_macros 2_3_pins 2_4_scan 2_5_pdn 3_1_global_place 3_2_scan_stitch 3_3_repair \
	4_1_cts 5_1_grt 5_2_drt 5_3_eco 5_4_drt 6_final
collector_2_1_floorplan = floorplan 1_synth $(COLLECTOR_FLOORPLAN)
collector_2_2_macros = macros 2_1_floorplan $(COLLECTOR_FLOORPLAN)
collector_2_3_pins = pins 2_2_macros $(COLLECTOR_PINS)
collector_2_4_scan = scan_replace 2_3_pins
collector_2_5_pdn = pdn 2_4_scan $(COLLECTOR_PDN)
collector_3_1_global_place = global_place 2_5_pdn $(COLLECTOR_PLACE)
collector_3_2_scan_stitch = scan_stitch 3_1_global_place $(COLLECTOR_SCAN)
collector_3_3_repair = repair 3_2_scan_stitch $(COLLECTOR_REPAIR)
collector_4_1_cts = cts 3_3_repair $(COLLECTOR_CTS)
collector_5_1_grt = grt 4_1_cts $(COLLECTOR_GRT)
collector_5_2_drt = drt 5_1_grt
collector_3_1_global_place_files = $(COLLECTOR_SCRIPTS)/spares.tcl
collector_5_1_grt_files = $(COLLECTOR_SCRIPTS)/port_diodes.tcl
collector_5_2_drt_files = $(COLLECTOR_SCRIPTS)/decap.tcl
collector_5_3_eco = eco 5_2_drt $(COLLECTOR_ECO)
# The router's three rounds of diode repair left one net over the ratio after
# the ECO's route in R13, R18 and R19, so up to three more rounds follow, and
# the stage stops if a net is left.
collector_5_4_drt = eco_drt 5_3_eco ANTENNA_ROUNDS=3
collector_5_4_drt_files = $(COLLECTOR_SCRIPTS)/drt.tcl $(COLLECTOR_SCRIPTS)/decap.tcl $(COLLECTOR_SCRIPTS)/antennas.tcl
# The kit's fill left Metal2 at 28.6% and Metal3 at 33.9% of the partition
# against a global 35%: in the logic band the gaps between routes are too
# narrow for its 5 x 2 um shapes at 1.2 um spacing. flow/fill_rules.json adds
# smaller shapes down to the 1 um minimum filler width, at the 0.42 um filler
# spacing of the kit's own rules (M2Fil.b, M3Fil.b); the routed databases'
# extraction is unchanged.
#
# The top's horizontal TopMetal2 supply straps cross each partition at the
# strap spacing and width of flow/common.mk, centred at q/2 + j spacings, so
# the partition fills TopMetal2 only outside a corridor along each strap, and
# writes the corridors to 6_final.corridors. The clearance on each side is
# the 3.0 um that the kit's deck asks from TopMetal2 fill to drawn TopMetal2
# (TM2Fil.c) and 0.5 um more. The 19.22 um between corridors take a row of the
# kit's largest filler (10 um, TM2Fil.a1) and a row of 5 um shapes (TM2Fil.a),
# 3 um apart (TM2Fil.b), from flow/fill_rules.json. The fill must reach the
# global density bounds of TM2.c and TM2.d.
COLLECTOR_STRAPS = FLOW_STRAP_LAYER=TopMetal2 FLOW_STRAP_PITCH=$(TM2_STRAP_SPACING) FLOW_STRAP_WIDTH=$(TM2_STRAP_WIDTH) \
	FLOW_STRAP_CLEARANCE=3.5 FLOW_STRAP_DENSITY_MIN=0.25 FLOW_STRAP_DENSITY_MAX=0.70
collector_6_final = final 5_4_drt FLOW_FILL_RULES=$(FILL_RULES) $(COLLECTOR_STRAPS)
collector_6_final_files = $(FILL_RULES)

define collector_stage
$(COLLECTOR_DIR)/$(1).sum: FORCE $(COLLECTOR_DIR)/$(word 2,$(collector_$(1))).odb
	$$(call hash_inputs,$(COLLECTOR_SCRIPTS)/$(word 1,$(collector_$(1))).tcl $(collector_$(1)_files) $(COLLECTOR_COMMON) \
	$(COLLECTOR_DIR)/$(word 2,$(collector_$(1))).odb,$(wordlist 3,99,$(collector_$(1))))

$(COLLECTOR_DIR)/$(1).odb: $(COLLECTOR_DIR)/$(1).sum
	@mkdir -p $(COLLECTOR_DIR)/logs $(COLLECTOR_DIR)/reports
	@start=$$$$(date +%s); \
	$(COLLECTOR_ENV) $(wordlist 3,99,$(collector_$(1))) FLOW_SDC=$(COLLECTOR_SDC) \
	FLOW_IN=$(COLLECTOR_DIR)/$(word 2,$(collector_$(1))).odb FLOW_OUT=$$@ FLOW_REPORT=$(COLLECTOR_DIR)/reports/$(1).rpt \
	$(COLLECTOR_OPENROAD) $(COLLECTOR_SCRIPTS)/$(word 1,$(collector_$(1))).tcl > $(COLLECTOR_DIR)/logs/$(1).log 2>&1 \
	|| { tail -20 $(COLLECTOR_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(COLLECTOR_DIR)/logs/times.txt
endef
$(foreach stage,$(COLLECTOR_STAGES),$(eval $(call collector_stage,$(stage))))

collector-floorplan: $(COLLECTOR_DIR)/2_5_pdn.odb

# PLACED PARTITION
$(COLLECTOR_DIR)/3_place.odb: $(COLLECTOR_DIR)/3_3_repair.odb
	cp $< $@

$(COLLECTOR_DIR)/reports/place.rpt: $(COLLECTOR_DIR)/3_place.odb $(COLLECTOR_SCRIPTS)/report.tcl $(COLLECTOR_COMMON)
	$(COLLECTOR_ENV) FLOW_SDC=$(COLLECTOR_SDC) FLOW_IN=$< FLOW_REPORT=$@ FLOW_IMAGE=$(COLLECTOR_DIR)/reports/place.png \
	QT_QPA_PLATFORM=offscreen $(COLLECTOR_OPENROAD) $(COLLECTOR_SCRIPTS)/report.tcl > $(COLLECTOR_DIR)/logs/report.log 2>&1 \
	|| { tail -20 $(COLLECTOR_DIR)/logs/report.log; exit 1; }
	@head -14 $@

collector-place: $(COLLECTOR_DIR)/reports/place.rpt

# GDS
# KLayout streams the final DEF with the kit's cells and SRAM merged in. The
# technology file finds its LEFs relative to the DEF's folder. A few of the
# SRAM's bit-cell tap and edge cells are empty in the kit's GDS, so the
# streamer is told to allow those.
COLLECTOR_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
COLLECTOR_GDS_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

$(COLLECTOR_DIR)/klayout.lyt: $(COLLECTOR_LEFS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	--output $@ --lef-files $(COLLECTOR_LEFS) --reference-dir $(COLLECTOR_DIR) \
	--map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > $(COLLECTOR_DIR)/logs/klayout_tech.log 2>&1

$(COLLECTOR_DIR)/6_final.gds: $(COLLECTOR_DIR)/6_final.odb $(COLLECTOR_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=tae_collector -rd in_def=$(COLLECTOR_DIR)/6_final.def \
	-rd in_files="$(COLLECTOR_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(COLLECTOR_DIR)/klayout.lyt \
	-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(COLLECTOR_DIR)/logs/gds.log 2>&1 \
	|| { tail -20 $(COLLECTOR_DIR)/logs/gds.log; rm -f $@; exit 1; }

collector-route: $(COLLECTOR_DIR)/6_final.odb
collector-gds: $(COLLECTOR_DIR)/6_final.gds

# ABSTRACT
# The hand-off views come from the routed partition: LEF, a timing view for
# each corner (each written in a session of its own), netlist, SPEF and SDC.
# CI builds the top from views of the partition after its clock tree, with
# estimated parasitics, because routing takes longer than CI allows.
COLLECTOR_ABSTRACT = $(COLLECTOR_DIR)/abstract
COLLECTOR_ABSTRACT_SOURCE ?= 6_final
COLLECTOR_VIEW_SOURCES = $(COLLECTOR_DIR)/$(COLLECTOR_ABSTRACT_SOURCE).odb $(COLLECTOR_SCRIPTS)/abstract.tcl \
	$(COLLECTOR_SCRIPTS)/lef_antenna.py $(COLLECTOR_COMMON)
COLLECTOR_VIEW_SPEF = $(if $(filter 6_final,$(COLLECTOR_ABSTRACT_SOURCE)),FLOW_SPEF=$(COLLECTOR_DIR)/6_final.spef)

$(COLLECTOR_ABSTRACT)/tae_collector_%.lib: $(COLLECTOR_VIEW_SOURCES)
	@mkdir -p $(COLLECTOR_ABSTRACT) $(COLLECTOR_DIR)/logs
	$(COLLECTOR_ENV) FLOW_SDC=$(COLLECTOR_SDC) FLOW_IN=$< FLOW_CORNERS=$* FLOW_ABSTRACT=$(COLLECTOR_ABSTRACT) \
	$(COLLECTOR_VIEW_SPEF) $(if $(filter slow,$*),FLOW_LEF=$(COLLECTOR_ABSTRACT)/tae_collector.lef) \
	$(COLLECTOR_OPENROAD) $(COLLECTOR_SCRIPTS)/abstract.tcl > $(COLLECTOR_DIR)/logs/abstract_$*.log 2>&1 \
	|| { tail -20 $(COLLECTOR_DIR)/logs/abstract_$*.log; exit 1; }

$(COLLECTOR_ABSTRACT)/tae_collector.lef: $(COLLECTOR_ABSTRACT)/tae_collector_slow.lib

$(COLLECTOR_ABSTRACT)/tae_collector.%: $(COLLECTOR_DIR)/6_final.%
	@mkdir -p $(COLLECTOR_ABSTRACT)
	cp $< $@

$(COLLECTOR_ABSTRACT)/tae_collector.sdc: $(COLLECTOR_SDC)
	@mkdir -p $(COLLECTOR_ABSTRACT)
	cp $< $@

collector-abstract: $(foreach corner,slow fast typ,$(COLLECTOR_ABSTRACT)/tae_collector_$(corner).lib) \
	$(COLLECTOR_ABSTRACT)/tae_collector.lef

collector-handoff: collector-abstract $(foreach view,v spef sdc gds,$(COLLECTOR_ABSTRACT)/tae_collector.$(view))

# The LEF's antenna figures must stop on a pin whose net the DEF has lost.
collector-abstract-fault: $(COLLECTOR_ABSTRACT)/tae_collector.lef
	@mkdir -p $(COLLECTOR_FAULTS)
	cp $< $(COLLECTOR_FAULTS)/antenna.lef
	sed '/^PINS/,/^END PINS/ s/+ NET ang_bin\[0\] /+ NET ang_bin_lost /' $(COLLECTOR_ABSTRACT)/tae_collector_antenna.def \
	> $(COLLECTOR_FAULTS)/antenna.def
	! python3 $(COLLECTOR_SCRIPTS)/lef_antenna.py $(COLLECTOR_FAULTS)/antenna.lef $(COLLECTOR_FAULTS)/antenna.def \
	$(wordlist 1,3,$(COLLECTOR_LEFS)) > $(COLLECTOR_FAULTS)/antenna.log 2>&1
	grep "net ang_bin_lost of pin ang_bin\[0\] is missing" $(COLLECTOR_FAULTS)/antenna.log

# CI
# The flow through scan stitching, then the checks: every endpoint constrained,
# the SRAMs legal and every supply pin on its net. A constraint that names
# nothing already stops the first stage that reads the SDC.
COLLECTOR_CHECK = $(COLLECTOR_ENV) $(COLLECTOR_OPENROAD) $(COLLECTOR_SCRIPTS)/check.tcl

collector-ci: $(COLLECTOR_DIR)/3_2_scan_stitch.odb
	FLOW_SDC=$(COLLECTOR_SDC) FLOW_IN=$< FLOW_REPORT=$(COLLECTOR_DIR)/reports/check.rpt \
	$(COLLECTOR_CHECK) > $(COLLECTOR_DIR)/logs/check.log 2>&1 || { cat $(COLLECTOR_DIR)/reports/check.rpt; exit 1; }
	@tail -1 $(COLLECTOR_DIR)/reports/check.rpt

# A scratch copy of each input with one planted fault must fail the checks and
# name the fault: a port name that matches nothing, outputs without a budget,
# an SRAM off the grid and on its neighbour, and a cell off its supply.
COLLECTOR_FAULTS = $(COLLECTOR_DIR)/faults

collector-ci-faults: $(COLLECTOR_DIR)/3_2_scan_stitch.odb
	@mkdir -p $(COLLECTOR_FAULTS)
	sed 's/smp_valid/smp_vld/' $(COLLECTOR_SDC) > $(COLLECTOR_FAULTS)/nomatch.sdc
	! FLOW_SDC=$(COLLECTOR_FAULTS)/nomatch.sdc FLOW_IN=$< FLOW_REPORT=$(COLLECTOR_FAULTS)/nomatch.rpt \
	$(COLLECTOR_CHECK) > $(COLLECTOR_FAULTS)/nomatch.log 2>&1
	grep "port 'smp_vld' not found" $(COLLECTOR_FAULTS)/nomatch.log
	grep -v 'bin_valid bin_index' $(COLLECTOR_SDC) > $(COLLECTOR_FAULTS)/unconstrained.sdc
	! FLOW_SDC=$(COLLECTOR_FAULTS)/unconstrained.sdc FLOW_IN=$< FLOW_REPORT=$(COLLECTOR_FAULTS)/unconstrained.rpt \
	$(COLLECTOR_CHECK) > $(COLLECTOR_FAULTS)/unconstrained.log 2>&1
	grep "unconstrained endpoints" $(COLLECTOR_FAULTS)/unconstrained.rpt
	for fault in macro supply; do \
	FAULT=$$fault FLOW_IN=$< FLOW_OUT=$(COLLECTOR_FAULTS)/$$fault.odb \
	$(COLLECTOR_OPENROAD) $(COLLECTOR_SCRIPTS)/check_faults.tcl > $(COLLECTOR_FAULTS)/$$fault.log 2>&1 || exit 1; \
	! FLOW_SDC=$(COLLECTOR_SDC) FLOW_IN=$(COLLECTOR_FAULTS)/$$fault.odb FLOW_REPORT=$(COLLECTOR_FAULTS)/$$fault.rpt \
	$(COLLECTOR_CHECK) >> $(COLLECTOR_FAULTS)/$$fault.log 2>&1 || exit 1; \
	done
	grep "off the manufacturing grid" $(COLLECTOR_FAULTS)/macro.rpt
	grep "overlaps" $(COLLECTOR_FAULTS)/macro.rpt
	grep "on no supply net" $(COLLECTOR_FAULTS)/supply.rpt
	@echo "collector-ci fails on every planted fault"
