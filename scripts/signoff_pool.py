#!/usr/bin/env python3
# ============================================================================
# signoff_pool.py : sign-off levels run within a memory budget
# ============================================================================
import argparse
import csv
import datetime
import math
import os
import re
import signal
import subprocess
import sys
import time

GIB = 1024 ** 3
PAGE = os.sysconf("SC_PAGE_SIZE")
OUT = "build/signoff"
TABLE_COLUMNS = ("level", "peak_gb", "seconds", "run")
PEAK_COLUMNS = ("level", "peak_gb", "seconds", "status", "oom")
RUN_LINE = re.compile(r"^# run (\S+): ")


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# Peak table
# ----------------------------------------------------------------------------
def read_csv(path, needed):
    """Rows of a CSV file with # comments, each with its line number."""
    try:
        with open(path) as handle:
            lines = list(enumerate(handle, 1))
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    comments, rows, header = [], [], None
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        if text.startswith("#"):
            comments.append(text)
            continue
        fields = [field.strip() for field in next(csv.reader([text]))]
        if header is None:
            missing = [name for name in needed if name not in fields]
            if missing:
                raise TableError(f"{path}:{number}: header lacks {', '.join(missing)}")
            header = fields
            continue
        if len(fields) != len(header):
            raise TableError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        rows.append((number, dict(zip(header, fields))))
    if header is None:
        raise TableError(f"{path}: no header line")
    return comments, rows


def gigabytes(path, number, text):
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"{path}:{number}: peak '{text}' is not a number")
    if not math.isfinite(value) or value <= 0:
        raise TableError(f"{path}:{number}: peak '{text}' is not a positive size")
    return value


def read_table(path):
    comments, rows = read_csv(path, ("level", "peak_gb"))
    table = {}
    for number, row in rows:
        level = row["level"]
        if not level:
            raise TableError(f"{path}:{number}: no level name")
        if level in table:
            raise TableError(f"{path}:{number}: {level} is listed twice")
        table[level] = (gigabytes(path, number, row["peak_gb"]), row)
    return comments, table


def meminfo():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, rest = line.split(":", 1)
            values[name] = int(rest.split()[0]) * 1024
    return values


# ----------------------------------------------------------------------------
# Process trees
# ----------------------------------------------------------------------------
def processes():
    """pid -> (parent, session) for every process now listed in /proc."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
        except OSError:
            continue
        fields = stat[stat.rindex(")") + 2:].split()
        table[int(entry)] = (int(fields[1]), int(fields[3]))
    return table


def tree(root, table):
    """The root and its descendants, and anything left in its session.

    Each level runs in a session of its own, so a tool that detaches from
    its parent still counts against the level that started it.
    """
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    members, stack = set(), [root]
    while stack:
        pid = stack.pop()
        if pid in members or pid not in table:
            continue
        members.add(pid)
        stack.extend(children.get(pid, ()))
    members.update(pid for pid, (_, session) in table.items() if session == root)
    return members


def resident(pid):
    """PSS of a process in bytes, or its RSS where smaps_rollup can't be read.

    PSS splits shared pages among their users, so the levels' sums add up to
    what the machine holds, where RSS would count a shared library once for
    every process that maps it.
    """
    try:
        with open(f"/proc/{pid}/smaps_rollup") as handle:
            for line in handle:
                if line.startswith("Pss:"):
                    return int(line.split()[1]) * 1024
    except OSError:
        pass
    try:
        with open(f"/proc/{pid}/statm") as handle:
            return int(handle.read().split()[1]) * PAGE
    except (OSError, IndexError, ValueError):
        return 0


# ----------------------------------------------------------------------------
# Out-of-memory evidence
# ----------------------------------------------------------------------------
def uptime():
    with open("/proc/uptime") as handle:
        return float(handle.read().split()[0])


OOM_LINE = re.compile(r"^\[\s*([\d.]+)\].*(?:Killed process (\d+)|oom-kill:.*\bpid=(\d+))")


def kernel_kills(since):
    """(pid, line) of each kill that the kernel logged after uptime since, or None if unreadable."""
    try:
        result = subprocess.run(["dmesg"], capture_output=True, text=True, timeout=30)
    except (OSError, subprocess.TimeoutExpired):
        return None
    if result.returncode != 0:
        return None
    kills = []
    for line in result.stdout.splitlines():
        match = OOM_LINE.match(line)
        if match and float(match[1]) >= since:
            kills.append((int(match[2] or match[3]), line.strip()))
    return kills


def cgroup_counter():
    """oom_kill count of this process's memory cgroup, or None."""
    try:
        with open("/proc/self/cgroup") as handle:
            entries = [line.rstrip("\n").split(":", 2) for line in handle]
    except OSError:
        return None
    candidates = []
    for _, controllers, path in entries:
        path = path.lstrip("/")
        if controllers == "":
            candidates += [os.path.join("/sys/fs/cgroup", path, "memory.events"),
                           os.path.join("/sys/fs/cgroup/unified", path, "memory.events")]
        elif "memory" in controllers.split(","):
            candidates.append(os.path.join("/sys/fs/cgroup/memory", path, "memory.oom_control"))
    for candidate in candidates:
        try:
            with open(candidate) as handle:
                for line in handle:
                    name, _, value = line.partition(" ")
                    if name == "oom_kill":
                        return int(value)
        except (OSError, ValueError):
            continue
    return None


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
class Level:
    def __init__(self, name, charge, known):
        self.name = name
        self.charge = charge
        self.known = known
        self.process = None
        self.log = None
        self.start = None
        self.seconds = None
        self.peak = 0
        self.seen = set()
        self.status = None
        self.oom = None
        self.oom_reason = ""

    def begin(self, arguments):
        self.log = open(os.path.join(OUT, f"{self.name}.log"), "w")
        command = ["signoff", "run", f"signoff/{self.name}.toml"] + arguments
        self.start = time.monotonic()
        self.process = subprocess.Popen(command, stdout=self.log, stderr=subprocess.STDOUT,
                                        stdin=subprocess.DEVNULL, start_new_session=True)

    def failed_start(self, error):
        self.log.write(f"signoff_pool: {error}\n")
        self.finish(127)
        self.oom = "no"

    def finish(self, code):
        self.seconds = time.monotonic() - self.start
        self.log.close()
        self.status = 128 - code if code < 0 else code

    def sample(self, table):
        members = tree(self.process.pid, table)
        self.seen |= members
        self.peak = max(self.peak, sum(resident(pid) for pid in members))

    def reap(self):
        """Stops what the level left running, which a killed signoff leaves orphaned."""
        table = processes()
        left = [pid for pid, (_, session) in table.items() if session == self.process.pid]
        for pid in left:
            try:
                os.kill(pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        return len(left)

    def stop(self):
        try:
            os.killpg(self.process.pid, signal.SIGTERM)
        except ProcessLookupError:
            pass


def judge_oom(level, kills, counter_rise):
    """Sets level.oom to yes, likely, no or unknown, with the evidence."""
    ours = [line for pid, line in kills or () if pid in level.seen]
    killed = level.status == 128 + signal.SIGKILL
    if ours:
        level.oom, level.oom_reason = "yes", f"kernel: {ours[-1]}"
    elif killed and (kills is None or counter_rise):
        level.oom, level.oom_reason = "likely", "signoff ended by SIGKILL"
    elif killed:
        level.oom, level.oom_reason = "no", "signoff ended by SIGKILL, which the kernel log does not name"
    elif kills is None and counter_rise is None:
        level.oom, level.oom_reason = "unknown", "kernel log and cgroup counter unreadable"
    elif kills is None and counter_rise:
        level.oom, level.oom_reason = "unknown", "cgroup oom_kill rose during the run, kernel log unreadable"
    else:
        level.oom, level.oom_reason = "no", ""


def write_status(level):
    with open(os.path.join(OUT, f"{level.name}.status"), "w") as handle:
        handle.write(f"{level.status}\n")
        handle.write(f"seconds {level.seconds:.0f}\n")
        handle.write(f"peak_gb {level.peak / GIB:.2f}\n")
        handle.write(f"oom {level.oom}{' (' + level.oom_reason + ')' if level.oom_reason else ''}\n")


def report(level):
    charged = f"table {level.charge:.2f} GB" if level.known else f"no table entry, charged {level.charge:.2f} GB"
    line = (f"{level.name:<28} exit {level.status:<3} {level.seconds / 60:6.1f} min  "
            f"peak {level.peak / GIB:6.2f} GB ({charged})  oom {level.oom}")
    if level.oom_reason:
        line += f" ({level.oom_reason})"
    if level.known and level.peak / GIB > level.charge + 0.005:
        line += f"  over its table entry by {level.peak / GIB - level.charge:.2f} GB"
    print(line, flush=True)


# ----------------------------------------------------------------------------
# Pool
# ----------------------------------------------------------------------------
def run_pool(options, names, arguments):
    try:
        _, table = read_table(options.table) if options.table else ([], {})
    except TableError as error:
        print(f"signoff_pool FAIL: {error}")
        return 2
    if len(set(names)) != len(names):
        print("signoff_pool FAIL: a level is named twice")
        return 2
    total = meminfo()["MemTotal"] / GIB
    budget = options.budget_gb if options.budget_gb is not None else total - options.reserve_gb
    if budget <= 0:
        print(f"signoff_pool FAIL: budget of {budget:.1f} GB")
        return 2
    largest = max((peak for peak, _ in table.values()), default=None)
    unknown = options.unknown_gb or largest or budget
    levels = [Level(name, table[name][0] if name in table else unknown, name in table) for name in names]
    waiting = sorted(levels, key=lambda level: -level.charge)
    running, done = [], []

    os.makedirs(OUT, exist_ok=True)
    for level in levels:
        for suffix in (".status", ".log"):
            path = os.path.join(OUT, level.name + suffix)
            if os.path.exists(path):
                os.remove(path)
    started = datetime.datetime.now().strftime("%Y-%m-%dT%H:%M:%S")
    since = uptime()
    counter = cgroup_counter()
    machine_peak = 0
    limit = f", at most {options.max_levels} at a time" if options.max_levels else ""
    print(f"signoff_pool: {len(levels)} level{'s' if len(levels) > 1 else ''} in {budget:.1f} GB of {total:.1f} GB{limit}, "
          f"signoff run {' '.join(arguments)}", flush=True)

    # Stop the levels on an interrupt, then report them as ended
    interrupted = []
    def interrupt(number, frame):
        interrupted.append(number)
        for level in running:
            level.stop()
    signal.signal(signal.SIGINT, interrupt)
    signal.signal(signal.SIGTERM, interrupt)

    while waiting or running:
        # Start what fits, largest peaks first
        load = sum(level.charge for level in running)
        for level in list(waiting):
            if interrupted:
                break
            if options.max_levels and len(running) >= options.max_levels:
                break
            fits = load + level.charge <= budget
            if not fits and running:
                continue
            if not fits:
                print(f"signoff_pool: {level.name} needs {level.charge:.2f} GB, over the whole budget; "
                      f"it runs alone", flush=True)
            waiting.remove(level)
            try:
                level.begin(arguments)
            except OSError as error:
                print(f"signoff_pool: {level.name} did not start ({error})", flush=True)
                level.failed_start(error)
                done.append(level)
                write_status(level)
                report(level)
                continue
            running.append(level)
            load += level.charge
            print(f"start {level.name} ({level.charge:.2f} GB, {load:.2f} of {budget:.1f} GB charged)", flush=True)
        if interrupted:
            waiting.clear()

        # Sample memory
        snapshot = processes()
        for level in running:
            level.sample(snapshot)
        memory = meminfo()
        machine_peak = max(machine_peak, memory["MemTotal"] - memory["MemAvailable"])

        # Collect what ended
        for level in list(running):
            code = level.process.poll()
            if code is None:
                continue
            level.finish(code)
            left = level.reap()
            if left:
                print(f"signoff_pool: stopped {left} processes that {level.name} left running", flush=True)
            running.remove(level)
            done.append(level)
            now = cgroup_counter()
            rise = None if counter is None or now is None else now - counter
            judge_oom(level, kernel_kills(since - 1), rise)
            write_status(level)
            report(level)
        if running:
            time.sleep(options.interval)

    # Run summary
    machine = machine_peak / GIB
    with open(os.path.join(OUT, "peaks.csv"), "w", newline="") as handle:
        handle.write(f"# run {started}: signoff run {' '.join(arguments)}, {len(levels)} level{'s' if len(levels) > 1 else ''}{limit}, "
                     f"budget {budget:.1f} GB of {total:.1f} GB, sampled every {options.interval:g} s, "
                     f"machine peak {machine:.1f} GB in use\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(PEAK_COLUMNS)
        for level in done:
            writer.writerow([level.name, f"{level.peak / GIB:.2f}", f"{level.seconds:.0f}", level.status, level.oom])
    failed = [level for level in done if level.status != 0 or level.oom in ("yes", "likely")]
    print(f"signoff_pool: machine peak {machine:.1f} GB in use of {total:.1f} GB; "
          f"{len(done) - len(failed)} of {len(levels)} levels passed", flush=True)
    for level in failed:
        print(f"FAILED: {level.name} (exit {level.status}{', killed for memory' if level.oom in ('yes', 'likely') else ''})")
    if interrupted:
        print("signoff_pool: interrupted")
        return 130
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Table update from a run
# ----------------------------------------------------------------------------
def update_table(options):
    """Merges a run's peaks.csv into the table, keeping the other rows."""
    try:
        peak_comments, peak_rows = read_csv(options.peaks, PEAK_COLUMNS)
        comments, table = read_table(options.update) if os.path.exists(options.update) else ([], {})
    except TableError as error:
        print(f"signoff_pool FAIL: {error}")
        return 2
    runs = [(match[1], text[2:]) for text in peak_comments if (match := RUN_LINE.match(text))]
    if len(runs) != 1:
        print(f"signoff_pool FAIL: {options.peaks} names {len(runs)} runs, not one")
        return 2
    tag, description = runs[0]
    descriptions = {match[1]: text[2:] for text in comments if (match := RUN_LINE.match(text))}
    descriptions[tag] = description

    rows = {level: dict(row, peak_gb=f"{peak:.2f}") for level, (peak, row) in table.items()}
    for number, row in peak_rows:
        try:
            peak = gigabytes(options.peaks, number, row["peak_gb"])
        except TableError as error:
            print(f"signoff_pool FAIL: {error}")
            return 2
        if row["status"] not in ("0", "1") or row["oom"] != "no":
            print(f"skip {row['level']}: exit {row['status']}, oom {row['oom']}")
            continue
        rows[row["level"]] = {"level": row["level"], "peak_gb": f"{peak:.2f}",
                              "seconds": row["seconds"], "run": tag}
    for pair in options.estimate:
        level, _, source = pair.partition("=")
        if source not in rows or rows[source]["run"].startswith("estimate"):
            print(f"signoff_pool FAIL: {level} is estimated from {source}, which has no measured row")
            return 2
        if level in rows and not rows[level]["run"].startswith("estimate"):
            print(f"keep {level}: measured in run {rows[level]['run']}")
            continue
        rows[level] = dict(rows[source], level=level, run=f"estimate from {source}")

    ordered = [rows[level] for level in sorted(rows)]
    measured = [row for row in ordered if not row["run"].startswith("estimate")]
    estimated = [row for row in ordered if row["run"].startswith("estimate")]
    with open(options.update, "w", newline="") as handle:
        name = os.path.basename(options.update)
        handle.write("# " + "=" * 76 + "\n")
        handle.write(f"# {name} : peak memory of each sign-off level\n")
        handle.write("# " + "=" * 76 + "\n")
        handle.write(f"# Generated by scripts/signoff_pool.py --update {options.update} from {options.peaks}.\n")
        handle.write("# A peak is the summed PSS of a level's processes, in GiB.\n")
        for run in sorted({row["run"] for row in measured}):
            handle.write(f"# {descriptions.get(run, 'run ' + run + ': not described')}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(TABLE_COLUMNS)
        for row in measured:
            writer.writerow([row.get(column, "") for column in TABLE_COLUMNS])
        if estimated:
            handle.write("# Estimates, which have no layout to measure yet and carry the figures of the level named.\n")
            for row in estimated:
                writer.writerow([row.get(column, "") for column in TABLE_COLUMNS])
    print(f"wrote {options.update}: {len(measured)} measured, {len(estimated)} estimated")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Runs sign-off levels side by side while their peak memory fits a budget.",
        usage="%(prog)s [options] LEVEL... [-- SIGNOFF_RUN_ARGUMENTS]\n"
              "       %(prog)s --update TABLE [--peaks PEAKS] [--estimate LEVEL=MEASURED]...")
    parser.add_argument("levels", nargs="*", help="levels, each named by signoff/LEVEL.toml")
    parser.add_argument("--table", help="peak memory per level (CSV with level and peak_gb)")
    parser.add_argument("--budget-gb", type=float, help="memory for the levels (default MemTotal less the reserve)")
    parser.add_argument("--reserve-gb", type=float, default=8.0, help="memory kept for the own checks")
    parser.add_argument("--unknown-gb", type=float, help="charge of a level without a table entry "
                        "(default the largest in the table)")
    parser.add_argument("--max-levels", type=int, help="levels running at once, besides the budget")
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between memory samples")
    parser.add_argument("--update", metavar="TABLE", help="merge a run's peaks into TABLE and run nothing")
    parser.add_argument("--peaks", default=os.path.join(OUT, "peaks.csv"), help="the run's peaks for --update")
    parser.add_argument("--estimate", action="append", default=[], metavar="LEVEL=MEASURED",
                        help="with --update, give LEVEL the peak of MEASURED until it is measured")
    argv = sys.argv[1:]
    arguments = []
    if "--" in argv:
        split = argv.index("--")
        argv, arguments = argv[:split], argv[split + 1:]
    options = parser.parse_args(argv)

    if options.update:
        return update_table(options)
    if not options.levels:
        parser.error("no levels")
    return run_pool(options, options.levels, arguments)


if __name__ == "__main__":
    sys.exit(main())
