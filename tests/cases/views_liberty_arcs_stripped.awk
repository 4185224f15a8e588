#!/usr/bin/awk -f
# Timing model without the arcs of hdr_in_valid
/^ *pin\("?hdr_in_valid"?\) *\{/ { inside = 1; depth = 0 }
inside && !skip && /^ *timing\(\) *\{/ { skip = 1; depth = 0 }
skip {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) skip = 0
  next
}
inside && /^    \}/ { inside = 0 }
{ print }
