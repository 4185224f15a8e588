# ULCL functional mode

source [file join [file dirname [info script]] ulcl.sdc]

# Hold scan_en low, since functional mode never shifts
set_case_analysis 0 [get_ports scan_en]
