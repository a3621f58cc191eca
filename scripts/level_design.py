#!/usr/bin/env python3
"""Write a level's design file from release 1.4's, with its sources moved to
the level's folder, or check that a committed one differs only there.

    level_design.py BASE.json OLD_FOLDER NEW_FOLDER OUT.json
    level_design.py --check BASE.json OLD_FOLDER NEW_FOLDER LEVEL.json
"""
import json
import sys

# the only entries that name sources
SOURCE_LISTS = [("files",), ("bench", "files"), ("bench", "inc")]


def entry(design, path):
    for key in path:
        design = design[key]
    return design


def moved(name, old, new):
    if not name.startswith(old + "/"):
        raise ValueError(f"{name} is not under {old}")
    return new + name[len(old):]


def level_design(base, old, new):
    level = json.loads(json.dumps(base))
    for path in SOURCE_LISTS:
        names = entry(level, path)
        names[:] = [moved(name, old, new) for name in names]
    return level


def differences(base, level, old, new):
    found = []
    stripped_base = json.loads(json.dumps(base))
    stripped_level = json.loads(json.dumps(level))
    for path in SOURCE_LISTS:
        base_names = entry(base, path)
        level_names = entry(level, path)
        if len(base_names) != len(level_names):
            found.append(f"{'.'.join(path)}: {len(level_names)} entries against {len(base_names)}")
        for base_name, level_name in zip(base_names, level_names):
            if moved(base_name, old, new) != level_name:
                found.append(f"{'.'.join(path)}: {level_name} is not {base_name} under {new}")
        entry(stripped_base, path).clear()
        entry(stripped_level, path).clear()
    if stripped_base != stripped_level:
        for key in sorted(set(stripped_base) | set(stripped_level)):
            if stripped_base.get(key) != stripped_level.get(key):
                found.append(f"{key}: differs from release 1.4's design file")
    return found


def main(argv):
    check = argv[:1] == ["--check"]
    if check:
        argv = argv[1:]
    if len(argv) != 4:
        sys.exit(__doc__)
    base_file, old, new, level_file = argv
    with open(base_file) as stream:
        base = json.load(stream)

    if check:
        with open(level_file) as stream:
            level = json.load(stream)
        found = differences(base, level, old, new)
        for line in found:
            print(f"level design file: {line}")
        if found:
            sys.exit(1)
        print(f"level design file: {level_file} differs from {base_file} only in its sources, under {new}")
        return

    with open(level_file, "w") as stream:
        json.dump(level_design(base, old, new), stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main(sys.argv[1:])
