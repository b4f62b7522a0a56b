#!/usr/bin/env python3
import argparse
import os
import sys
import time
from pathlib import Path

PAGE_BYTES = os.sysconf("SC_PAGE_SIZE")


def alive(pid):
    try:
        stat = Path(f"/proc/{pid}/stat").read_text()
    except OSError:
        return False
    return stat.rsplit(")", 1)[1].split()[0] != "Z"


def parents():
    """Parent of every process. The command name in stat may hold spaces and brackets."""
    found = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            found[int(entry.name)] = int((entry / "stat").read_text().rsplit(")", 1)[1].split()[1])
        except (OSError, IndexError, ValueError):
            continue
    return found


def resident_bytes(root):
    """Summed resident memory of a process and its descendants, leaving out this watcher, which
    runs as a child of the shell that it watches."""
    children = {}
    for pid, parent in parents().items():
        children.setdefault(parent, []).append(pid)
    total = 0
    waiting = [root]
    while waiting:
        pid = waiting.pop()
        if pid == os.getpid():
            continue
        try:
            total += int(Path(f"/proc/{pid}/statm").read_text().split()[1]) * PAGE_BYTES
        except (OSError, IndexError, ValueError):
            pass
        waiting.extend(children.get(pid, []))
    return total


def now():
    return time.strftime("%Y-%m-%dT%H:%M:%S")


def write(out, start, peak, peak_time, end=None):
    lines = [f"start {start}", f"peak_rss_gb {peak / 2**30:.1f}", f"peak_at {peak_time}"]
    if end:
        lines.append(f"end {end}")
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pid", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
    arguments = parser.parse_args()

    if not alive(arguments.pid):
        sys.exit(f"peak_memory: no process {arguments.pid} to watch")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    start = now()
    peak = 0
    peak_time = start

    # The file is written again at each new peak, so that it can be read while the run goes on
    while alive(arguments.pid):
        sample = resident_bytes(arguments.pid)
        if sample > peak:
            peak = sample
            peak_time = now()
            write(arguments.out, start, peak, peak_time)
        time.sleep(arguments.interval)

    write(arguments.out, start, peak, peak_time, now())


if __name__ == "__main__":
    main()
