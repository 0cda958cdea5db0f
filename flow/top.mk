# Top synthesis settings

export DESIGN_NAME = rdet_top
export DESIGN_NICKNAME = rdet_top
export PLATFORM = ihp-sg13g2

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_SOURCES)
export SDC_FILE = $(PROJECT)/constraints/rdet_top_func.sdc

# Kit views at the slow corner, and the partition as a hardened block
# Before the partition's abstract exists, the partition is a black box by name.
STDCELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lef/$(m).lef) $(PART_LEF)
export ADDITIONAL_LIBS = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(PART_LIB)
export SYNTH_BLACKBOXES = $(if $(PART_LIB),,rdet_part)

# The partition's RTL is elaborated before it is cut out, so its macros must be known too
PART_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export LIB_FILES = $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS) \
  $(foreach m,$(PART_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Mapping
export SYNTH_SCRIPT = $(PROJECT)/flow/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8696
export CLOCK_GATE_MIN_FLOPS = 2
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
