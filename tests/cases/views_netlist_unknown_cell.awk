#!/usr/bin/awk -f
# Netlist whose first standard cell names a master that no library holds
!done && /^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ / {
  sub(/[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+/, "NOSUCHCELL_ASAP7_75t_R")
  done = 1
}
{ print }
