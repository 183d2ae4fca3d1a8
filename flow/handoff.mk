# HAND-OFF
# The views that chip integration takes from each level, in one folder with a
# manifest. The routed builds and the last sign-off runs are read as they
# stand and never rebuilt from here (make collector-handoff top-gds, then make
# signoff), so they are not named as prerequisites. A view that cannot be
# gathered is left out, and the manifest then fails on it.
HANDOFF_DIR ?= build/handoff
HANDOFF_COLLECTOR ?= $(COLLECTOR_VIEWS)
HANDOFF_TOP ?= $(TOP_DIR)
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift bist
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_MANIFEST = python3 scripts/handoff_manifest.py

# EXPECTED VIEWS
# FILE:LEVEL:KIND:CORNER:MODE, with - where a view has no corner or mode. The
# mode files source the level's base SDC, which comes along as mode "base".
handoff_views = $(1)/$(1).gds:$(1):gds:-:- $(1)/$(1).lef:$(1):lef:-:- $(1)/$(1).v:$(1):netlist:-:- \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib:$(1):liberty:$(corner):-) \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef:$(1):spef:$(corner):-) \
	$(1)/$(1).sdc:$(1):sdc:-:base $(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc:$(1):sdc:-:$(mode))
HANDOFF_VIEWS = $(call handoff_views,tae_collector) $(call handoff_views,mocoa_tae)
HANDOFF_FILES = $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(firstword $(subst :, ,$(view))))

.PHONY: handoff handoff-views

handoff:
	@$(MAKE) --no-print-directory -k handoff-views || echo "handoff: some views were not gathered"
	$(HANDOFF_MANIFEST) $(HANDOFF_DIR) $(HANDOFF_VIEWS)

handoff-views: $(HANDOFF_FILES)

# PARTITION
# The partition's abstract target builds its GDS, LEF, netlist and Liberty.
$(addprefix $(HANDOFF_DIR)/tae_collector/tae_collector.,gds lef v): $(HANDOFF_DIR)/tae_collector/tae_collector.%: FORCE
	@mkdir -p $(@D)
	cp $(HANDOFF_COLLECTOR)/tae_collector.$* $@

$(HANDOFF_DIR)/tae_collector/tae_collector_%.lib: FORCE
	@mkdir -p $(@D)
	cp $(HANDOFF_COLLECTOR)/tae_collector_$*.lib $@

# TOP
$(addprefix $(HANDOFF_DIR)/mocoa_tae/mocoa_tae.,gds v): $(HANDOFF_DIR)/mocoa_tae/mocoa_tae.%: FORCE
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/6_final.$* $@

# The top's timing views are read in func mode, from a copy of its SDC without
# the clock ports' driving cell, which the timing model would count into every
# arc. Each corner is written in a session of its own, and the slow one writes
# the LEF too.
HANDOFF_TOP_SDC = $(HANDOFF_LOGS)/mocoa_tae_abstract.sdc

$(HANDOFF_TOP_SDC): flow/sdc/mocoa_tae.sdc
	@mkdir -p $(@D)
	sed -e '1i set sdc_mode func' -e '/^set_driving_cell .*\[get_ports {clk pclk tck}\]$$/d' $< > $@
	@test $$(wc -l < $<) -eq $$(wc -l < $@) || { echo "$<: no driving cell line for the clock ports"; rm -f $@; exit 1; }

$(HANDOFF_DIR)/mocoa_tae/mocoa_tae_%.lib: $(HANDOFF_TOP_SDC) FORCE
	@mkdir -p $(@D)
	TOP_IN=$(HANDOFF_TOP)/6_final.odb FLOW_SPEF=$(HANDOFF_TOP)/6_final.spef FLOW_SDC=$(HANDOFF_TOP_SDC) FLOW_CORNERS=$* \
	COLLECTOR_VIEWS=$(HANDOFF_COLLECTOR) FLOW_ABSTRACT=$(@D) $(if $(filter slow,$*),FLOW_LEF=$(@D)/mocoa_tae.lef) \
	$(HANDOFF_OPENROAD) $(TOP_SCRIPTS)/top_abstract.tcl > $(HANDOFF_LOGS)/mocoa_tae_$*.log 2>&1 \
	|| { tail -20 $(HANDOFF_LOGS)/mocoa_tae_$*.log; rm -f $@; exit 1; }

$(HANDOFF_DIR)/mocoa_tae/mocoa_tae.lef: $(HANDOFF_DIR)/mocoa_tae/mocoa_tae_slow.lib

# PARASITICS
# The flow extracts once, at the kit's nominal RC. Each corner's SPEF is
# sign-off's extraction from the level's last sign-off run, which must have
# judged the GDS in this folder: sign-off lists the hash of every input.
HANDOFF_EXTRACTION_slow = slow_1p08V_125C
HANDOFF_EXTRACTION_typ = typ_1p20V_25C
HANDOFF_EXTRACTION_fast = fast_1p32V_m40C
HANDOFF_SAME_LAYOUT = python3 -c 'import hashlib, json, sys; \
	digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	sys.exit(0 if digest in json.load(open(sys.argv[1]))["inputs"].values() else sys.argv[1] + " judged another GDS than " + sys.argv[2])'

$(HANDOFF_DIR)/%.spef: FORCE
	@mkdir -p $(@D)
	$(HANDOFF_SAME_LAYOUT) $(HANDOFF_SIGNOFF)/$(*D)/report.json $(HANDOFF_DIR)/$(*D)/$(*D).gds
	cp $(HANDOFF_SIGNOFF)/$(*D)/parasitics/$(HANDOFF_EXTRACTION_$(lastword $(subst _, ,$(*F)))).spef $@

# CONSTRAINTS
$(HANDOFF_DIR)/%.sdc: FORCE
	@mkdir -p $(@D)
	cp flow/sdc/$(*F).sdc $@
