#!/usr/bin/awk -f
# Constraints whose first reference pin names a pin that the netlist lacks
!done && /-reference_pin \[get_pins \{[^}]*\/CLK\}\]/ {
  sub(/\/CLK\}\]/, "/NOSUCHPIN}]")
  done = 1
}
{ print }
