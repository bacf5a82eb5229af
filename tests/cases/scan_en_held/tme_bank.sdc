source [file join [file dirname [info script]] .. .. .. constraints tme_bank shift.sdc]

# The case analysis that the shift constraints held scan_en at before it was
# timed.
set_case_analysis 1 [get_ports scan_en]
