#!/usr/bin/env python3
# ============================================================================
# check_docs.py
# Parse the reStructuredText documents, warnings as errors
# ============================================================================

import sys

import docutils.core
import docutils.utils


def check(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    settings = {"halt_level": 2, "report_level": 2, "warning_stream": sys.stderr}
    try:
        docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
    except docutils.utils.SystemMessage as message:
        print(f"{path}: {message}")
        return False
    return True


if __name__ == "__main__":
    paths = sys.argv[1:]
    if not paths:
        print("check_docs: no documents given")
        sys.exit(1)
    failed = [path for path in paths if not check(path)]
    print(f"check_docs: {len(paths) - len(failed)} of {len(paths)} documents parse cleanly")
    sys.exit(1 if failed else 0)
