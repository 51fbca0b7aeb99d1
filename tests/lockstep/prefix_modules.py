#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODULE = re.compile(r'^\s*module\s+(\w+)', re.MULTILINE)

parser = argparse.ArgumentParser(description='Copy RTL files with a prefix on every module they define.')
parser.add_argument('--prefix', required=True)
parser.add_argument('--out', required=True, type=pathlib.Path)
parser.add_argument('files', nargs='+', type=pathlib.Path)
options = parser.parse_args()

texts = {path: path.read_text() for path in options.files}
names = sorted({name for text in texts.values() for name in MODULE.findall(text)})
if not names:
    sys.exit('error: no module declared in ' + ' '.join(map(str, options.files)))

# Declarations and instances alike; a name inside a longer identifier is left alone
pattern = re.compile(r'\b(' + '|'.join(names) + r')\b')

options.out.mkdir(parents=True, exist_ok=True)
for path, text in texts.items():
    target = options.out / path.name
    target.write_text(pattern.sub(lambda match: options.prefix + match.group(1), text))
    print(target)
