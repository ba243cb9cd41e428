# Analysis only: least-squares fit of a capacitance per um per layer that maps the global
# route's per-layer lengths to the extracted wire capacitance of each clock net.
import numpy as np, re
exec(open('parse_nets.py').read().split("rows=collections")[0])
layers=['M2','M3','M4','M5','M6','M7']
A=[];b=[];names=[]
for n in g:
    if n not in r or g[n]['cap'] is None or r[n]['cap'] is None: continue
    A.append([g[n]['len'].get(l,0) for l in layers]); b.append(r[n]['cap']); names.append(n)
A=np.array(A); b=np.array(b)
x,res,rk,sv=np.linalg.lstsq(A,b,rcond=None)
for l,c in zip(layers,x): print(l, round(c,4), 'used um', round(A[:,layers.index(l)].sum()))
pred=A@x
err=pred-b
print('nets',len(b),'rms err fF',np.sqrt((err**2).mean()), 'max', abs(err).max())
gc=np.array([g[n]['cap'] for n in names]); print('GRT rms err', np.sqrt(((gc-b)**2).mean()))
