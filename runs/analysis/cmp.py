# Analysis only: compares each clock sink's late arrival at SS between the estimate
# (arr_grt*.txt from arrivals.tcl) and the extraction (arr_drt.txt).
# usage: python3 cmp.py ESTIMATE.txt ...
import statistics as st
def rd(f): return {l.split()[0]:float(l.split()[1]) for l in open(f)}
d=rd('arr_drt.txt')
import sys
for f in sys.argv[1:]:
    g=rd(f)
    diffs=[g[k]-d[k] for k in d if k in g]
    top=[g[k]-d[k] for k in d if k in g and 'u_tile' not in k]
    tiles=[g[k]-d[k] for k in d if k in g and 'u_tile' in k]
    rf=[g[k]-d[k] for k in d if k in g and 'u_macro' in k]
    q=lambda v: "n=%d min %.1f med %.1f max %.1f"%(len(v),min(v),st.median(v),max(v)) if v else "none"
    print(f, 'estimate - extraction (ps): top regs', q(top), '| tile pins', q(tiles), '| RF pins', q(rf))
