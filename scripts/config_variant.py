#!/usr/bin/env python3
"""Write a variant of the sign-off configuration for a run of its own.

The variant keeps every entry of the project's configuration and changes
only the keys given, each as SECTION.KEY=VALUE with VALUE in TOML syntax.
It is written under build/ and named like the configuration it copies, so
that the locked limits and the open items still apply to it.

    config_variant.py signoff/ibfb.toml build/signoff/extra.toml \
        decks.extra_rules=true patience=4
"""
import re
import sys
import tomllib


def set_key(lines, section, key, value):
    """Replace KEY in [SECTION], or add it at the end of that section."""
    header = re.compile(r"^\s*\[([^\[\]]+)\]\s*(#.*)?$")
    current = ""
    start = end = None
    for index, line in enumerate(lines):
        match = header.match(line)
        if match:
            if current == section and start is not None:
                end = index
                break
            current = match.group(1).strip()
            if current == section:
                start = index + 1
            continue
        if line.lstrip().startswith("[["):
            if current == section and start is not None:
                end = index
                break
            current = None
            continue
        if current == section and re.match(rf"^\s*{re.escape(key)}\s*=", line):
            lines[index] = f"{key} = {value}\n"
            return
    if section == "":
        lines.insert(0, f"{key} = {value}\n")
    elif start is None:
        lines.extend([f"\n[{section}]\n", f"{key} = {value}\n"])
    else:
        lines.insert(end if end is not None else len(lines), f"{key} = {value}\n")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    source, target, *settings = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()
    name = source.rsplit("/", 1)[-1].removesuffix(".toml")
    if "name" not in tomllib.loads("".join(lines)):
        set_key(lines, "", "name", f'"{name}"')
    for setting in settings:
        path, _, value = setting.partition("=")
        if not value:
            sys.exit(f"config_variant: '{setting}' is not SECTION.KEY=VALUE")
        section, _, key = path.rpartition(".")
        set_key(lines, section, key, value)
    text = "".join(lines)
    parsed = tomllib.loads(text)
    for setting in settings:
        path, _, value = setting.partition("=")
        node = parsed
        for part in path.split("."):
            node = node.get(part) if isinstance(node, dict) else None
        if node != tomllib.loads(f"v = {value}")["v"]:
            sys.exit(f"config_variant: {path} did not take the value {value}")
    with open(target, "w") as handle:
        handle.write(f"# Written by scripts/config_variant.py from {source}: {' '.join(settings)}\n")
        handle.write(text)


if __name__ == "__main__":
    main()
