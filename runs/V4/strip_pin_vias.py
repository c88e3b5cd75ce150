#!/usr/bin/env python3
"""Run V5b (experiment, not part of the flow): strips the VIA12 statements of the touched nets
from the metal change's edited DEF, so that their M2 and upper wiring stays while stand-in cells
hold the pin vias.

Usage: strip_pin_vias.py EDITED.def NETS.txt OUT.def
"""
import re,sys
src, nets, out = sys.argv[1:4]
touched=set(l.strip() for l in open(nets) if l.strip())
lines=open(src,encoding='latin-1').read().split('\n')
res=[];innets=False;cur=None;removed=0;i=0
entry=[]
def flush(entry):
    global removed
    if not entry: return []
    name=entry[0].split()[1]
    if name not in touched: return entry
    head=[];routes=[]
    for l in entry:
        if routes or re.match(r'\s*(\+ ROUTED|NEW) ',l): routes.append(l)
        else: head.append(l)
    if not routes: return entry
    # strip trailing ';'
    last=routes[-1].rstrip()
    assert last.endswith(';'),last
    routes[-1]=last[:-1].rstrip()
    kept=[]
    for l in routes:
        if re.match(r'\s*(\+ ROUTED|NEW) M1 \( -?\d+ -?\d+ \) VIA12\s*$',l): removed+=1; continue
        kept.append(l)
    if kept:
        kept[0]=re.sub(r'^(\s*)NEW ',r'\1+ ROUTED ',kept[0])
        kept[-1]=kept[-1]+' ;'
        return head+kept
    h=head[-1].rstrip()
    head[-1]=h if h.endswith(';') else h+' ;'
    return head
for l in lines:
    if l.startswith('NETS '): innets=True; res.append(l); continue
    if l.startswith('END NETS'):
        res+=flush(entry); entry=[]; innets=False; res.append(l); continue
    if innets:
        if l.startswith('    - '):
            res+=flush(entry); entry=[l]
        else: entry.append(l)
        continue
    res.append(l)
open(out,'w',encoding='latin-1').write('\n'.join(res))
print('removed',removed)
