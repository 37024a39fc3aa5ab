#!/usr/bin/env python3
"""Put the asynchronous reset pins of a second Liberty view into the first, with the table templates they use."""

import argparse
import re
import sys
from pathlib import Path


def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is the first one after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        elif character == '"':
            index = text.index('"', index + 1)
        index += 1
    raise ValueError("unbalanced braces")


def find_group(text, kind, name):
    match = re.search(rf'^[ \t]*{kind}\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', text, re.MULTILINE)
    if not match:
        return None
    return match.start(), block_end(text, match.start())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", type=Path, required=True, help="view with the clocks propagated")
    parser.add_argument("--async-view", type=Path, required=True, help="view with the clocks ideal")
    parser.add_argument("--ports", nargs="+", required=True, help="asynchronous reset ports")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.view.read_text()
    source = args.async_view.read_text()
    templates = {}
    for port in args.ports:
        found = find_group(text, "pin", port)
        taken = find_group(source, "pin", port)
        if not found or not taken:
            print(f"view merge: no pin {port} in {args.view if not found else args.async_view}")
            return 1
        group = source[taken[0]:taken[1]]

        # Tables of the ideal view keep their own templates under new names
        for template in sorted(set(re.findall(r"\((template_\d+)\)", group))):
            templates[template] = f"async_{template}"
        group = re.sub(r"\((template_\d+)\)", lambda match: f"({templates[match.group(1)]})", group)
        text = text[:found[0]] + group + text[found[1]:]
        print(f"view merge: {port} from {args.async_view.name}")

    definitions = []
    for template, renamed in templates.items():
        found = find_group(source, "lu_table_template", template)
        if not found:
            print(f"view merge: no template {template} in {args.async_view}")
            return 1
        definitions.append(source[found[0]:found[1]].replace(f"({template})", f"({renamed})", 1))
    last = None
    for match in re.finditer(r"^[ \t]*lu_table_template\s*\(", text, re.MULTILINE):
        last = match
    if last is None:
        print(f"view merge: no table template in {args.view}")
        return 1
    end = block_end(text, last.start())
    text = text[:end] + "\n" + "\n".join(definitions) + text[end:]
    text, count = re.subn(r"^library\s*\(\s*[^)]*\)", f"library ({args.out.stem})", text, count=1, flags=re.MULTILINE)
    if count != 1:
        print(f"view merge: no library group in {args.view}")
        return 1
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
