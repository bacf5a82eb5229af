source [file join $::env(TME_ROOT) constraints tme_top func.sdc]

# PARTITION PIN
# A path exception through a partition's own pin, which exists in the flat
# netlist only as a hierarchical pin.
set_false_path -through [get_pins {u_arbiter/cand0_hit[0]}]
