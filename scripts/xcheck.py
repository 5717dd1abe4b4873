#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2"
SRAM_MODELS = [PDK / "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
               PDK / "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
CELL_MODELS = [PDK / "libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
               PDK / "libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"]
BENCH = ROOT / "tb/cwbf_xcheck_tb.sv"

# The self-test removes the idle-word rule, so that a read of an unwritten
# SRAM word reaches the serializers.
IDLE_RULE = re.compile(r"assign\s+load_word\s*=\s*read_valid\s*\?\s*read_word\s*:\s*IDLE_WORD\s*;")


class Failure(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top's RTL after reset.")
    parser.add_argument("--build", default="build/dft-sim", help="scratch folder")
    parser.add_argument("--fault", choices=["idle"], help="self-test on an RTL copy without the idle-word rule")
    arguments = parser.parse_args()
    started = time.time()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise Failure(f"{tool} is not installed")

    # Icarus 12 leaves the kit's clock-gate model unknown: its delayed copies
    # of CLK and GATE are never driven. Icarus 13 drives them.
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    major = re.search(r"version (\d+)", version)
    if not major or int(major.group(1)) < 13:
        raise Failure(f"{shutil.which('iverilog')} is older than Icarus 13")
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    for path in sources + SRAM_MODELS + CELL_MODELS + [BENCH]:
        if not path.exists():
            raise Failure(f"missing {path}")

    work = (ROOT / arguments.build / ("xcheck-" + arguments.fault if arguments.fault else "xcheck")).resolve()
    work.mkdir(parents=True, exist_ok=True)

    if arguments.fault:
        copies = work / "rtl"
        copies.mkdir(exist_ok=True)
        changed = 0
        for index, source in enumerate(sources):
            text = source.read_text()
            text, count = IDLE_RULE.subn("assign load_word = read_word;", text)
            changed += count
            sources[index] = copies / source.name
            sources[index].write_text(text)
        if changed != 1:
            raise Failure(f"self-test: the idle-word rule was found {changed} times in the RTL")
        print("self-test: the idle-word rule is removed in a copy of the RTL")

    # BUILD AND RUN
    image = work / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "cwbf_xcheck_tb", "-o", str(image)]
    command += [f"-I{ROOT / folder}" for folder in design.get("inc") or []]
    command += [str(BENCH)] + [str(path) for path in sources + SRAM_MODELS]
    for path in CELL_MODELS:
        command += ["-l", str(path)]
    image.unlink(missing_ok=True)
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    (work / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.exists():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        print("\n".join(errors[:10]))
        raise Failure(f"iverilog stopped with status {result.returncode}, see {work / 'iverilog.log'}")

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, cwd=ROOT, timeout=600)
    except subprocess.TimeoutExpired:
        raise Failure("the simulation ran past 600 s")
    (work / "vvp.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("XCHECK")]
    print("\n".join(lines))
    print(f"{time.time() - started:.0f} s")
    if result.returncode != 0:
        raise Failure(f"vvp stopped with status {result.returncode}, see {work / 'vvp.log'}")
    if not lines or lines[-1] != "XCHECK PASS" or any("FAIL" in line for line in lines):
        raise Failure("unknown outputs after reset, or the bench did not finish")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"ERROR: {failure}")
        print("XCHECK FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"ERROR: {type(error).__name__}: {error}")
        print("XCHECK FAIL")
        sys.exit(1)
