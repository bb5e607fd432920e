# ============================================================================
# design_json.py : design file of the patched copy
# ============================================================================

import json
import sys

source_json, copy_dir, out_json = sys.argv[1:4]

patched_folders = ("rtl/", "tb/", "model/")


def moved(path):
    if path.startswith(patched_folders):
        return f"{copy_dir}/{path}"
    return path


design = json.load(open(source_json))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(out_json, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
