# Mocoa-TAE build: RTL checks, flow stages of both levels and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/common.mk
include $(filter-out flow/common.mk,$(sort $(wildcard flow/*.mk)))

.PHONY: all ci ci-model ci-function-top ci-function-collector ci-flow ci-early ci-floorplan signoff signoff-top-drc
all: top-place

# CI
# The function checks of both levels and the flow run side by side. The
# floorplan check reads the top after detailed placement, because global
# placement still leaves cells over the notch's placement blockage. The top is
# built on views of the partition after its clock tree, since routing the
# partition takes longer than CI allows.
CI_DIR = build/ci
CI_JOBS ?= 5

ci:
	scripts/ci.sh

ci-model:
	python3 model/gen_cases.py --check

ci-function-top:
	signoff run signoff/mocoa_tae.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_DIR)/function/mocoa_tae

ci-function-collector:
	signoff run signoff/tae_collector.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_DIR)/function/tae_collector

ci-flow: collector-ci ci-early ci-floorplan

ci-early: $(COLLECTOR_DIR)/3_2_scan_stitch.odb $(TOP_DIR)/3_2_scan_stitch.odb
	signoff run signoff/tae_collector.toml --early $(COLLECTOR_DIR)/3_2_scan_stitch.odb --out $(CI_DIR)/early/tae_collector
	signoff run signoff/mocoa_tae.toml --early $(TOP_DIR)/3_2_scan_stitch.odb --out $(CI_DIR)/early/mocoa_tae

ci-floorplan: $(TOP_DIR)/3_4_detail_place.odb $(COLLECTOR_PLACED)
	TOP_ODB=$< COLLECTOR_ODB=$(COLLECTOR_PLACED) $(CHECK_ENV) $(TOP_OPENROAD) scripts/check_floorplan.tcl

# SIGN-OFF
# Both levels to GDS, then the sign-off command at each level and the
# project's own checks. The partition's sign-off runs beside the top's flow,
# which reads only its views. Every step runs even when one before it fails,
# and the target fails if any did.
SIGNOFF_DIR = build/signoff
# At -j 3 or more, sign-off runs the kit's extra DRC rules on the top in six
# parts, four at a time; at -j 1 or 2 it runs them as one deck, which had not
# finished after 2 h 10 min at 37 GB (R18). The four parts together hold
# over 40 GB: beside the top's other checks on a 47 GB machine without swap,
# the kernel stopped one (R19), which then ran them alone with 40 GB of swap.
# Without swap, run the top's DRC alone afterwards: make signoff-top-drc.
SIGNOFF_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 4
SIGNOFF_CHECKS = check-scan check-xreset check-bist check-flat check-layout check-offgrid check-ir check-window-density \
	check-antenna-strict
SIGNOFF_CHECK_VARS = FLAT_PARASITICS=signoff

signoff:
	@mkdir -p $(SIGNOFF_DIR); status=0; \
	$(MAKE) --no-print-directory collector-handoff > $(SIGNOFF_DIR)/collector-handoff.log 2>&1 \
	&& echo "PASS collector-handoff" || { echo "FAIL collector-handoff"; status=1; }; \
	signoff run signoff/tae_collector.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/tae_collector \
		> $(SIGNOFF_DIR)/tae_collector.log 2>&1 & collector=$$!; \
	$(MAKE) --no-print-directory top-gds > $(SIGNOFF_DIR)/top-gds.log 2>&1 \
	&& echo "PASS top-gds" || { echo "FAIL top-gds"; status=1; }; \
	wait $$collector || status=1; tail -1 $(SIGNOFF_DIR)/tae_collector.log; \
	signoff run signoff/mocoa_tae.toml -j $(SIGNOFF_TOP_JOBS) --out $(SIGNOFF_DIR)/mocoa_tae \
		> $(SIGNOFF_DIR)/mocoa_tae.log 2>&1 || status=1; tail -1 $(SIGNOFF_DIR)/mocoa_tae.log; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(SIGNOFF_CHECK_VARS) > $(SIGNOFF_DIR)/$$check.log 2>&1 \
		&& echo "PASS $$check" || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status

signoff-top-drc:
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/mocoa_tae.toml --only drc -j $(SIGNOFF_TOP_JOBS) --out $(SIGNOFF_DIR)/mocoa_tae_drc \
		> $(SIGNOFF_DIR)/mocoa_tae_drc.log 2>&1; status=$$?; tail -1 $(SIGNOFF_DIR)/mocoa_tae_drc.log; exit $$status
