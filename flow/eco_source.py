#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_source.py
# Patched copy of the design for a functional ECO
# ------------------------------------------------------------------

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests", "design.json"]


def fail(message):
    print(f"eco_source: {message}")
    sys.exit(1)


def relocate(path, copy):
    return f"{copy}/{path}" if path.split("/")[0] in COPIED else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("patches", nargs="*")
    options = parser.parse_args()
    copy = options.copy.rstrip("/")
    target = Path(copy)

    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, target / name)
        else:
            shutil.copy2(source, target / name)

    for patch in options.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(target), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"eco_source: applied {patch}")
    rejects = list(target.rglob("*.rej")) + list(target.rglob("*.orig"))
    if rejects:
        fail(f"patch left {rejects[0]}")

    # Cases of the patched model
    result = subprocess.run([sys.executable, "model/generate.py"], cwd=target, capture_output=True, text=True)
    (target / "generate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"case generation failed, see {target}/generate.log")

    # File lists and the design description name the copy's files
    for listing in ["rtl/files.f", "tb/files.f"]:
        path = target / listing
        lines = []
        for line in path.read_text().splitlines():
            words = line.split()
            if words and words[0] == "-f":
                line = f"-f {relocate(words[1], copy)}"
            elif words and not line.lstrip().startswith(("//", "#", "+", "-")):
                line = relocate(line.strip(), copy)
            lines.append(line)
        path.write_text("\n".join(lines) + "\n")

    design = json.loads((target / "design.json").read_text())
    design["files"] = [relocate(path, copy) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [relocate(path, copy) for path in bench["files"]]
    bench["data"] = [relocate(path, copy) for path in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={copy}/tests/cases" for entry in bench["plusargs"]]
    design["model"] = relocate(design["model"], copy)
    (target / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: copy in {copy}")


if __name__ == "__main__":
    main()
