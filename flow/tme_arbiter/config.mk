export DESIGN_NAME     = tme_arbiter
export DESIGN_NICKNAME = tme_arbiter
export PLATFORM        = asap7

export VERILOG_FILES      = $(TME_ARBITER_RTL)
export SDC_FILE           = $(TME_ROOT)/constraints/tme_arbiter/func.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
# The stock adder map and an RVT-first library order are too slow for the
# all-pairs age compare at 1 ns on this kit.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ABC's area script maps for delay. With it the candidate-to-decision paths
# through the tournament met timing after placement, where the default script
# left them 29 ps short, for 15% more cell area.
export ABC_AREA               = 1
