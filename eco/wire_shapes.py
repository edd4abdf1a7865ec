# Shapes of a stored wire, segments and vias, as the path iterator gives
# them. Patches (RECT) are not among them.
import odb


def pieces(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            yield piece.shape
