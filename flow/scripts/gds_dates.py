# Write a GDS again without the time of the run
#
# KLayout stamps the library and every structure with the time of writing, so
# two final stages from the same database gave GDS files that differ in those
# bytes alone, and the level check refuses a partition GDS that is not the one
# the top was built on. With time stamps off the writer puts zero dates in
# their place. Run as: klayout -zz -rd gds_file=F -r flow/scripts/gds_dates.py
import pya

layout = pya.Layout()
layout.read(gds_file)  # noqa: F821 (set by klayout -rd)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(gds_file + ".tmp", options)
