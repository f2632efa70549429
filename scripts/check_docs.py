"""Parses the repository's reStructuredText and reports every warning and error."""

import argparse
import os
import subprocess
import sys

try:
    import docutils.core
    import docutils.readers.standalone
except ImportError:
    sys.exit("check_docs: docutils is missing (Debian package python3-docutils, or pip install docutils)")

WARNING = 2

# Highlighting is left to the renderer, so the code blocks (code-block is
# docutils' alias of code) need no Pygments here.
SETTINGS = {
    "report_level": 5,
    "halt_level": 5,
    "syntax_highlight": "none",
    "_disable_config": True,
}


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


# The messages are taken from the reporter, because those of the transforms
# (unknown targets, undefined substitutions) do not stay in the tree.
class MessageReader(docutils.readers.standalone.Reader):
    def new_document(self):
        self.messages = []
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


def tracked_files():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    listing = subprocess.run(["git", "ls-files", "*.rst"], cwd=root, capture_output=True, text=True)
    if listing.returncode != 0:
        sys.exit(f"check_docs: git ls-files failed: {listing.stderr.strip()}")
    return [os.path.relpath(os.path.join(root, name)) for name in listing.stdout.split()]


def problems(path):
    try:
        with open(path, encoding="utf-8") as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path}: cannot be read ({error})"]

    reader = MessageReader()
    docutils.core.publish_doctree(text, source_path=path, reader=reader, settings_overrides=SETTINGS)
    found = []
    for message in reader.messages:
        if message["level"] < WARNING:
            continue
        line = message.get("line") or "?"
        summary = " ".join(message.children[0].astext().split())
        found.append(f"{path}:{line}: {message['type']}: {summary}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", help="default: the tracked .rst files")
    args = parser.parse_args()

    files = args.files or tracked_files()
    faults = []
    for path in files:
        faults += problems(path)
    for fault in faults:
        print(fault)

    if not files:
        print("check_docs: no .rst file found")
    print(f"check_docs: {plural(len(files), 'file')}, {plural(len(faults), 'problem')}")
    if faults or not files:
        sys.exit(1)


if __name__ == "__main__":
    main()
