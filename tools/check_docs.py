#!/usr/bin/env python3
"""Parses every reStructuredText document and fails on any warning."""

import sys

import docutils.core
import docutils.utils

if len(sys.argv) < 2:
    sys.exit("check_docs: no documents given")

failures = 0
for path in sys.argv[1:]:
    try:
        docutils.core.publish_string(
            open(path).read(), writer_name="null", source_path=path,
            settings_overrides={"report_level": 2, "halt_level": 2})
    except docutils.utils.SystemMessage as message:
        print(f"check_docs: {message}")
        failures += 1
print(f"check_docs: {len(sys.argv) - 1 - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
