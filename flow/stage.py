#!/usr/bin/env python3
"""Run one flow stage unless its inputs hash to the key of its last good run."""
import argparse
import hashlib
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("--after", default="")
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--outputs", nargs="*", default=[])
split = sys.argv.index("--")
args = parser.parse_args(sys.argv[1:split])
command = sys.argv[split + 1:]

build = os.environ.get("BUILD", "build/flow")
keys = os.path.join(build, "keys")
logs = os.path.join(build, "logs")
os.makedirs(keys, exist_ok=True)
os.makedirs(logs, exist_ok=True)

# Key from the previous stage, the input files and the command
digest = hashlib.sha256()
if args.after:
    previous = os.path.join(keys, args.after)
    if not os.path.exists(previous):
        sys.exit(f"stage {args.name}: stage {args.after} has not run")
    digest.update(open(previous, "rb").read())
for path in sorted(set(args.inputs)):
    digest.update(path.encode())
    digest.update(open(path, "rb").read())
digest.update(" ".join(command).encode())
key = digest.hexdigest()

stamp = os.path.join(keys, args.name)
done = os.path.exists(stamp) and open(stamp).read() == key
if done and all(os.path.exists(path) for path in args.outputs):
    print(f"stage {args.name}: up to date")
    sys.exit(0)

# Run, log and time
if os.path.exists(stamp):
    os.remove(stamp)
log = os.path.join(logs, f"{args.name}.log")
print(f"stage {args.name}: {' '.join(command)}")
start = time.time()
with open(log, "w") as handle:
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        handle.write(line)
    status = process.wait()
seconds = time.time() - start
with open(os.path.join(build, "times.txt"), "a") as handle:
    handle.write(f"{args.name} {seconds:.0f} {'ok' if status == 0 else 'failed'}\n")
if status != 0:
    os.system(f"tail -30 {log}")
    sys.exit(f"stage {args.name}: failed after {seconds:.0f} s, see {log}")
with open(stamp, "w") as handle:
    handle.write(key)
print(f"stage {args.name}: done in {seconds:.0f} s")
