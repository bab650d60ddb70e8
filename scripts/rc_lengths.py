# Routed wire length by layer and via count of every signal or clock net of a routed
# database, as CSV (net, kind, pins, Metal1..TopMetal1 in um, vias), for scripts/rc_fit.py.
# Run: RC_ODB=6_final.odb RC_OUT=lengths.csv openroad -python -no_init -no_splash -exit rc_lengths.py
import os
import sys

import odb

db = odb.dbDatabase.create()
db = odb.read_db(db, os.environ['RC_ODB'])
if db is None or db.getChip() is None:
    sys.exit('rc_lengths: cannot read %s' % os.environ['RC_ODB'])
block = db.getChip().getBlock()
layers = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']
dbu = block.getDbUnitsPerMicron()
wired = 0
with open(os.environ['RC_OUT'], 'w') as out:
    out.write('net,kind,pins,' + ','.join(layers) + ',vias\n')
    for net in block.getNets():
        kind = net.getSigType()
        if kind not in ('SIGNAL', 'CLOCK'):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        length = dict((layer, 0) for layer in layers)
        vias = 0
        itr = odb.dbWirePathItr()
        itr.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while itr.getNextPath(path):
            while itr.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    vias += 1
                    continue
                name = box.getTechLayer().getName()
                if name in length:
                    width = box.xMax() - box.xMin()
                    height = box.yMax() - box.yMin()
                    length[name] += max(width, height) - min(width, height)
        out.write('%s,%s,%d,%s,%d\n' % (net.getName(), kind, len(net.getITerms()) + len(net.getBTerms()),
                                        ','.join('%.2f' % (length[layer] / dbu) for layer in layers), vias))
if wired == 0:
    sys.exit('rc_lengths: no routed net in %s' % os.environ['RC_ODB'])
print('rc_lengths: %d routed nets' % wired)
