import json
import sys

# design json of the patched copy, with the copy's own sources named from the project's root
source, copy, out = sys.argv[1:]
design = json.load(open(source))


def moved(path):
    return f"{copy}/{path}" if path.split("/")[0] in ("rtl", "tb", "tests", "model") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
design["bench"]["plusargs"] = [f"{run} +cases={copy}/tests/cases" for run in design["bench"]["plusargs"]]
json.dump(design, open(out, "w"), indent=2)
