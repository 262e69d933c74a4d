"""Build and run helpers for the unit testbenches."""
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))


def build_dir(default_name):
    path = pathlib.Path(os.environ.get("SCID_UNIT_BUILD", ROOT / "build" / "unit")) / default_name
    path.mkdir(parents=True, exist_ok=True)
    return path


def rtl(*names):
    files = []
    for name in names:
        path = ROOT / "rtl" / f"{name}.sv"
        if not path.exists():
            sys.exit(f"missing {path}")
        files.append(str(path))
    return files


def build_and_run(top, sources, folder, plusargs):
    print(f"{top}: building in {folder}", flush=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "4", "--top-module", top, "--Mdir", str(folder / "obj"),
               "-o", top] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    print(f"{top}: running", flush=True)
    run = subprocess.run([str(folder / "obj" / top)] + plusargs, text=True, capture_output=True)
    for line in run.stdout.splitlines():
        print(line, flush=True)
    summary = re.search(r"^(\d+) passed, (\d+) failed$", run.stdout, re.MULTILINE)
    if run.returncode != 0 or summary is None or int(summary.group(2)) != 0 or int(summary.group(1)) == 0:
        print(run.stderr)
        sys.exit(f"{top}: FAILED")
    print(f"{top}: passed", flush=True)
