#!/usr/bin/env python3
# Documentation parse check

import pathlib
import sys

import docutils.core
import docutils.utils


def check(path):
    """Parse one reStructuredText file and return its problems."""
    text = path.read_text(encoding="utf-8")
    settings = {"report_level": 2, "halt_level": 5, "warning_stream": False}
    document = docutils.core.publish_doctree(text, source_path=str(path), settings_overrides=settings)
    problems = []
    for node in document.traverse(docutils.nodes.system_message):
        if node["level"] >= 2:
            problems.append(f"{path}:{node.get('line', '?')}: {node.astext().splitlines()[0]}")
    return problems


def main():
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "doc")
    files = sorted(folder.glob("*.rst"))
    if not files:
        print(f"no .rst files in {folder}")
        return 1
    problems = []
    for path in files:
        found = check(path)
        print(f"{path}: {'ok' if not found else f'{len(found)} problems'}")
        problems.extend(found)
    for line in problems:
        print(line)
    print(f"{len(files) - len({p.split(':')[0] for p in problems})} passed, {len({p.split(':')[0] for p in problems})} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
