# IR DROP ACROSS THE LEVELS
# The chip allows 2% of the supply at 1.25 times peak power, for the drops of
# both levels together (Specification, Power). Sign-off judges each level
# alone, at the power of the bench's workload run at the typical corner, and
# that run is the sustained workload whose power is peak power. The drop is
# static, so it scales with the power: the check takes each level's worst
# node per rail from its last sign-off run, scales it by 1.25 and adds the
# levels.
IR_DIR ?= build/ir
IR_CHECK = python3 scripts/check_ir.py --supply 1.2 --scale 1.25 --limit-pct 2.0 --workload test=workload
IR_LEVELS ?= tae_collector=build/signoff/tae_collector mocoa_tae=build/signoff/mocoa_tae
IR_CASES = tests/cases/ir

.PHONY: check-ir check-ir-fault

check-ir:
	$(IR_CHECK) $(IR_LEVELS)

# The cases copy R19's figures. The top's drop raised to 1.56% on VDD must
# fail on the sum, as must a missing VSS file and a voltage that does not read
# as a number; the cases as copied pass.
check-ir-fault:
	@mkdir -p $(IR_DIR)/fault
	$(IR_CHECK) tae_collector=$(IR_CASES)/tae_collector mocoa_tae=$(IR_CASES)/mocoa_tae > $(IR_DIR)/fault/copied.log
	! $(IR_CHECK) tae_collector=$(IR_CASES)/tae_collector mocoa_tae=$(IR_CASES)/mocoa_tae_over > $(IR_DIR)/fault/over.log
	grep "^FAIL VDD: 2.0495% at 1.25 times peak power, over 2.0%" $(IR_DIR)/fault/over.log
	! $(IR_CHECK) tae_collector=$(IR_CASES)/tae_collector mocoa_tae=$(IR_CASES)/mocoa_tae_missing > $(IR_DIR)/fault/missing.log
	grep "^FAIL mocoa_tae VSS: .*VSS.voltage.csv: missing" $(IR_DIR)/fault/missing.log
	! $(IR_CHECK) tae_collector=$(IR_CASES)/tae_collector mocoa_tae=$(IR_CASES)/mocoa_tae_unparsed > $(IR_DIR)/fault/unparsed.log
	grep "^FAIL mocoa_tae VDD: .*VDD.voltage.csv:3: unparsed line" $(IR_DIR)/fault/unparsed.log
	@echo "check-ir fails on every planted fault"
