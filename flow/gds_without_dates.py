# ============================================================================
# gds_without_dates.py
# Stream written again without its dates
# ============================================================================

# The stream's header dates change with every run, so a rebuild could never
# equal the release record byte for byte. Run by klayout -zz -rd gds=FILE.
import pya

layout = pya.Layout()
layout.read(gds)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
