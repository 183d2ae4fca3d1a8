# STRICT ANTENNA CHECK
# The kit's antenna deck credits a driver's diffusion to a gate also where
# only a higher metal joins them, so the inputs of SRAMs and of the
# partitions, whose abstracts carry no antenna values to the router, can pass
# it and sign-off while the wire below is etched with no discharge path. This
# check runs a copy of the kit's deck that credits only a diode on the same
# part of the net (sign-off's closing notes, ihp-sg13g2) on both levels' GDS.
# A gate passes up to a cumulative ratio of 220, which those notes allow to
# stand against the rule's 200; any other antenna marker fails.
ANTENNA_DIR ?= build/antenna
ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DECK = $(ANTENNA_DIR)/strict.drc
ANTENNA_THREADS ?= 2
ANTENNA_SCRIPT = $(PYTHON_EXE) scripts/check_antenna_strict.py
ANTENNA_LINES = grep -E '^(FAIL|ok|nets over|antenna strict)'
ANTENNA_GDS_tae_collector ?= $(COLLECTOR_DIR)/6_final.gds
ANTENNA_GDS_mocoa_tae ?= $(TOP_DIR)/6_final.gds

# $(1) GDS, $(2) top cell, $(3) report and log stem. The deck reads paths
# from the GDS's folder, so both are absolute.
define antenna_run
timeout 60m klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3)).lyrdb \
	-rd threads=$(ANTENNA_THREADS) > $(3).log 2>&1
endef

.PHONY: check-antenna-strict check-antenna-strict-fault

$(ANTENNA_DECK): $(ANTENNA_KIT_DECK) scripts/check_antenna_strict.py
	@mkdir -p $(@D)
	@$(ANTENNA_SCRIPT) deck $< $@

# Both levels are judged before the target fails, so that one report shows
# every miss.
check-antenna-strict: $(ANTENNA_DECK)
	@status=0; \
	for level in tae_collector mocoa_tae; do \
		gds=$$([ $$level = tae_collector ] && echo $(ANTENNA_GDS_tae_collector) || echo $(ANTENNA_GDS_mocoa_tae)); \
		rm -f $(ANTENNA_DIR)/$$level.lyrdb; \
		$(call antenna_run,$$gds,$$level,$(ANTENNA_DIR)/$$level) || { echo "FAIL deck run on $$gds"; status=1; }; \
		echo "$$level:"; \
		$(ANTENNA_SCRIPT) judge $(ANTENNA_DIR)/$$level.lyrdb $(ANTENNA_DIR)/$$level.log > $(ANTENNA_DIR)/$$level.judge 2>&1 \
			|| status=1; \
		$(ANTENNA_LINES) $(ANTENNA_DIR)/$$level.judge || tail -5 $(ANTENNA_DIR)/$$level.judge; \
	done; exit $$status

# FAULTS
# A missing report must fail, a deck whose edits don't apply must fail, and a
# one-cell layout whose inverter input carries 120 um2 of Metal1 and no diode
# must fail as a gate over the limit.
ANTENNA_FAULTS = $(ANTENNA_DIR)/fault
ANTENNA_STDCELL_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds

check-antenna-strict-fault: $(ANTENNA_DECK)
	@mkdir -p $(ANTENNA_FAULTS)
	! $(ANTENNA_SCRIPT) judge $(ANTENNA_FAULTS)/missing.lyrdb $(ANTENNA_FAULTS)/missing.log > $(ANTENNA_FAULTS)/missing.judge 2>&1
	grep "^FAIL no file" $(ANTENNA_FAULTS)/missing.judge
	! $(ANTENNA_SCRIPT) deck $(ANTENNA_DECK) $(ANTENNA_FAULTS)/twice.drc > $(ANTENNA_FAULTS)/twice.log 2>&1
	grep "^FAIL deck edit" $(ANTENNA_FAULTS)/twice.log
	$(ANTENNA_SCRIPT) plant $(ANTENNA_STDCELL_GDS) $(ANTENNA_FAULTS)/planted.gds antenna_fault
	$(call antenna_run,$(ANTENNA_FAULTS)/planted.gds,antenna_fault,$(ANTENNA_FAULTS)/planted)
	! $(ANTENNA_SCRIPT) judge $(ANTENNA_FAULTS)/planted.lyrdb $(ANTENNA_FAULTS)/planted.log > $(ANTENNA_FAULTS)/planted.judge
	$(ANTENNA_LINES) $(ANTENNA_FAULTS)/planted.judge
	grep "^FAIL net in antenna_fault: cumulative ratio [0-9.]*, over 200 from Metal1" $(ANTENNA_FAULTS)/planted.judge
	@echo "check-antenna-strict fails on every planted fault"
