#!/usr/bin/awk -f
# Abstract with hdr_in_valid moved from the west edge to the east edge
/^ *SIZE / { width = $2 }
/^ *PIN hdr_in_valid *$/ { inside = 1 }
inside && /^ *RECT / {
  low = sprintf("%.3f", width - $4)
  high = sprintf("%.3f", width - $2)
  $2 = low
  $4 = high
}
inside && /^ *END hdr_in_valid *$/ { inside = 0 }
{ print }
