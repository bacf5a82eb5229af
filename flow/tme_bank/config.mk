export DESIGN_NAME     = tme_bank
export DESIGN_NICKNAME = tme_bank
export PLATFORM        = asap7

export VERILOG_FILES      = $(TME_BANK_RTL)
export SDC_FILE           = $(TME_ROOT)/constraints/tme_bank/func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAMS
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
# The stock adder map and an RVT-first library order are too slow for the
# 64-bit compares and the age subtractors at 1 ns on this kit.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
