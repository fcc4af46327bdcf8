import os
import sys

import klayout.db as db

# The stream writer stamps the library and every structure with the time of writing, so two
# builds of one database differ in those fields alone. The file is written again without them.
path = sys.argv[1]
layout = db.Layout()
layout.read(path)

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
temporary = path + ".tmp"
layout.write(temporary, options)
os.replace(temporary, path)
print(f"gds: {path} written without dates")
