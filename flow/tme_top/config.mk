export DESIGN_NAME     = tme_top
export DESIGN_NICKNAME = tme_top
export PLATFORM        = asap7

export VERILOG_FILES      = $(TME_TOP_RTL)
export SDC_FILE           = $(TME_ROOT)/constraints/tme_top/func.sdc
export SYNTH_HDL_FRONTEND = slang

# The banks and the arbiter are hardened partitions, placed from their own
# views. Their RTL is read for its ports, and the SRAM view only lets the
# bank's wrapper elaborate.
export SYNTH_BLACKBOXES = tme_bank tme_arbiter
export ADDITIONAL_LIBS  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
