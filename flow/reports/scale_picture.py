# Scales a layout picture to a given width for the run records (klayout -zz -r flow/reports/scale_picture.py
# -rd src=IN.png -rd out=OUT.png -rd width=900). Fails on a picture that can't be read or written.
import pya

image = pya.QImage(src)
if image.isNull():
    raise RuntimeError(f"scale_picture: can't read {src}")
if not image.scaledToWidth(int(width), pya.Qt.SmoothTransformation).save(out):
    raise RuntimeError(f"scale_picture: can't write {out}")
