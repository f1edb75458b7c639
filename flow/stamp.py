#!/usr/bin/env python3
# ============================================================================
#  stamp.py    Content stamp of a stage's inputs
# ============================================================================

import hashlib
import os
import sys

stamp, inputs = sys.argv[1], sys.argv[2:]

# Names are hashed with the contents, so that a file added to or taken off a
# stage's list also counts as a change.
digest = hashlib.md5()
for name in inputs:
    digest.update(name.encode() + b"\0")
    with open(name, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
digest = digest.hexdigest()

try:
    with open(stamp) as text:
        previous = text.read().strip()
except FileNotFoundError:
    previous = None

# The stamp is written, and its date moved, only when the digest changes.
if digest != previous:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as text:
        text.write(digest + "\n")
    print(f"{stamp}: inputs changed")
