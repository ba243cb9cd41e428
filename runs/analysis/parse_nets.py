# Analysis only: wire capacitance and routed length of the top's clock nets by class,
# estimate (grt3.log) against extraction (drt3.log), both written by clock_nets.tcl.
import re,sys,collections,statistics
def parse(fn):
    d={}; cur=None
    for line in open(fn, errors='replace'):
        m=re.match(r'ANA_NET (\S+)',line)
        if m: cur=m.group(1); d[cur]={'cap':None,'len':{}}; continue
        if cur is None: continue
        m=re.match(r'\s*Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?',line)
        if m: d[cur]['cap']=float(m.group(2) or m.group(1))
        m=re.match(r'\s*Layer (M\d)\s*:\s*([0-9.]+)um',line)
        if m: d[cur]['len'][m.group(1)]=float(m.group(2))
    return d
g=parse('grt3.log'); r=parse('drt3.log')
def cls(n):
    for pat,c in [(r'^clk_trunk','trunk'),(r'^clk_band_\d+_feed','band feed'),(r'^clk_band_\d+_net$','band'),(r'^clk_band_\d+_net_regs$','band to registers'),(r'^clknet_leaf','leaf'),(r'^clknet_','tree (upper)'),(r'^clk_macro','register-file driver'),(r'^clk_grt_eco','balance')]:
        if re.match(pat,n): return c
    return 'other'
rows=collections.defaultdict(list)
for n in g:
    if n not in r or g[n]['cap'] is None or r[n]['cap'] is None: continue
    lg=sum(g[n]['len'].values()); lr=sum(r[n]['len'].values())
    rows[cls(n)].append((n,g[n]['cap'],r[n]['cap'],lg,lr))
print("%-22s %5s %9s %9s %7s %9s %9s %7s"%('class','nets','capGRT','capRCX','ratio','lenGRT','lenDRT','fF/um'))
for c,v in sorted(rows.items()):
    cg=sum(x[1] for x in v); cr=sum(x[2] for x in v); lg=sum(x[3] for x in v); lr=sum(x[4] for x in v)
    print("%-22s %5d %9.1f %9.1f %7.2f %9.0f %9.0f %4.3f/%4.3f"%(c,len(v),cg,cr,cr/cg if cg else 0,lg,lr,cg/lg if lg else 0,cr/lr if lr else 0))
if len(sys.argv)>1:
    for x in sorted(rows[sys.argv[1]], key=lambda x: x[2]/max(x[1],1e-9))[:15]: print(x)
