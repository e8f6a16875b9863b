# ----------------------------------------------------------------------------
# stamp.py : content hash of a stage's inputs
# ----------------------------------------------------------------------------

import hashlib
import sys
from pathlib import Path


def main():
    stamp = Path(sys.argv[1])
    arguments = sys.argv[2:]
    split = arguments.index("--") if "--" in arguments else len(arguments)
    files = arguments[:split]
    values = arguments[split + 1:]

    digest = hashlib.sha256()
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        digest.update(path.name.encode())
        digest.update(path.read_bytes())
    for value in values:
        digest.update(value.encode())
    text = digest.hexdigest() + "\n"

    # Rewrite only on a change, so that make sees the date of the last change
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
