# Writes a GDS again with its dates cleared, so that two builds of one layout
# give the same file: klayout -zz -rd in_file=A.gds -rd out_file=B.gds -r THIS
import pya

layout = pya.Layout()
layout.read(in_file)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
