#!/usr/bin/env python3
"""Finish the ECO revision's source copy: regenerate its cases and root its design.json."""
import json
import os
import subprocess
import sys

source = sys.argv[1]

# cases from the patched model
subprocess.run([sys.executable, os.path.join(source, 'model', 'gen_cases.py'),
                '--out', os.path.join(source, 'tests', 'cases')],
               check=True, stdout=subprocess.DEVNULL)

# signoff reads the paths from the project's root
path = os.path.join(source, 'design.json')
design = json.load(open(path))
design['files'] = [os.path.join(source, name) for name in design['files']]
bench = design['bench']
bench['files'] = [os.path.join(source, name) for name in bench['files']]
bench['data'] = [os.path.join(source, name) for name in bench['data']]
design['spec'] = 'doc/specification.rst'
design['model'] = os.path.join(source, design['model'])
with open(path, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
