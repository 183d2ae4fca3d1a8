# WINDOW DENSITY OVER THE NOTCH
# The kit's density deck divides each 800 x 800 um window by its whole area,
# so the windows that cover the notch fail at the top although the notch
# belongs to another block. This check places the deck's windows on the top's
# outline and judges every window that the notch cuts by its part inside the
# L. Windows clear of the notch remain sign-off's.
DENSITY_DIR ?= build/density
DENSITY_GDS ?= $(TOP_DIR)/6_final.gds
DENSITY_OUTLINE ?= $(TOP_DIR)/6_final.outline
DENSITY_THREADS ?= 2
DENSITY_SCRIPT = $(PYTHON_EXE) scripts/check_window_density.py
DENSITY_CHECK = timeout 30m $(DENSITY_SCRIPT) --threads $(DENSITY_THREADS)
DENSITY_LINES = grep -E '^(FAIL|ok|windows|run time|window density)'

.PHONY: check-window-density check-window-density-fault

check-window-density:
	@mkdir -p $(DENSITY_DIR)
	@$(DENSITY_CHECK) $(DENSITY_GDS) mocoa_tae $(DENSITY_OUTLINE) > $(DENSITY_DIR)/mocoa_tae.log 2>&1; status=$$?; \
	$(DENSITY_LINES) $(DENSITY_DIR)/mocoa_tae.log || tail -5 $(DENSITY_DIR)/mocoa_tae.log; exit $$status

# FAULTS
# A missing GDS and a deck whose M*Fil.h range the check can't read must
# fail. A copy of the GDS without the top's Metal3 fill in the window
# (1600, 1188.28) to (2400, 1988.28) um must fail M3Fil.h there (R19: 49.3%
# down to 23.7% of the window's part in the L), and a planted 55% limit on
# M5Fil.k must fail too. The deck copy sits beside links to the kit's rule
# values, since the deck finds them relative to its own folder.
DENSITY_FAULTS = $(DENSITY_DIR)/fault
DENSITY_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DENSITY_FAULT_DECKS = $(DENSITY_FAULTS)/klayout/tech/drc/rule_decks
DENSITY_FAULT_WINDOW = 1600,1188.28,2400,1988.28
DENSITY_FAULT_MARK = (1600.00, 1188.28) to (2400.00, 1988.28)

check-window-density-fault:
	@mkdir -p $(DENSITY_FAULT_DECKS) $(DENSITY_FAULTS)/klayout/python/sg13g2_pycell_lib
	! $(DENSITY_CHECK) $(DENSITY_FAULTS)/missing.gds mocoa_tae $(DENSITY_OUTLINE) > $(DENSITY_FAULTS)/missing.log 2>&1
	grep "^FAIL no file" $(DENSITY_FAULTS)/missing.log
	ln -sf $(DENSITY_KIT)/tech/drc/rule_decks/sg13g2_tech_default.json $(DENSITY_FAULT_DECKS)/
	ln -sf $(DENSITY_KIT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json $(DENSITY_FAULTS)/klayout/python/sg13g2_pycell_lib/
	sed 's/with_density_backup(0\.0\.\.mfil_h_val,/with_density_backup(0.0..(mfil_h_val + 0.01),/' \
		$(DENSITY_KIT)/tech/drc/rule_decks/density.drc > $(DENSITY_FAULT_DECKS)/density.drc
	! $(DENSITY_CHECK) --deck $(DENSITY_FAULT_DECKS)/density.drc $(DENSITY_GDS) mocoa_tae $(DENSITY_OUTLINE) \
		> $(DENSITY_FAULTS)/deck.log 2>&1
	grep "^FAIL deck .* not understood" $(DENSITY_FAULTS)/deck.log
	$(DENSITY_SCRIPT) --strip-fill 30/22 --window $(DENSITY_FAULT_WINDOW) --write $(DENSITY_FAULTS)/stripped.gds \
		$(DENSITY_GDS) mocoa_tae
	! $(DENSITY_CHECK) --limit M5Fil.k=55 $(DENSITY_FAULTS)/stripped.gds mocoa_tae $(DENSITY_OUTLINE) \
		> $(DENSITY_FAULTS)/stripped.log 2>&1
	$(DENSITY_LINES) $(DENSITY_FAULTS)/stripped.log
	grep "^FAIL M3Fil.h [0-9.]*% at $(DENSITY_FAULT_MARK)" $(DENSITY_FAULTS)/stripped.log
	grep "^FAIL M5Fil.k [0-9.]*% at " $(DENSITY_FAULTS)/stripped.log
	@echo "check-window-density fails on every planted fault"
