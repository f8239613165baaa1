"""Every script that a level's flow configuration names must be an input of its stamp.

The stamp (scripts/flow_stamp.py) keeps a level's results while the digest of its inputs is
unchanged, so a hook script left out of LANE_INPUTS or TOP_INPUTS in the Makefile could change
without the level being built again. This check reads the lists as make expands them (a list
given on the command line, as in the bad-input test, takes their place) and the scripts that
flow/<level>/*.mk names through $(MOORHEN_SCRIPTS).

    python3 scripts/check_stamp_inputs.py [MAKE_ARGUMENTS...]
"""
import glob
import re
import subprocess
import sys

LEVELS = {"moorhen_lane": "LANE_INPUTS", "moorhen_hdr": "TOP_INPUTS"}


def make_value(name, extra):
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", *extra, "--eval", f"print-value: ; @echo $({name})",
         "print-value"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_stamp_inputs: make could not expand {name}:\n{result.stderr}")
    return result.stdout.split()


def main():
    extra = sys.argv[1:]
    failed = False
    for level, variable in LEVELS.items():
        inputs = set()
        for pattern in make_value(variable, extra):
            matches = glob.glob(pattern)
            if not matches:
                print(f"FAIL {level}: stamp input {pattern} matches no file")
                failed = True
            inputs.update(matches)
        configs = sorted(glob.glob(f"flow/{level}/*.mk"))
        if not configs:
            sys.exit(f"check_stamp_inputs: no configuration in flow/{level}")
        named = set()
        for config in configs:
            for script in re.findall(r"\$\(MOORHEN_SCRIPTS\)/([\w.]+)", open(config).read()):
                named.add(f"flow/scripts/{script}")
        if not named:
            sys.exit(f"check_stamp_inputs: flow/{level} names no script")
        missing = sorted(named - inputs)
        for script in missing:
            print(f"FAIL {level}: {script} is named by its flow but is no input of {variable}")
        failed = failed or bool(missing)
        print(f"{level}: {len(named)} scripts named by the flow, {len(inputs)} stamp inputs")
    if failed:
        print("STAMP INPUTS CHECK FAIL")
        return 1
    print("STAMP INPUTS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
