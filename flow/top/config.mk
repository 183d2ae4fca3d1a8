export DESIGN_NAME = mocoa_tae
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

# SOURCES
TOP_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/mocoa_tae.json'))['files']))")
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/tae_collector.v,$(TOP_RTL)))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/mocoa_tae.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
# The partition is read from its abstract: its own RTL file stays out, so that
# synthesis sees only the black box of its Liberty view.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
COLLECTOR_VIEWS ?= $(PROJECT_ROOT)/build/tae_collector/abstract
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(COLLECTOR_VIEWS)/tae_collector.lef
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(COLLECTOR_VIEWS)/tae_collector_typ.lib
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(COLLECTOR_VIEWS)/tae_collector_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(COLLECTOR_VIEWS)/tae_collector_fast.lib

# slang checks every module of the file list, the partition's SRAM wrapper too,
# so synthesis reads that SRAM's timing view although the top places none.
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS) $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

# SYNTHESIS
# The area script maps for delay on this kit and gave faster logic than the speed script.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8503
export NUM_CORES = 4
