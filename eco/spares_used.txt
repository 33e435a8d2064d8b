# ============================================================================
# spares_used.txt
# Spare cells that metal-only fix 1.3 uses
# ============================================================================
# One instance name a line, with what it now does in a comment.
spare03_inverter0    # inverse of count[7:0] not all ones, into the WAKE terminal count
