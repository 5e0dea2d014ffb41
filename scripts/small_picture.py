# shrinks a layout picture for the run records: klayout -zz -rd src=IN.png
# -rd dst=OUT.png -rd width=700 -r scripts/small_picture.py
# (QT_QPA_PLATFORM=offscreen without a display). the routed picture of the
# flow is 1,600 px wide and about 3 MB; 700 px in 256 colours is about 100 kB.
import pya

image = pya.QImage(src)
if image.isNull():
    raise RuntimeError(f"small_picture: cannot read {src}")
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if not small.save(dst, "PNG"):
    raise RuntimeError(f"small_picture: cannot write {dst}")
