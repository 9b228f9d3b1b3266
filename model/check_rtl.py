#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_rtl.py
# Build and run the RTL check against model vectors
# ----------------------------------------------------------------------------

import argparse
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCES = [ROOT / "rtl/tile/vmc_bank_agen.sv",
           ROOT / "rtl/tile/vmc_net_ctrl.sv",
           ROOT / "rtl/tile/vmc_bfly_net.sv",
           ROOT / "model/vmc_model_check.sv"]


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def build(simulator, build_directory):
    if simulator == "verilator":
        directory = build_directory / "verilator"
        command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "vmc_model_check",
                   "-Mdir", str(directory), "-o", "vmc_model_check"] + [str(source) for source in SOURCES]
        executable = [str(directory / "vmc_model_check")]
    else:
        directory = build_directory / "icarus"
        directory.mkdir(parents=True, exist_ok=True)
        image = directory / "vmc_model_check.vvp"
        command = ["iverilog", "-g2012", "-s", "vmc_model_check", "-o", str(image)] + [str(source) for source in SOURCES]
        executable = ["vvp", "-n", str(image)]
    log = build_directory / f"build_{simulator}.log"
    if run(command, log) != 0:
        print(f"build failed, see {log}")
        return None
    return executable


def main():
    parser = argparse.ArgumentParser(description="Check the hash and network RTL against the model.")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--vectors", help="existing vector file, generated when absent")
    parser.add_argument("--build", default=str(ROOT / "build/model"))
    arguments = parser.parse_args()

    start = time.time()
    build_directory = pathlib.Path(arguments.build)
    build_directory.mkdir(parents=True, exist_ok=True)
    vectors = pathlib.Path(arguments.vectors) if arguments.vectors else build_directory / "vectors.hex"
    if not arguments.vectors:
        subprocess.run([sys.executable, str(ROOT / "model/make_vectors.py"), "--output", str(vectors)], check=True)
    count = sum(1 for line in vectors.read_text().splitlines() if line.strip() and not line.startswith("//"))

    executable = build(arguments.simulator, build_directory)
    if executable is None:
        return 1
    log = build_directory / f"run_{arguments.simulator}.log"
    status = run(executable + [f"+vectors={vectors}", f"+count={count}"], log)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("mismatch") or line.startswith("RESULT"):
            print(line)
    passed = status == 0 and any(line.startswith("RESULT PASS") for line in lines)
    print(f"{arguments.simulator}: {'PASS' if passed else 'FAIL'}, {count} vectors from {vectors}"
          f" ({time.time() - start:.1f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
