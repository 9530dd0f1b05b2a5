#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_docs.py    Parse every reStructuredText file of the project
# ------------------------------------------------------------------
#
# Each file is read by docutils with warnings reported. Any warning or
# error (a short title overline, a malformed table, an undefined
# substitution, a broken reference) fails the check, as does a file
# that cannot be read or a list that holds no file.

import argparse
import io
import sys

try:
    import docutils.core
    import docutils.utils
except ImportError:
    sys.exit("check_docs: the docutils package is not installed")


def check(path):
    """Return the messages that docutils gives for one file."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        return [f"cannot read: {error}"]
    if not text.strip():
        return ["the file is empty"]
    stream = io.StringIO()
    settings = {
        "report_level": docutils.utils.Reporter.WARNING_LEVEL,
        "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
        "warning_stream": stream,
        "file_insertion_enabled": False,
        "raw_enabled": False,
    }
    try:
        docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
    except Exception as error:  # any crash of the parser fails the file
        return [f"parser stopped: {error}"]
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", help="reStructuredText files")
    args = parser.parse_args()
    if not args.files:
        sys.exit("check_docs: no file given")
    failed = 0
    for path in args.files:
        messages = check(path)
        if messages:
            failed += 1
            print(f"{path}: FAIL")
            for message in messages:
                print(f"  {message}")
    print(f"check_docs: {len(args.files) - failed} of {len(args.files)} files parse cleanly")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
