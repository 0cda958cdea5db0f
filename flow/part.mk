# Partition synthesis settings

export DESIGN_NAME = rdet_part
export DESIGN_NICKNAME = rdet_part
export PLATFORM = ihp-sg13g2

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PART_SOURCES)
export SDC_FILE = $(PROJECT)/constraints/rdet_part_func.sdc

# Kit views at the slow corner, so that mapping sees sign-off delays
STDCELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PART_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(PART_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(PART_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export LIB_FILES = $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# Mapping
export SYNTH_SCRIPT = $(PROJECT)/flow/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8696
export CLOCK_GATE_MIN_FLOPS = 2
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
