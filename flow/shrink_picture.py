# Small copy of a layout picture for the documents
import pya

image = pya.QImage(source)
small = image.scaledToWidth(int(width), pya.Qt_TransformationMode.SmoothTransformation)
if not small.save(target):
    raise RuntimeError("cannot write " + target)
