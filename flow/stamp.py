#!/usr/bin/env python3
# Flow stage stamps

import argparse
import hashlib
import os
import subprocess
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Run a flow stage unless a stamp of its inputs' content shows it current.")
    parser.add_argument("stage")
    parser.add_argument("--stamps", required=True, help="folder of the stamps")
    parser.add_argument("--root", required=True, help="checkout; paths below it are stamped relative")
    parser.add_argument("--after", action="append", default=[], metavar="STAMP",
                        help="stamp of a stage that this one reads")
    parser.add_argument("--file", action="append", default=[], help="input file")
    parser.add_argument("--tree", action="append", default=[], help="input folder, every file below it")
    parser.add_argument("--probe", action="append", default=[], metavar="COMMAND",
                        help="command whose output is an input, such as a tool version")
    parser.add_argument("--output", action="append", default=[], help="result that must exist")
    parser.add_argument("--run", action="append", default=[], metavar="COMMAND",
                        help="shell command of the stage, stamped as an input too")
    parser.add_argument("--adopt", action="store_true",
                        help="stamp existing results as current without running")
    return parser.parse_args()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def text_digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


class Inputs:
    def __init__(self, root):
        self.root = os.path.abspath(root)
        self.entries = []
        self.missing = []

    def name(self, path):
        path = os.path.abspath(path)
        if path == self.root or path.startswith(self.root + os.sep):
            return os.path.relpath(path, self.root)
        return path

    # Replace the checkout's own path, so that a stamp holds in any clone
    def portable(self, text):
        return text.replace(self.root + "/", "./")

    def add_file(self, path):
        if not os.path.isfile(path):
            self.missing.append(self.name(path))
            return
        self.add(f"file {self.name(path)}", file_digest(path))

    def add_tree(self, folder):
        if not os.path.isdir(folder):
            self.missing.append(self.name(folder) + "/")
            return
        for directory, subdirectories, files in os.walk(folder):
            subdirectories.sort()
            for file_name in sorted(files):
                self.add_file(os.path.join(directory, file_name))

    def add(self, label, digest, key=None):
        self.entries.append((key or label, label, digest))

    # Stamp a command by its words, with the checkout's path made relative
    def add_command(self, number, command):
        command = self.portable(command)
        self.add(f"run {number}: {command}", text_digest(command), key=f"run {number}")

    def add_probe(self, command):
        result = subprocess.run(command, shell=True, capture_output=True, text=True)
        if result.returncode != 0:
            self.missing.append(f"output of '{command}'")
            return
        self.add(f"probe {command}", text_digest(result.stdout + result.stderr))

    def add_after(self, stamp):
        if not os.path.isfile(stamp):
            self.missing.append(self.name(stamp))
            return
        with open(stamp) as handle:
            self.add(f"after {self.name(stamp)}", handle.read().strip())

    def manifest(self):
        return "".join(f"{digest}  {label}\n" for key, label, digest in self.entries)

    def by_key(self):
        return {key: (digest, label) for key, label, digest in self.entries}


def read_manifest(path):
    entries = {}
    if not os.path.isfile(path):
        return entries
    with open(path) as handle:
        for line in handle:
            digest, _, label = line.rstrip("\n").partition("  ")
            key = label.partition(": ")[0] if label.startswith("run ") else label
            entries[key] = (digest, label)
    return entries


# Name a changed command by the words that differ
def describe_command(key, old_label, new_label):
    old_words = old_label.split()
    new_words = new_label.split()
    removed = " ".join(word for word in old_words if word not in new_words)
    added = " ".join(word for word in new_words if word not in old_words)
    return f"{key} ({removed or 'nothing'} became {added or 'nothing'})"


def describe_changes(old, new):
    changed = []
    for key in new:
        if key in old and old[key][0] != new[key][0]:
            if key.startswith("run "):
                changed.append(describe_command(key, old[key][1], new[key][1]))
            else:
                changed.append(key)
    added = [key for key in new if key not in old]
    removed = [key for key in old if key not in new]
    parts = []
    for title, labels in (("changed", changed), ("new", added), ("gone", removed)):
        if labels:
            shown = ", ".join(labels[:6])
            more = f" and {len(labels) - 6} more" if len(labels) > 6 else ""
            parts.append(f"{title} {shown}{more}")
    return "; ".join(parts) if parts else "stamp differs"


# Single-letter make flags, such as n for make -n
def make_flags():
    flags = os.environ.get("MAKEFLAGS", "").split()
    if flags and not flags[0].startswith("-"):
        return flags[0]
    return ""


def dry_run():
    return any(flag in make_flags() for flag in "nqt")


def write_atomic(path, text):
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def main():
    arguments = parse_arguments()
    stage = arguments.stage
    inputs = Inputs(arguments.root)

    # Collect the inputs
    for stamp in arguments.after:
        inputs.add_after(stamp)
    for path in arguments.file:
        inputs.add_file(path)
    for folder in arguments.tree:
        inputs.add_tree(folder)
    for command in arguments.probe:
        inputs.add_probe(command)
    for number, command in enumerate(arguments.run, 1):
        inputs.add_command(number, command)
    if inputs.missing and dry_run():
        print(f"{stage}: would run (missing {', '.join(inputs.missing)})")
        return 1 if "q" in make_flags() else 0
    if inputs.missing:
        for name in inputs.missing:
            print(f"{stage}: missing input {name}", file=sys.stderr)
        print(f"{stage}: FAILED, the inputs cannot be stamped", file=sys.stderr)
        return 1

    manifest = inputs.manifest()
    digest = text_digest(manifest)
    stamp_path = os.path.join(arguments.stamps, f"{stage}.sha256")
    manifest_path = os.path.join(arguments.stamps, f"{stage}.manifest")

    # Compare with the stamp of the last run
    stamped = ""
    if os.path.isfile(stamp_path):
        with open(stamp_path) as handle:
            stamped = handle.read().strip()
    missing_outputs = [inputs.name(path) for path in arguments.output if not os.path.exists(path)]
    if stamped == digest and not missing_outputs:
        print(f"{stage}: current ({digest[:12]}, {len(inputs.entries)} inputs)")
        return 0

    if missing_outputs:
        reason = "missing " + ", ".join(missing_outputs)
    elif not stamped:
        reason = "no stamp"
    else:
        reason = describe_changes(read_manifest(manifest_path), inputs.by_key())

    # Report only under make -n, -q or -t
    adopt = arguments.adopt and not missing_outputs
    if dry_run():
        print(f"{stage}: would {'adopt the existing results' if adopt else 'run'} ({reason})")
        for command in [] if adopt else arguments.run:
            print(command)
        return 1 if "q" in make_flags() else 0

    os.makedirs(arguments.stamps, exist_ok=True)

    # Adopt results built before the stamps, when they are all present
    if adopt:
        write_atomic(manifest_path, manifest)
        write_atomic(stamp_path, digest + "\n")
        print(f"{stage}: adopted the existing results as current ({digest[:12]})")
        return 0

    # Run the stage with its stamp removed, so that a failure leaves it stale
    print(f"{stage}: running ({reason})", flush=True)
    for path in (stamp_path, manifest_path):
        if os.path.exists(path):
            os.remove(path)
    for command in arguments.run:
        print(command, flush=True)
        result = subprocess.run(command, shell=True)
        if result.returncode != 0:
            print(f"{stage}: FAILED with exit status {result.returncode}, no stamp written", file=sys.stderr)
            return result.returncode

    missing_outputs = [inputs.name(path) for path in arguments.output if not os.path.exists(path)]
    if missing_outputs:
        print(f"{stage}: FAILED, the run left no {', '.join(missing_outputs)}", file=sys.stderr)
        return 1

    write_atomic(manifest_path, manifest)
    write_atomic(stamp_path, digest + "\n")
    print(f"{stage}: done, stamp {digest[:12]} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
