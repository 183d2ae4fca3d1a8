# LAYOUT CHECK
# Utilization, channels, spares and decap of both routed levels, each against
# its target. The partition is held to 53% and its 50 um east channel. The top
# is held to 52%, to channels of at most 30 um between partitions and to the
# 61 um that the nets along the column need beside the notch.
LAYOUT_COLLECTOR_ODB ?= build/tae_collector/6_final.odb
LAYOUT_TOP_ODB ?= build/mocoa_tae/6_final.odb
LAYOUT_DIR ?= build/layout
LAYOUT_CHECK = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/measure_layout.tcl
LAYOUT_SPARES = LAYOUT_SPARE_SHARE=1.5 LAYOUT_SPARE_DISTANCE=100
LAYOUT_COLLECTOR = $(LAYOUT_SPARES) LAYOUT_UTILIZATION=$(or $(COLLECTOR_UTILIZATION),53) LAYOUT_EAST_CHANNEL=80
LAYOUT_TOP = $(LAYOUT_SPARES) LAYOUT_UTILIZATION=$(TOP_UTILIZATION_TARGET) LAYOUT_PARTITIONS=tae_collector \
	LAYOUT_CHANNEL_MAX=30 LAYOUT_KEEPOUT_GAP=61
LAYOUT_LINES = grep -E '^(database|ok|FAIL|layout check)'

.PHONY: check-layout check-layout-fault

# Both levels are measured before the target fails, so that one report shows
# every miss.
check-layout:
	@mkdir -p $(LAYOUT_DIR)
	@status=0; \
	LAYOUT_ODB=$(LAYOUT_COLLECTOR_ODB) $(LAYOUT_COLLECTOR) $(LAYOUT_CHECK) > $(LAYOUT_DIR)/tae_collector.log 2>&1 || status=1; \
	$(LAYOUT_LINES) $(LAYOUT_DIR)/tae_collector.log || tail -5 $(LAYOUT_DIR)/tae_collector.log; \
	LAYOUT_ODB=$(LAYOUT_TOP_ODB) $(LAYOUT_TOP) $(LAYOUT_CHECK) > $(LAYOUT_DIR)/mocoa_tae.log 2>&1 || status=1; \
	$(LAYOUT_LINES) $(LAYOUT_DIR)/mocoa_tae.log || tail -5 $(LAYOUT_DIR)/mocoa_tae.log; \
	exit $$status

# FAULTS
# Two copies of each level. The sparse one loses every spare group within
# 120 um of the cell that stands farthest from any group, the decap of one
# row, and its easternmost macro moves 10 um east. The thin one keeps one
# spare group in five and every second logic cell, and one spare flop leaves
# its chain.
define LAYOUT_PLANT
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(FAULT)
set removed {}
if {$fault eq "sparse"} {
    lassign $::env(FAULT_POINT) x y
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_\d+)_flop$} [$inst getName] -> group]} {
            set box [$inst getBBox]
            set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x * $dbu}]
            set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y * $dbu}]
            if {hypot($dx, $dy) < 120 * $dbu} {
                lappend removed $group
            }
        }
    }
    puts "removed [llength $removed] spare groups near ($x, $y): $removed"
}
set decap_row ""
set east ""
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {$east eq "" || [[$inst getBBox] xMax] > [[$east getBBox] xMax]} {
            set east $inst
        }
    } elseif {$fault eq "sparse" && [regexp {^(spare_\d+)_} $name -> group] && $group in $removed} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    } elseif {$fault eq "sparse" && [string match *decap* [$master getName]]} {
        if {$decap_row eq ""} {
            set decap_row [[$inst getBBox] yMin]
        }
        if {[[$inst getBBox] yMin] == $decap_row} {
            odb::dbInst_destroy $inst
        }
    } elseif {$fault eq "thin" && [regexp {^spare_(\d+)_} $name -> group]} {
        if {$group % 5} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    } elseif {$fault eq "thin" && [$master getType] eq "CORE" && [incr count] % 2} {
        odb::dbInst_destroy $inst
    }
}
if {$fault eq "sparse"} {
    $east setPlacementStatus PLACED
    lassign [$east getLocation] x y
    $east setLocation [expr {$x + 10 * $dbu}] $y
} else {
    foreach inst [$block getInsts] {
        if {[string match spare_*_flop [$inst getName]]} {
            [$inst findITerm SCE] disconnect
            break
        }
    }
}
write_db $::env(FAULT_OUT)
endef

LAYOUT_FAULTS = $(LAYOUT_DIR)/fault

check-layout-fault: export LAYOUT_PLANT_SCRIPT = $(value LAYOUT_PLANT)
check-layout-fault:
	@mkdir -p $(LAYOUT_FAULTS)
	@printf '%s\n' "$$LAYOUT_PLANT_SCRIPT" > $(LAYOUT_FAULTS)/plant.tcl
	! LAYOUT_ODB=$(LAYOUT_FAULTS)/missing.odb $(LAYOUT_COLLECTOR) $(LAYOUT_CHECK) > $(LAYOUT_FAULTS)/missing.log 2>&1
	grep "^FAIL database" $(LAYOUT_FAULTS)/missing.log
	@for level in tae_collector mocoa_tae; do \
	if [ $$level = tae_collector ]; then odb=$(LAYOUT_COLLECTOR_ODB); targets="$(LAYOUT_COLLECTOR)"; \
	else odb=$(LAYOUT_TOP_ODB); targets="$(LAYOUT_TOP)"; fi; \
	env LAYOUT_ODB=$$odb $$targets $(LAYOUT_CHECK) > $(LAYOUT_FAULTS)/$$level.log 2>&1; \
	point=$$(sed -n 's/^.* spare distance: .* at (\([0-9.]*\), \([0-9.]*\)) to .*$$/\1 \2/p' $(LAYOUT_FAULTS)/$$level.log); \
	[ -n "$$point" ] || { echo "$$level: no spare distance measured in $$odb"; exit 1; }; \
	for fault in sparse thin; do \
	FAULT=$$fault FAULT_POINT="$$point" FAULT_IN=$$odb FAULT_OUT=$(LAYOUT_FAULTS)/$${level}_$$fault.odb \
	$(OPENROAD) -no_init -no_splash -exit $(LAYOUT_FAULTS)/plant.tcl > $(LAYOUT_FAULTS)/$${level}_$$fault.log 2>&1 \
	|| { tail -3 $(LAYOUT_FAULTS)/$${level}_$$fault.log; exit 1; }; \
	if env LAYOUT_ODB=$(LAYOUT_FAULTS)/$${level}_$$fault.odb $$targets $(LAYOUT_CHECK) \
	>> $(LAYOUT_FAULTS)/$${level}_$$fault.log 2>&1; then echo "$$level $$fault: check passed"; exit 1; fi; \
	done; \
	grep "^removed" $(LAYOUT_FAULTS)/$${level}_sparse.log; \
	for item in "spare distance" decap channel; do \
	grep "^FAIL $$item" $(LAYOUT_FAULTS)/$${level}_sparse.log || { echo "$$level sparse: no FAIL $$item"; exit 1; }; \
	done; \
	for item in utilization "spares" "spare flops"; do \
	grep "^FAIL $$item:" $(LAYOUT_FAULTS)/$${level}_thin.log || { echo "$$level thin: no FAIL $$item"; exit 1; }; \
	done; \
	done
	@echo "check-layout fails on every planted fault"

# OFF-GRID PIN SHAPES
# The kit's DRC deck finds Metal1 pin shapes off the 5 nm grid in the top's
# GDS. The kit draws them so inside its SRAMs (RM_IHPSG13_1P_BLDRV), which
# sign-off takes as black boxes where they are placed as macros but reads
# flat inside each partition's GDS. This check holds every off-grid Metal1
# pin shape of both levels' GDS to a kit SRAM cell; any other fails it.
OFFGRID_CHECK = $(PYTHON_EXE) scripts/check_offgrid.py
OFFGRID_DIR = build/offgrid

.PHONY: check-offgrid check-offgrid-fault

check-offgrid:
	@mkdir -p $(OFFGRID_DIR)
	@status=0; \
	for level in tae_collector:$(COLLECTOR_DIR) mocoa_tae:$(TOP_DIR); do \
	name=$${level%%:*}; dir=$${level#*:}; \
	$(OFFGRID_CHECK) $$dir/6_final.gds $$name > $(OFFGRID_DIR)/$$name.log 2>&1 || status=1; \
	echo "$$name:"; grep -E "^(FAIL|offgrid|8/2)|Error" $(OFFGRID_DIR)/$$name.log || tail -3 $(OFFGRID_DIR)/$$name.log; \
	done; exit $$status

# A copy of the partition's GDS with one Metal1 pin box put 1 nm off the grid
# in its own top cell must fail, as must a file that is not there.
check-offgrid-fault:
	@mkdir -p $(OFFGRID_DIR)/fault
	! $(OFFGRID_CHECK) $(OFFGRID_DIR)/fault/missing.gds tae_collector > $(OFFGRID_DIR)/fault/missing.log 2>&1
	$(PYTHON_EXE) -c "import klayout.db as db, sys; ly = db.Layout(); ly.read(sys.argv[1]); \
	ly.cell('tae_collector').shapes(ly.layer(8, 2)).insert(db.Box(100001, 100000, 100481, 100300)); ly.write(sys.argv[2])" \
	$(COLLECTOR_DIR)/6_final.gds $(OFFGRID_DIR)/fault/bad.gds
	! $(OFFGRID_CHECK) $(OFFGRID_DIR)/fault/bad.gds tae_collector > $(OFFGRID_DIR)/fault/bad.log 2>&1
	grep "^FAIL 8/2 1 off-grid shapes in tae_collector" $(OFFGRID_DIR)/fault/bad.log
	@echo "check-offgrid fails on the planted faults"

# PIN SPANS
# The pin table of the integration notes: each port group's edge, layers and
# span on the routed top. The fault reads the partition, whose pins belong to
# no group of the top, and must stop.
PIN_SPANS_ODB ?= $(LAYOUT_TOP_ODB)
PIN_SPANS = $(OPENROAD) -no_init -no_splash -exit scripts/pin_spans.tcl

.PHONY: pin-spans pin-spans-fault

pin-spans:
	@mkdir -p $(LAYOUT_DIR)
	TOP_ODB=$(PIN_SPANS_ODB) $(PIN_SPANS) > $(LAYOUT_DIR)/pin_spans.log 2>&1 || { tail -5 $(LAYOUT_DIR)/pin_spans.log; exit 1; }
	@grep -E '^(clock |[a-z0-9]+ +[0-9]+ pins)' $(LAYOUT_DIR)/pin_spans.log

pin-spans-fault:
	@mkdir -p $(LAYOUT_DIR)
	! TOP_ODB=$(LAYOUT_COLLECTOR_ODB) $(PIN_SPANS) > $(LAYOUT_DIR)/pin_spans_fault.log 2>&1
	grep -E 'is in no group|has no pins' $(LAYOUT_DIR)/pin_spans_fault.log
	@echo "pin-spans stops on a layout whose pins belong to no group"

# GDS OVERVIEW
# The README's small picture of the merged top, from the filled GDS with every
# cell drawn. The script stops when the kit's layer properties show nothing.
OVERVIEW_GDS ?= $(TOP_DIR)/6_final.gds
OVERVIEW_PNG ?= $(LAYOUT_DIR)/mocoa_tae_gds.png

.PHONY: top-overview

top-overview:
	@mkdir -p $(dir $(OVERVIEW_PNG))
	klayout -zz -r scripts/gds_overview.py -rd gds=$(OVERVIEW_GDS) \
		-rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png=$(OVERVIEW_PNG)
	@test -s $(OVERVIEW_PNG)
