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

# ABC's area script (ABC_AREA=1) maps for delay, and over the whole arbiter
# it adds about 30% more cells, most of them in the list. Only the modules on
# the candidate paths (cand<i>_age through the tournament into res_handle and
# res_status) are taken from a second run with it, which the flow's synthesis
# rule merges in. The 48 age compares are the deepest logic on those paths,
# and the tournament's winner terms follow them directly. The arbiter's own
# module selects the winner's handle and status just ahead of the registers,
# and with the default script there the paths into res_handle missed setup
# at global route.
export ABC_AREA               = 0
TME_DELAY_MODULES             = tme_arbiter_compare tme_arbiter_tournament tme_arbiter
