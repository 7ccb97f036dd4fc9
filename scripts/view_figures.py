#!/usr/bin/env python3
"""Port and clock figures of the hand-off timing models, for the integration notes.

Usage: view_figures.py LIB...

For each Liberty file of views/ (written by make views), prints the range of the clock
tree path of each clock pin (min_clock_tree_path and max_clock_tree_path), of the setup and
hold constraints of the din_ pins, and of the clock-to-output of the dout_ pins at the
fourth load index (11.52 fF), in the library's time unit (ps).
"""
import re,sys
for f in sys.argv[1:]:
    text=open(f).read()
    pins=re.split(r'\n\s*pin\("', text)[1:]
    out={}
    for p in pins:
        name=p[:p.index('"')]
        for tb in p.split('timing() {')[1:]:
            tt=re.search(r'timing_type\s*:\s*"?(\w+)',tb)
            tt=tt.group(1) if tt else 'comb'
            if 'clock_tree_path' in tt:
                key=(tt,name)
                vals=[float(v) for table in re.findall(r'values\("([^"]*)"\)',tb) for v in table.split(',')]
            elif name.startswith('din') and tt in ('setup_rising','hold_rising'): key=(tt,'din'); vals=[float(v) for v in re.findall(r'values\("([^"]*)"\)',tb)]
            elif name.startswith('dout') and tt=='rising_edge':
                key=(tt,'dout'); vals=[]
                for kind in ('cell_rise','cell_fall'):
                    m=re.search(kind+r'\(template_1\)\s*\{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)',tb)
                    vals.append(float(m.group(1).split(',')[3]))
            else: continue
            out.setdefault(key,[]).extend(vals)
    if not out:
        sys.exit(f"view_figures: {f} holds no clock tree path, din constraint or dout arc")
    print(f)
    for k,v in sorted(out.items()):
        print('  %-40s %8.1f %8.1f n=%d'%(k,min(v),max(v),len(v)))
