#!/usr/bin/env python3
# Instances of the modules that an RTL patch changes

import re
import sys

top, patch_file, rtl_files = sys.argv[1], sys.argv[2], sys.argv[3:]

# read the changed files from the patch
with open(patch_file) as handle:
    changed_files = re.findall(r"^\+\+\+ b/(\S+)", handle.read(), re.M)
if not changed_files:
    sys.exit(f"eco_scope: {patch_file} changes no file")

# read each module's instances of other modules
modules = {}
file_modules = {}
for path in rtl_files:
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        modules[name] = body
        file_modules.setdefault(path.split("/")[-1], []).append(name)
instances = {}
for name, body in modules.items():
    found = re.findall(r"^\s*(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", body, re.M)
    instances[name] = [(module, inst) for module, inst in found if module in modules]

# name the changed modules
changed = set()
for path in changed_files:
    names = file_modules.get(path.split("/")[-1])
    if not names:
        sys.exit(f"eco_scope: {path} holds no module of the RTL")
    changed.update(names)


# walk down from the top and print each instance of a changed module by its path
def walk(module, path):
    for child, inst in instances[module]:
        child_path = f"{path}.{inst}" if path else inst
        if child in changed:
            yield child_path
        else:
            yield from walk(child, child_path)


paths = sorted(set(walk(top, "")))
found = set()
for path in paths:
    print(path)
for name in changed:
    if not any(name == module for body in instances.values() for module, _ in body):
        sys.exit(f"eco_scope: changed module {name} is not instantiated below {top}")
