#!/usr/bin/env python3
"""Content stamps of the flow stages"""

import argparse
import hashlib
import os
import sys
import time


def file_hash(path):
    if not os.path.isfile(path):
        return "missing"
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def text_hash(text):
    return hashlib.sha256(text.encode()).hexdigest()


def read_lines(path):
    if not os.path.isfile(path):
        return None
    with open(path) as stream:
        return [line.rstrip("\n") for line in stream]


def write_lines(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".new", "w") as stream:
        stream.write("".join(line + "\n" for line in lines))
    os.replace(path + ".new", path)


def split(lines, kind):
    return [line for line in lines or [] if line.startswith(kind + " ")]


def wanted(lines):
    """Input and setting lines, which decide whether a stage is current."""
    return split(lines, "input") + split(lines, "setting")


def label(stamp):
    folder = os.path.dirname(os.path.dirname(stamp))
    return f"{os.path.basename(stamp)}: %s in {folder}"


def check(args):
    want_path, done_path = args.stamp + ".want", args.stamp + ".sha"

    # Hash the inputs and settings, and name the outputs
    lines = [f"input {file_hash(path)} {path}" for path in args.inputs]
    for setting in args.settings:
        name, _, text = setting.partition("=")
        lines.append(f"setting {text_hash(text)} {name}")
    lines += [f"output - {path}" for path in args.outputs]

    # Compare with the stamp of the last run that succeeded
    done = read_lines(done_path)
    reasons = []
    if done is None:
        reasons.append("no stamp")
    else:
        before = {line.split(" ", 2)[2]: line for line in wanted(done)}
        now = {line.split(" ", 2)[2]: line for line in wanted(lines)}
        changed = [name for name in now if before.get(name) != now[name]]
        changed += [name for name in before if name not in now]
        if changed:
            reasons.append("changed " + " ".join(changed))
        recorded = {line.split(" ", 2)[2]: line.split(" ", 2)[1] for line in split(done, "output")}
        for path in args.outputs:
            if not os.path.isfile(path):
                reasons.append(f"missing {path}")
            elif recorded.get(path) != file_hash(path):
                reasons.append(f"differs from its stamp {path}")

    # Wait for an earlier stage that is due to run
    # Under make -n the earlier stage is only shown, so its stamp never takes the run mark of its wanted file.
    for upstream in args.after:
        upstream_want, upstream_done = read_lines(upstream + ".want"), read_lines(upstream + ".sha")
        due = upstream_done is None or wanted(upstream_want) != wanted(upstream_done)
        due = due or any(line not in upstream_done for line in split(upstream_want, "run"))
        if upstream != args.stamp and due:
            folder = os.path.dirname(os.path.dirname(upstream))
            reasons.append(f"waits for {folder}/{os.path.basename(upstream)}")

    # Mark a run, and date the wanted file after the target when the stage must run and never after it otherwise
    if reasons:
        lines.append(f"run {time.time_ns()}.{os.getpid()}")
    if read_lines(want_path) != lines:
        write_lines(want_path, lines)
    target = args.outputs[0]
    if reasons:
        print(label(args.stamp) % ("reruns, " + ", ".join(reasons)))
        stamp_time = time.time_ns()
        if os.path.exists(target):
            stamp_time = max(stamp_time, os.stat(target).st_mtime_ns + 1_000_000_000)
        os.utime(want_path, ns=(stamp_time, stamp_time))
    else:
        print(label(args.stamp) % "up to date")
        target_time = os.stat(target).st_mtime_ns
        if os.stat(want_path).st_mtime_ns > target_time:
            os.utime(want_path, ns=(target_time, target_time))
    return 0


def done(args):
    want_path, done_path = args.stamp + ".want", args.stamp + ".sha"
    lines = read_lines(want_path)
    if lines is None:
        print(f"stamp: no {want_path}", file=sys.stderr)
        return 1

    # Record the outputs, which must all have been written
    outputs = [line.split(" ", 2)[2] for line in split(lines, "output")]
    missing = [path for path in outputs if not os.path.isfile(path)]
    if missing:
        print(label(args.stamp) % ("not stamped, missing " + " ".join(missing)), file=sys.stderr)
        return 1
    write_lines(done_path, wanted(lines) + split(lines, "run") + [f"output {file_hash(path)} {path}" for path in outputs])
    print(label(args.stamp) % "stamped")
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
check_parser = commands.add_parser("check")
check_parser.add_argument("stamp")
check_parser.add_argument("--outputs", nargs="+", required=True)
check_parser.add_argument("--inputs", nargs="*", default=[])
check_parser.add_argument("--settings", nargs="*", default=[])
check_parser.add_argument("--after", nargs="*", default=[])
done_parser = commands.add_parser("done")
done_parser.add_argument("stamp")
args = parser.parse_args()
sys.exit(check(args) if args.command == "check" else done(args))
