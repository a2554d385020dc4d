#!/usr/bin/env python3
"""Sets the modification time of each tracked file to the time of the last commit that changed it.

make judges a stage by dates, and a new checkout dates every file now, so beside a kept build folder it would redo
every stage from synthesis. After this script a stage is redone only where an input was committed after the stage
ran, or is changed and not committed (such files keep their own time). Run it from the checkout before make.
"""
import os
import subprocess
import sys


def main():
    root = subprocess.run(["git", "rev-parse", "--show-toplevel"], check=True, capture_output=True,
                          text=True).stdout.strip()
    os.chdir(root)
    tracked = set(subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True,
                                 text=True).stdout.split("\0")) - {""}
    changed = set(subprocess.run(["git", "diff", "--name-only", "-z", "HEAD"], check=True, capture_output=True,
                                 text=True).stdout.split("\0")) - {""}
    # merges count by their change against the first parent
    log = subprocess.run(["git", "log", "--format=T %ct", "--name-only", "--no-renames", "--first-parent", "-m", "HEAD"],
                         check=True, capture_output=True, text=True).stdout
    stamp = {}
    when = None
    for line in log.splitlines():
        if line.startswith("T "):
            when = int(line[2:])
        elif line and line not in stamp:
            stamp[line] = when
    missing = sorted(name for name in tracked if name not in stamp)
    if missing:
        print(f"stamp_sources: no commit found for {len(missing)} tracked files, first {missing[0]}", file=sys.stderr)
        return 1
    count = 0
    for name in sorted(tracked - changed):
        if os.path.islink(name) or not os.path.exists(name):
            continue
        os.utime(name, (stamp[name], stamp[name]))
        count += 1
    print(f"stamp_sources: {count} files dated by their last commit, {len(changed)} changed files left as they are")
    return 0


if __name__ == "__main__":
    sys.exit(main())
