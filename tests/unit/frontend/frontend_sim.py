import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
RTL = ROOT / "rtl"
BUILD = ROOT / "build" / "unit_frontend"

sys.path.insert(0, str(ROOT / "model"))


def build(top, sources):
    out = BUILD / top
    out.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2",
        "--x-assign", "unique", "--x-initial", "unique",
        "--Mdir", str(out), "-o", top, "--top-module", top,
    ]
    command += [str(RTL / name) for name in sources]
    command.append(str(HERE / f"{top}.sv"))
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return out / top


def simulate(binary, seed, **files):
    arguments = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    arguments += [f"+{name}={path}" for name, path in files.items()]
    result = subprocess.run(arguments, capture_output=True, text=True)
    if result.returncode != 0 or "%Error" in result.stdout or "%Error" in result.stderr:
        print(result.stdout)
        print(result.stderr)
        raise SystemExit(f"FAIL: simulation of {binary.name} ended with an error")
    return result.stdout


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Checker:
    def __init__(self, name, limit=10):
        self.name = name
        self.errors = 0
        self.checks = 0
        self.limit = limit

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.errors += 1
            if self.errors <= self.limit:
                print(f"  mismatch: {message}")

    def finish(self):
        if self.checks == 0:
            print(f"FAIL {self.name}: nothing was checked")
            return 1
        if self.errors:
            print(f"FAIL {self.name}: {self.errors} of {self.checks} checks failed")
            return 1
        print(f"PASS {self.name}: {self.checks} checks")
        return 0
