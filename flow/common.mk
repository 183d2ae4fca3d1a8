# STAGE INPUT HASHES
# A stage's .sum file is rewritten only when the content of its inputs
# changes, so a stage reruns on new content and never on a new date.
FORCE:
.PHONY: FORCE

define hash_inputs
	@mkdir -p $(@D)
	@cat $(1) | sha256sum > $@.new
	@printf '%s\n' $(2) | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# FILL
# This project's own metal fill settings, which replace the kit's for the
# layers that they name (flow/scripts/final.tcl).
FILL_RULES = flow/fill_rules.json

# TOPMETAL2 STRAPS
# The top's horizontal TopMetal2 straps, alternately VDD and VSS, cross every
# partition. Each partition's TopMetal2 fill leaves corridors free for them at
# partition heights q/2 + j x spacing, a set that is the same in R0 and MX
# copies. With q = 619.92 um and the column's channels snapped to
# 29.82 um, 17 spacings of 38.22 um make one partition and one channel, so the
# straps meet every copy of the column in its corridors.
export TM2_STRAP_WIDTH = 12.0
export TM2_STRAP_SPACING = 38.22

# TOOLS
OPENROAD ?= openroad
YOSYS ?= yosys
THREADS ?= 4
