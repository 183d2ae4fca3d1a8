# FLAT TIMING
# The top's netlist is timed with the partition's netlist and SPEF at all four
# instances, for every mode and corner. A SPEF variable names its corner by %.
FLAT_DIR = build/flat
FLAT_OUT ?= $(FLAT_DIR)
FLAT_DEV = $(FLAT_DIR)/dev
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= slow fast
FLAT_THREADS ?= 2
FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(FLAT_THREADS) -exit

# INPUTS
# FLAT_STANDINS=1 times netlists and estimated parasitics of the placed
# databases until the final files exist.
ifeq ($(FLAT_STANDINS),1)
FLAT_TOP_NETLIST = $(FLAT_DEV)/mocoa_tae.v
FLAT_TOP_SPEF = $(FLAT_DEV)/mocoa_tae_%.spef
FLAT_PARTITION_NETLIST = $(FLAT_DEV)/tae_collector.v
FLAT_PARTITION_SPEF = $(FLAT_DEV)/tae_collector_%.spef
FLAT_INPUTS = flat-dev
endif
# The flow extracts once, at the kit's nominal RC, so both corners read the
# same SPEF. Sign-off writes that nominal extraction once for each corner,
# with the capacitance unit scaled (1.12 pF at slow, 0.88 at fast), for
# maximum and minimum RC. FLAT_PARASITICS=signoff reads those files from the
# last sign-off run of each level, named by the corner's cell view; make
# signoff runs the check so, after both sign-off runs.
ifeq ($(FLAT_PARASITICS),signoff)
FLAT_SPEF_KEY_slow = slow_1p08V_125C
FLAT_SPEF_KEY_fast = fast_1p32V_m40C
FLAT_SPEF_KEY_typ = typ_1p20V_25C
FLAT_TOP_SPEF = build/signoff/mocoa_tae/parasitics/%.spef
FLAT_PARTITION_SPEF = build/signoff/tae_collector/parasitics/%.spef
endif
FLAT_TOP_NETLIST ?= build/mocoa_tae/6_final.v
FLAT_TOP_SPEF ?= build/mocoa_tae/6_final.spef
FLAT_PARTITION_NETLIST ?= build/tae_collector/6_final.v
FLAT_PARTITION_SPEF ?= build/tae_collector/6_final.spef

# LIBRARIES
FLAT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLAT_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLAT_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLAT_CELL_VIEW_slow = slow_1p08V_125C
FLAT_CELL_VIEW_fast = fast_1p32V_m40C
FLAT_CELL_VIEW_typ = typ_1p20V_25C
FLAT_SRAM_VIEW_slow = slow_1p08V_125C
FLAT_SRAM_VIEW_fast = fast_1p32V_m55C
FLAT_SRAM_VIEW_typ = typ_1p20V_25C
flat_spef_key = $(or $(FLAT_SPEF_KEY_$(1)),$(1))
flat_libs = $(FLAT_PLATFORM)/lib/sg13g2_stdcell_$(FLAT_CELL_VIEW_$(1)).lib \
	$(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_DIR)/lib/$(sram)_$(FLAT_SRAM_VIEW_$(1)).lib)

.PHONY: check-flat check-flat-fault check-flat-scan-fault flat-dev clock-insertion

# RUNS
# Arguments: mode, corner. The script exits with 2 on a timing or annotation
# failure. Any other failure to finish is an error of the run.
define flat_run
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call flat_libs,$(2))" $(if $(FLAT_SDC_EXTRA),FLAT_SDC_EXTRA=$(FLAT_SDC_EXTRA)) \
	$(if $(FLAT_ARRIVALS),FLAT_ARRIVALS=$(FLAT_ARRIVALS)) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst %,$(call flat_spef_key,$(2)),$(FLAT_TOP_SPEF)) \
	FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(subst %,$(call flat_spef_key,$(2)),$(FLAT_PARTITION_SPEF)) \
	FLAT_REPORT=$(FLAT_OUT)/$(1)_$(2).rpt FLAT_SUMMARY=$(FLAT_OUT)/summary.txt \
	$(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_OUT)/$(1)_$(2).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 2 ]; then \
	echo "flat $(1) $(2): ERROR $$(grep -m 1 '^Error' $(FLAT_OUT)/$(1)_$(2).log)" >> $(FLAT_OUT)/summary.txt; fi

endef

check-flat: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.rpt $(FLAT_OUT)/*.log $(FLAT_OUT)/summary.txt
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner))))
	@cat $(FLAT_OUT)/summary.txt
	@runs=$$(grep -c '^flat ' $(FLAT_OUT)/summary.txt); failed=$$(grep -c -v ': PASS$$' $(FLAT_OUT)/summary.txt); \
	if [ $$runs -eq $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))) ] && [ $$failed -eq 0 ]; then echo "check-flat: PASS"; \
	else echo "check-flat: FAIL, $$failed of $$runs runs"; exit 1; fi

# STAND-INS
# The placed databases are read as they stand and never rebuilt from here. No
# SDC is loaded, because the estimate leaves out the nets of ideal clocks.
# Both corners share one RC table, so the two SPEF files are the same.
FLAT_PARTITION_DB = build/tae_collector/3_place.odb
FLAT_TOP_DB = build/mocoa_tae/3_4_detail_place.odb

# Arguments: design, database, extra Liberty views by corner.
define flat_export
	@test -f $(2) || { echo "FAIL $(2) is missing"; exit 1; }
	@printf '%s\n' "define_corners slow fast" \
	$(foreach corner,slow fast,$(foreach lib,$(call flat_libs,$(corner)) $(call $(3),$(corner)),"read_liberty -corner $(corner) $(lib)")) \
	"read_db $(2)" "source $(FLAT_PLATFORM)/setRC.tcl" \
	"estimate_parasitics -placement -spef_file $(FLAT_DEV)/$(1).spef" "write_verilog $(FLAT_DEV)/$(1).v" \
	> $(FLAT_DEV)/$(1).tcl
	$(FLAT_OPENROAD) $(FLAT_DEV)/$(1).tcl > $(FLAT_DEV)/$(1).log 2>&1 || { tail -20 $(FLAT_DEV)/$(1).log; exit 1; }
endef

flat_partition_views = $(COLLECTOR_VIEWS)/tae_collector_$(1).lib

flat-dev:
	@mkdir -p $(FLAT_DEV)
	$(call flat_export,tae_collector,$(FLAT_PARTITION_DB),)
	$(call flat_export,mocoa_tae,$(FLAT_TOP_DB),flat_partition_views)

# PLANTED FAULT
# The top's slow SPEF loses every net that touches u_col3, as if the
# extraction had skipped that instance. The run must fail on the nets left
# without parasitics.
FLAT_FAULT = $(FLAT_DIR)/fault

check-flat-fault: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_FAULT)
	awk '/^\*D_NET/ {inside = 1; keep = 1; block = ""} \
	inside {block = block $$0 "\n"; if (/u_col3:/) keep = 0; if (/^\*END/) {inside = 0; if (keep) printf "%s", block}; next} \
	{print}' $(subst %,slow,$(FLAT_TOP_SPEF)) > $(FLAT_FAULT)/mocoa_tae_slow.spef
	@echo "nets dropped: $$(( $$(grep -c '^\*D_NET' $(subst %,slow,$(FLAT_TOP_SPEF))) - $$(grep -c '^\*D_NET' $(FLAT_FAULT)/mocoa_tae_slow.spef) ))"
	test $$(grep -c 'u_col3:' $(FLAT_FAULT)/mocoa_tae_slow.spef) -eq 0
	! $(MAKE) --no-print-directory check-flat FLAT_INPUTS= FLAT_OUT=$(FLAT_FAULT)/run FLAT_MODES=func FLAT_CORNERS=slow \
		FLAT_TOP_SPEF=$(FLAT_FAULT)/mocoa_tae_%.spef > $(FLAT_FAULT)/check.log 2>&1
	grep -E '^flat func slow setup: .*FAIL.* [1-9][0-9]* (unannotated|partially annotated) drivers' $(FLAT_FAULT)/check.log
	grep -m 3 -E '^(unannotated|partial) .*u_col3/' $(FLAT_FAULT)/run/func_slow.rpt
	@echo "check-flat fails on the planted fault"

# A scan_en budget of 39 ns of the tester's 40 ns period must fail the shift
# run on scan_en's own setup slack.
check-flat-scan-fault: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_FAULT)
	echo 'set_input_delay -clock clk -max 39.0 [get_ports scan_en]' > $(FLAT_FAULT)/scan_en.sdc
	! $(MAKE) --no-print-directory check-flat FLAT_INPUTS= FLAT_OUT=$(FLAT_FAULT)/scan_run FLAT_MODES=shift FLAT_CORNERS=slow \
		FLAT_SDC_EXTRA=$(CURDIR)/$(FLAT_FAULT)/scan_en.sdc > $(FLAT_FAULT)/scan_check.log 2>&1
	grep -E '^flat shift slow setup: .*FAIL.*scan_en setup slack -' $(FLAT_FAULT)/scan_check.log
	@echo "check-flat fails on the planted scan_en budget"

# CLOCK INSERTION
# The clock arrivals of the integration notes (Clocks): check-flat's func runs
# at each corner with FLAT_ARRIVALS set, with sign-off's extraction as make
# signoff reads it. Their timing verdicts are check-flat's and are not judged
# here; a run that writes no arrivals fails.
FLAT_INSERTION = $(FLAT_DIR)/insertion

clock-insertion:
	@mkdir -p $(FLAT_INSERTION)
	@rm -f $(FLAT_INSERTION)/arrivals.txt
	-@$(MAKE) --no-print-directory check-flat FLAT_OUT=$(FLAT_INSERTION) FLAT_MODES=func FLAT_CORNERS="slow typ fast" \
		FLAT_PARASITICS=signoff FLAT_ARRIVALS=$(CURDIR)/$(FLAT_INSERTION)/arrivals.txt > $(FLAT_INSERTION)/check.log 2>&1
	@test -f $(FLAT_INSERTION)/arrivals.txt || { echo "FAIL no arrivals written"; tail -5 $(FLAT_INSERTION)/check.log; exit 1; }
	@cat $(FLAT_INSERTION)/arrivals.txt
	@test $$(grep -c ' registers ' $(FLAT_INSERTION)/arrivals.txt) -eq 9 && test $$(grep -c ' clk pin ' $(FLAT_INSERTION)/arrivals.txt) -eq 12 \
		|| { echo "FAIL arrivals missing for a corner"; exit 1; }
