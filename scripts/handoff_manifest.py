#!/usr/bin/env python3
"""Hand-off manifest."""
import argparse
import hashlib
import json
import os
import subprocess
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "mbist", "capture", "shift"]


def view_files():
    views = [("chepstow.gds", "layout", "")]
    views.append(("chepstow.lef", "abstract", ""))
    views.append(("chepstow.v", "netlist", ""))
    views.append(("chepstow_pg.v", "netlist with supply pins", ""))
    for corner in CORNERS:
        views.append((f"chepstow_{corner}.lib", "timing model", corner))
        views.append((f"chepstow_{corner}.spef", "parasitics", corner))
    for mode in MODES:
        views.append((f"chepstow_{mode}.sdc", f"constraints, {mode} mode", ""))
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit(project_dir):
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=project_dir,
                          capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=project_dir,
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + ("-dirty" if changes else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--layout-dir", required=True, help="layout folder the views came from")
    parser.add_argument("--run", default="unrecorded", help="run name")
    args = parser.parse_args()
    project_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    # Hash every view
    entries = []
    missing = []
    for name, kind, corner in view_files():
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            missing.append(name)
            continue
        print(f"manifest: {name}", flush=True)
        entries.append({"file": name, "view": kind, "corner": corner,
                        "bytes": os.path.getsize(path), "sha256": sha256(path)})
    if missing:
        print(f"manifest: FAILED, missing {' '.join(missing)}")
        return 1

    # Record where they came from
    manifest = {
        "generated_by": "scripts/handoff_manifest.py",
        "design": "chepstow",
        "run": args.run,
        "commit": commit(project_dir),
        "layout_dir": os.path.normpath(args.layout_dir),
        "files": entries,
    }
    path = os.path.join(args.dir, "manifest.json")
    with open(path, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    print(f"manifest: {len(entries)} files, run {args.run}, commit {manifest['commit']}, written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
