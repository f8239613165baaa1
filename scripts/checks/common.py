import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "ownchecks"
LEVELS = ("moorhen_lane", "moorhen_hdr")
CORNERS = {"slow": "SS", "fast": "FF"}
MAX_JOBS = 4

# Kit messages that every session prints and that change nothing measured here. Any other
# warning or error fails the check.
KIT_NOTICES = [
    re.compile(r"\[WARNING STA-1212\] .*/asap7sc7p5t_\w+_nldm_\d+\.lib(\.gz)? line \d+, timing group from output port\."),
    re.compile(r"\[INFO ODB-0\d+\] .*"),
]


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def main_guard(name, body):
    try:
        status = body()
    except CheckFailed as error:
        text = str(error)
        print(f"{name} FAIL:\n{text}" if "\n" in text else f"{name} FAIL: {text}", flush=True)
        sys.exit(1)
    except KeyboardInterrupt:
        print(f"{name} FAIL: interrupted", flush=True)
        sys.exit(1)
    sys.exit(status)


def require_tool(tool):
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")


def require_file(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"{what} {path} is missing")
    return path


def flow_home():
    home = os.environ.get("FLOW_HOME")
    if not home or not Path(home).is_dir():
        fail("FLOW_HOME is not set to the flow's folder")
    return Path(home)


def kit_liberty(corner):
    """The standard cell views of one corner, in the three threshold voltages that the flow uses."""
    folder = flow_home() / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    # the releases that the platform reads
    for group, release in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"),
                           ("SIMPLE", "211120")):
        for flavour in ("LVT", "RVT", "SLVT"):
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_{CORNERS[corner]}_nldm_{release}.lib*"))
            if len(found) != 1:
                fail(f"{len(found)} Liberty files for {group} {flavour} {corner} in {folder}")
            files.append(found[0])
    return files


def sram_liberty():
    return require_file(flow_home() / "platforms" / "asap7" / "lib" / "NLDM" / "fakeregfile_128x64.lib",
                        "SRAM view")


# The flow variant that holds each level's final database: each level's routed hold ECO is a
# variant of its own (eco).
FINAL_VARIANT = {"moorhen_lane": "eco", "moorhen_hdr": "eco"}


def flow_results(level, work=None, variant="base"):
    work = Path(work) if work else ROOT / "build" / "flow" / level
    return work / "results" / "asap7" / level / variant


def final_results(level, work=None):
    return flow_results(level, work, FINAL_VARIANT[level])


def latest_stage(results, stages, what):
    for stage in stages:
        path = results / stage
        if path.is_file():
            return path
    fail(f"no {what} in {relative(results)} (looked for {', '.join(stages)})")


def relative(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def run(command, log, timeout, environment=None):
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ)
    env.update(environment or {})
    try:
        result = subprocess.run([str(item) for item in command], cwd=ROOT, env=env, text=True,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        fail(f"{Path(command[0]).name} timed out after {timeout} s (log {relative(log)})")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    log.write_text(result.stdout)
    if result.returncode != 0:
        lines = [line for line in result.stdout.splitlines()
                 if not any(pattern.fullmatch(line) for pattern in KIT_NOTICES)]
        tail = "\n".join(lines[-12:])
        fail(f"{Path(command[0]).name} exited with {result.returncode} (log {relative(log)})\n{tail}")
    return result.stdout


def run_all(jobs, tasks):
    """Runs the sessions side by side and raises the first failure after all have ended."""
    with ThreadPoolExecutor(max_workers=min(jobs, MAX_JOBS)) as pool:
        futures = [pool.submit(task) for task in tasks]
    failures = []
    results = []
    for future in futures:
        try:
            results.append(future.result())
        except CheckFailed as error:
            failures.append(str(error))
    if failures:
        fail("\n".join(failures))
    return results


def records(output, keys, log, notices=()):
    """The lines of a session that start with one of keys, split in words. Every other line
    must be a known kit notice, so that an error or a stray message never passes."""
    patterns = KIT_NOTICES + [re.compile(item) for item in notices]
    found = []
    unparsed = []
    for line in output.splitlines():
        if not line.strip():
            continue
        words = line.split()
        if words[0] in keys:
            found.append(words)
        elif not any(pattern.fullmatch(line) for pattern in patterns):
            unparsed.append(line)
    if unparsed:
        fail(f"unparsed lines in {relative(log)}:\n" + "\n".join(unparsed[:12]))
    return found


SPEF_NODE = re.compile(r"(?:\[WARNING STA-1652\]|Warning 1652:) .* line \d+, pin (\S+):\d+ not found\.")


def spef_name_clashes(output):
    """Takes out the SPEF reader's lines about nodes of a net that shares its name with an
    instance, listed by the session as clash lines. The reader takes such a node for a pin of
    the instance and drops it, so the annotation report then shows what the net has lost."""
    clashes = {line.split()[1] for line in output.splitlines() if line.startswith("clash ")}
    # a SPEF read with -path names its nodes without the instance path
    names = clashes | {name.split("/", 1)[1] for name in clashes if "/" in name}
    kept = []
    lost = 0
    for line in output.splitlines():
        match = SPEF_NODE.fullmatch(line)
        if match and match.group(1) in names:
            lost += 1
        else:
            kept.append(line)
    return "\n".join(kept), lost, len(clashes)


ANNOTATION_KEYS = {"annotation", "unannotated", "unannotated_load"}


def annotation(words, store):
    """Keeps a line of annotation.tcl in store."""
    if words[0] == "annotation":
        if words[1] == "unparsed":
            raise ValueError("unparsed annotation report line")
        store["annotation"] = tuple(int(value) for value in words[1:4])
    elif words[0] == "unannotated":
        store.setdefault("unannotated", []).append(words[1])
    else:
        store.setdefault("unannotated_loads", []).append(words[1])


def annotation_problems(store):
    if "annotation" not in store:
        return ["no parasitic annotation report"]
    counted, listed, unloaded = store["annotation"]
    drivers = store.get("unannotated", [])
    problems = []
    if counted != listed or listed != unloaded + len(drivers):
        problems.append(f"the annotation report lists {listed} drivers of {counted}")
    if drivers:
        text = (f"{len(drivers)} loaded drivers without full parasitics, such as {' '.join(drivers[:3])}, "
                f"{len(store.get('unannotated_loads', []))} loads unannotated")
        if store.get("lost"):
            text += f", {store['lost']} SPEF nodes not found at {store['clashes']} nets named like an instance"
        problems.append(text)
    return problems


def table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if k else str(cell).ljust(width)
                       for k, (cell, width) in enumerate(zip(row, widths)))
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)
