#!/usr/bin/awk -f
# Extraction without its first net
!done && /^\*D_NET / { skip = 1; done = 1 }
skip { if (/^\*END/) skip = 0; next }
{ print }
