#!/usr/bin/env python3
# a fresh checkout dates every file anew, so make would rebuild a kept work
# folder from synthesis. before a step, every input whose content equals the
# one recorded after the last step that ended is dated back before the
# results, and every other input is dated now, since another level's step
# may have dated it back. the content is noted when a step begins and
# recorded only when it ends, since a step that stops part way may have
# built some stages from it
import hashlib
import os
import sys

INPUTS = ["rtl", "constraints", "flow", "designs", "eco"]
OLD_DATE = 946684800


def tracked_files():
    names = []
    for top in INPUTS:
        for folder, _, files in os.walk(top):
            names.extend(os.path.join(folder, name) for name in files)
    return sorted(names)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha1(handle.read()).hexdigest()


def begin(work, stamp):
    recorded = {}
    if os.path.exists(stamp):
        with open(stamp) as handle:
            for line in handle:
                value, name = line.rstrip("\n").split("  ", 1)
                recorded[name] = value
    else:
        print(f"restamp: no {stamp}, dates left as they are")

    kept = 0
    changed = []
    os.makedirs(work, exist_ok=True)
    with open(stamp + ".begun", "w") as handle:
        for name in tracked_files():
            value = digest(name)
            handle.write(f"{value}  {name}\n")
            if recorded.get(name) == value:
                os.utime(name, (OLD_DATE, OLD_DATE))
                kept += 1
            elif recorded:
                os.utime(name, None)
                changed.append(name)
    for name in changed:
        print(f"restamp: {name} changed since the last step")
    print(f"restamp: {kept} inputs dated back, {len(changed)} changed")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("begin", "end"):
        sys.exit("usage: restamp.py begin|end WORK_FOLDER")
    action, work = sys.argv[1], os.path.abspath(sys.argv[2])
    stamp = os.path.join(work, "inputs.sha1")
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    if action == "begin":
        begin(work, stamp)
    else:
        os.replace(stamp + ".begun", stamp)


if __name__ == "__main__":
    main()
