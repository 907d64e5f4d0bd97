# Writes a GDS again with zero in place of the dates of the library and of every cell, so that the same layout
# always gives the same bytes. Run as: klayout -zz -r scripts/gds_without_dates.py -rd in_file=A.gds -rd out_file=B.gds
import pya

layout = pya.Layout()
layout.read(in_file)

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
options.gds2_libname = layout.meta_info_value("libname") or "LIB"
layout.write(out_file, options)
