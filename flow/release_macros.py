#!/usr/bin/env python3
"""Released memory macro set: the kit's fakeram views without the withdrawn shape."""
import argparse
import hashlib
import os
import pathlib
import shutil
import sys

WITHDRAWN = {"fakeram_256x128"}
PREFIXES = ("fakeram", "fakeregfile")


def shape_of(path):
    name = path.name
    for suffix in (".lef", ".lib", ".sv", ".v"):
        if name.endswith(suffix):
            return name[: -len(suffix)]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = pathlib.Path(args.platform)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    sources = {
        "lef": sorted((platform / "lef").glob("fake*.lef")),
        "lib": sorted((platform / "lib" / "NLDM").glob("fake*.lib")),
        "model": sorted((platform / "verilog").glob("fake*.v")) + sorted((platform / "verilog").glob("fake*.sv")),
    }

    shapes = {}
    for kind, files in sources.items():
        (out / kind).mkdir(parents=True)
        for path in files:
            shape = shape_of(path)
            if not shape.startswith(PREFIXES) or shape in WITHDRAWN:
                continue
            shutil.copyfile(path, out / kind / path.name)
            shapes.setdefault(shape, set()).add(kind)

    # every released shape needs a layout view and a timing view
    missing = [f"{shape}: {', '.join(sorted({'lef', 'lib'} - kinds))}" for shape, kinds in sorted(shapes.items()) if not {"lef", "lib"} <= kinds]
    if missing:
        sys.exit("release_macros: incomplete views\n  " + "\n  ".join(missing))
    left = [path for path in out.rglob("*") if shape_of(path) in WITHDRAWN]
    if left:
        sys.exit(f"release_macros: withdrawn shape still present: {left}")

    with open(out / "manifest.txt", "w") as manifest:
        for path in sorted(p for p in out.rglob("*") if p.is_file() and p.name != "manifest.txt"):
            digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
            manifest.write(f"{path.relative_to(out)} {digest}\n")
    print(f"released {len(shapes)} shapes to {out}, without {', '.join(sorted(WITHDRAWN))}")


if __name__ == "__main__":
    main()
