"""Rewrites a patched copy's design.json so that its paths name the copy."""

import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "model", "tests", "doc")


def prefixed(value, prefix, named):
    if isinstance(value, dict):
        return {key: prefixed(item, prefix, named) for key, item in value.items()}
    if isinstance(value, list):
        return [prefixed(item, prefix, named) for item in value]
    if isinstance(value, str) and value.split("/")[0] in COPIED:
        named.append(value)
        return f"{prefix}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder that holds the copy now")
    parser.add_argument("--prefix", required=True, help="the copy's final folder, relative to the project root")
    args = parser.parse_args()

    design_file = Path(args.copy) / "design.json"
    design = json.loads(design_file.read_text())
    named = []
    rewritten = prefixed(design, args.prefix.rstrip("/"), named)

    # Every path that moves must exist in the copy
    missing = [path for path in named if not (Path(args.copy) / path).exists()]
    for path in missing:
        print(f"FAIL patched design: {path} is named in design.json but missing from the copy", file=sys.stderr)
    if missing or not named:
        sys.exit(1)

    design_file.write_text(json.dumps(rewritten, indent=2) + "\n")
    print(f"{design_file}: {len(named)} paths now begin with {args.prefix.rstrip('/')}/")


if __name__ == "__main__":
    main()
