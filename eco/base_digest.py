import hashlib
import os
import sys

# The record holds lines as sha256sum writes them for 6_final.def and 6_final.gds. Only the file names count, so
# that it holds in any checkout path.
record = os.environ.get("BASE_DIGESTS", "eco/release_1_2.sha256")
base = sys.argv[1]


def fail(message):
    sys.exit(f"base_digest: {message}")


if not os.path.isfile(record):
    fail(f"no digest record {record}")

expected = {}
with open(record) as handle:
    for number, line in enumerate(handle, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64 or not all(c in "0123456789abcdef" for c in fields[0]):
            fail(f"unparsed line {number} of {record}: {line.rstrip()}")
        expected[os.path.basename(fields[1].lstrip("*"))] = fields[0]

for name in ("6_final.def", "6_final.gds"):
    if name not in expected:
        fail(f"{record} has no digest of {name}")

for name, digest in sorted(expected.items()):
    path = os.path.join(base, name)
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    if sha.hexdigest() != digest:
        fail(f"{path} differs from the base of {record} (SHA-256 {sha.hexdigest()[:16]}, recorded {digest[:16]})")
    print(f"base_digest: {path} matches {record} ({digest[:16]})")
