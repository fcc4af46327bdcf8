import importlib.util
import os
import sys
import types

import klayout.db as db

# ORFS's stream merge stamps the library and every structure with the time of writing, so two
# builds of one database differ in those fields. The merge is run again here, as ORFS's own
# def2stream.py runs it and from the same inputs, but with the writer's timestamps off, and its
# result replaces the final GDS. The inputs are ORFS's variables, as its print- targets give them
# on stdin.
settings = {}
for line in sys.stdin:
    name, separator, value = line.partition(":")
    if separator and name.strip().isidentifier():
        settings[name.strip()] = value.strip()
needed = ["DESIGN_NAME", "RESULTS_DIR", "OBJECTS_DIR", "GDSOAS_FILES", "WRAPPED_GDSOAS", "SEAL_GDSOAS",
          "GDS_LAYER_MAP", "GDS_ALLOW_EMPTY", "UTILS_DIR"]
missing = [name for name in needed if name not in settings]
if missing:
    sys.exit(f"gds: no value for {' '.join(missing)} on stdin")

spec = importlib.util.spec_from_file_location("def2stream", os.path.join(settings["UTILS_DIR"], "def2stream.py"))
stream = importlib.util.module_from_spec(spec)
spec.loader.exec_module(stream)


class Layout(db.Layout):
    def write(self, path, options=None):
        options = options or db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        super().write(path, options)


kit = types.SimpleNamespace(**{name: getattr(db, name) for name in dir(db) if not name.startswith("_")})
kit.Layout = Layout
output = os.path.join(settings["RESULTS_DIR"], "6_final.gds")
if len(sys.argv) > 1:
    output = sys.argv[1]
errors = stream.merge_gds(
    pya_mod=kit,
    tech_file=os.path.join(settings["OBJECTS_DIR"], "klayout.lyt"),
    layer_map=settings["GDS_LAYER_MAP"],
    in_def=os.path.join(settings["RESULTS_DIR"], "6_final.def"),
    design_name=settings["DESIGN_NAME"],
    in_files=f"{settings['GDSOAS_FILES']} {settings['WRAPPED_GDSOAS']}",
    seal_file=settings["SEAL_GDSOAS"],
    out_file=output,
    allow_empty=settings["GDS_ALLOW_EMPTY"],
)
if errors:
    sys.exit(f"gds: the merge reported {errors} errors")
print(f"gds: {output} written without dates")
