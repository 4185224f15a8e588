# Functional constraints with one port name that matches nothing

source [file join [file dirname [info script]] .. .. flow ulcl.sdc]

# Misspelt header valid
set_input_delay -clock core_clk -max 400 [get_ports hdr_in_vld]
