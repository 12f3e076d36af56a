#!/usr/bin/env python3
# ============================================================================
# views_manifest.py  Size and SHA-256 of the large hand-off views
# ============================================================================
"""usage: views_manifest.py VIEWS_DIR MANIFEST"""

import hashlib
import os
import sys

LARGE = (".gds", ".spef", ".v")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    root, manifest = sys.argv[1], sys.argv[2]
    rows = []
    for folder, _, names in sorted(os.walk(root)):
        for name in sorted(names):
            if name.endswith(LARGE):
                path = os.path.join(folder, name)
                rows.append((os.path.relpath(path, root), os.path.getsize(path), sha256(path)))
    if not rows:
        sys.exit(f"no GDS, SPEF or netlist under {root}")

    width = max(len(row[0]) for row in rows)
    with open(manifest, "w") as target:
        target.write(f"{'file':<{width}}  {'bytes':>12}  sha256\n")
        for name, size, digest in rows:
            target.write(f"{name:<{width}}  {size:>12}  {digest}\n")


if __name__ == "__main__":
    main()
